import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck takes a gate as protected by any diode on its net, even one that only a
# higher metal joins. This copy counts a diode only from the layer at which it is joined.
# A ratio up to 10% over the kit's limit may stand, as the notes on this copy in
# signoff help (closing, ihp-sg13g2) allow.
ALLOWANCE = 1.1

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="rumba_rx")
parser.add_argument("--work", required=True)
parser.add_argument("--judge-only", action="store_true", help="judge the report already in --work")
arguments = parser.parse_args()

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# deck
deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
deck = open(os.path.join(deck_dir, "antenna.drc")).read()
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
]
for pattern, replacement in edits:
    deck, count = re.subn(pattern, replacement, deck)
    check(count > 0, f"deck edit {pattern!r} applied {count} times")
if failures:
    sys.exit(1)
os.makedirs(arguments.work, exist_ok=True)
deck_path = os.path.join(arguments.work, "antenna_strict.drc")
report_path = os.path.join(arguments.work, "antenna_strict.lyrdb")
open(deck_path, "w").write(deck)

# run
if not arguments.judge_only:
    if os.path.exists(report_path):
        os.remove(report_path)
    check(os.path.isfile(arguments.gds), f"GDS {arguments.gds}")
    if failures:
        sys.exit(1)
    run = subprocess.run(["klayout", "-b", "-r", deck_path, "-rd", f"input={arguments.gds}",
                          "-rd", f"topcell={arguments.top}", "-rd", f"report={report_path}"],
                         stdout=open(os.path.join(arguments.work, "antenna_strict.log"), "w"),
                         stderr=subprocess.STDOUT)
    check(run.returncode == 0, f"klayout exit code {run.returncode}")
check(os.path.isfile(report_path), f"report {report_path}")
if failures:
    sys.exit(1)

# markers
root = ElementTree.parse(report_path).getroot()
limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    description = category.findtext("description") or ""
    numbers = re.findall(r"(\d+(?:\.\d+)?)\.?$", description.strip())
    if name and numbers:
        limits[name] = float(numbers[-1])


def ratio_name(layer):
    if layer == "Metal1":
        return "m1_ratio"
    match = re.fullmatch(r"(Top)?Metal(\d)", layer)
    return f"sum_m1_{'tm' if match.group(1) else 'm'}{match.group(2)}" if match else None


items = list(root.iter("item"))
print(f"markers: {len(items)}")
for item in items:
    category = item.findtext("category").strip("'")
    values = {}
    location = ""
    for value in item.iter("value"):
        text = value.text or ""
        named = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if named:
            values[named.group(1)] = float(named.group(2))
        elif text.startswith("polygon:"):
            location = text.split("(")[1].split(";")[0]
    kind = re.fullmatch(r"Ant\.([be])_(\w+)", category)
    limit = limits.get(category)
    name = ratio_name(kind.group(2)) if kind else None
    if name is None or limit is None or name not in values:
        check(False, f"{category} at ({location}): no ratio to judge")
        continue
    ratio = values[name]
    check(ratio <= ALLOWANCE * limit,
          f"{category} at ({location}): {name} {ratio:.1f} against {limit:.0f}, "
          f"at most {ALLOWANCE * limit:.0f} may stand")

if failures:
    print(f"antenna_strict: {len(failures)} failures")
    sys.exit(1)
print("antenna_strict: passed")
