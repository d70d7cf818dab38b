import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="point a patched copy's design.json at the copy's own files")
parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
args = parser.parse_args()

path = Path(args.copy) / "design.json"
design = json.loads(path.read_text())


def local(name):
    return f"{args.copy}/{name}"


design["files"] = [local(name) for name in design["files"]]
design["bench"]["files"] = [local(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [local(name) for name in design["bench"]["data"]]
design["spec"] = local(design["spec"])
design["model"] = local(design["model"])

for name in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["spec"], design["model"]]:
    if not Path(name).exists():
        raise SystemExit(f"design.py: {name} is missing from the copy")

path.write_text(json.dumps(design, indent=2) + "\n")
