#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/rumba_rx/base"
PDK = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
IO = PDK / "sg13g2_io/verilog/sg13g2_io.v"
SRAM_CORE = PDK / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# the bench's own model of the SRAM macro, which flips stored bits on request, around the kit's core
SRAM_MODEL = ["tb/sram_fault_pkg.sv", "tb/lbuf_sram_model.sv"]


def bench_runs(source, ones=True):
    """Every run of the testbench, as design.json lists them, from a random
    start, and on a netlist the workload once more from all ones."""
    design = json.loads((source / "design.json").read_text())
    runs = []
    for line in design["bench"]["plusargs"]:
        words = line.split()
        if not words or not words[0].startswith("+test="):
            raise Failure(f"design.json: bench run {line!r} does not start with +test=")
        runs.append(("+".join([words[0][len("+test="):]] + [word.lstrip("+") for word in words[1:]]), "random"))
    if not runs:
        raise Failure("design.json lists no bench runs")
    return runs + ([("workload", "ones")] if ones else [])


def rtl_files(source):
    """design.json's RTL in compile order. A file that holds only macro modules is
    the black box that synthesis keeps, and the testbench's model takes its place."""
    design = json.loads((source / "design.json").read_text())
    macros = set(design.get("macros", []))
    files = []
    for name in design["files"]:
        path = source / name
        if not path.is_file():
            raise Failure(f"missing {path}")
        modules = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
        if modules and modules <= macros:
            continue
        if modules & macros:
            raise Failure(f"{path} holds the macro {', '.join(sorted(modules & macros))} beside other modules")
        files.append(path)
    return files


def reference_period(text):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"period {text!r} is not a number of ns")
    if not math.isfinite(value) or value <= 0.0:
        raise Failure(f"period {text!r} ns is not a positive time")
    return f"{value:.3f}"


# failure lines printed for a run that is meant to fail
ERROR_LINES = 8

# A bench that fails in a loop can print without end, so each run's log is capped.
LOG_LIMIT_BYTES = 200_000_000


class Failure(Exception):
    pass


def edit(source, target, changes):
    text = Path(source).read_text()
    for pattern, replacement, least in changes:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count < least:
            raise Failure(f"{source}: {pattern!r} matched {count} times, expected at least {least}")
    Path(target).write_text(text)
    return Path(target)


def cell_models(work):
    # Verilator skips specify blocks, which drive the delayed_ copies of the
    # inputs, so the cells read their pins directly. Q gets 0.1 ns because
    # Verilator evaluates the kit's flop primitives like combinational logic,
    # and with zero delay a flop can take the new value of the flop before it.
    cells = edit(STDCELL, work / "sg13g2_stdcell.v", [
        (r"^[ \t]*wire delayed_.*\n", "", 1),
        (r"\bdelayed_(\w+)", r"\1", 1),
        (r"^\tbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"\tbuf #0.1 (\1, \2);", 1),
    ])

    # Verilator refuses an inout pad pin on an input port of the chip, so input
    # and output pads get a direction. The analog pads stay as the kit has them.
    io = Path(IO).read_text()
    pads = re.split(r"(?=^module )", io, flags=re.M)
    directed = 0
    for index, text in enumerate(pads):
        found = re.match(r"module sg13g2_IOPad(In|Out\d+mA) ", text)
        if found:
            pads[index] = text.replace("\tinout pad;", "\tinput pad;" if found.group(1) == "In" else "\toutput pad;")
            directed += pads[index] != text
    if directed < 4:
        raise Failure(f"{IO}: {directed} input and output pads given a direction, expected 4")
    (work / "sg13g2_io.v").write_text("".join(pads))
    return [cells, work / "sg13g2_io.v"]


def build(netlist, work, jobs, timeout, source):
    if shutil.which("verilator") is None:
        raise Failure("verilator not found")
    bench = [source / "tb/rx_link_pkg.sv", source / "tb/rx_afe_model.sv"]
    sram = [source / name for name in SRAM_MODEL] + [SRAM_CORE]
    top = source / "tb/rumba_rx_tb.sv"
    for path in [*netlist, STDCELL, IO, *sram, *bench, top]:
        if not Path(path).is_file():
            raise Failure(f"missing {path}")
    models = cell_models(work)
    binary = work / "obj_dir/bench"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--Mdir", str(work / "obj_dir"),
               "--top-module", "rumba_rx_tb", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O1", "-o", "bench",
               *map(str, bench), *map(str, models), *map(str, sram), *map(str, netlist), str(top)]
    log = work / "build.log"
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"build: no result after {timeout} s (see {log})")
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        raise Failure(f"build: exit status {result.returncode} (see {log})\n  " + "\n  ".join(errors[:5]))
    seconds = time.monotonic() - started
    print(f"build: {seconds:.0f} s, {' '.join(map(str, netlist))}, bench from {source}")
    return binary, seconds


def simulate(binary, work, test, start, seed, timeout, period, expect_fail=False):
    case, *plusargs = test.split("+")
    name = "_".join([case, *(argument.replace("=", "_") for argument in plusargs), start])
    log = work / f"{name}.log"
    if start == "ones":
        state = ["+verilator+rand+reset+1"]
    else:
        state = ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    command = [str(binary), f"+test={case}", *(f"+{argument}" for argument in plusargs), *state,
               f"+period_ns={period}"]
    (work / f"{name}.cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    problems = []
    try:
        with open(log, "w") as output:
            result = subprocess.run(["prlimit", f"--fsize={LOG_LIMIT_BYTES}", *command], cwd=ROOT, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        if result.returncode != 0:
            problems.append(f"exit status {result.returncode}")
    except subprocess.TimeoutExpired:
        problems.append(f"no result after {timeout} s")
    seconds = time.monotonic() - started

    # judge
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
    if failures:
        problems.append(f"{len(failures)} failure lines, first: {failures[0]}")
    if lines.count("BENCH PASS") != 1 or not any(re.fullmatch(r"0 errors at .*", line) for line in lines):
        problems.append("no BENCH PASS")
    periods = {found.group(1) for line in lines if (found := re.match(r"test \S+, ref_clk period (\S+) ns$", line))}
    if periods != {period}:
        problems.append(f"ref_clk period {', '.join(sorted(periods)) or 'not reported'}, expected {period} ns")
    finish = next((found.group(1) for line in lines
                   if (found := re.search(r"\$finish at (\S+);", line))), "?")
    figure = next((line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")), "")
    label = f"{test}, {start} start" + (f" (seed {seed})" if start == "random" else "")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} {label}: {finish} simulated in {seconds:.0f} s" + (f", {figure}" if figure else "")
          + ("".join(f"\n  {problem}" for problem in problems)) + (f"\n  see {log}" if problems else ""),
          flush=True)

    # A run that is meant to fail counts only when the bench itself judged it and ran to its end.
    if expect_fail:
        judged = [line for line in lines if line.startswith("BENCH FAIL ")]
        for line in judged[:ERROR_LINES]:
            print(f"  {line}")
        crashed = any(line.startswith("%Error") for line in lines) or any(problem.startswith("no result") for problem in problems)
        return bool(judged) and not crashed, seconds
    return not problems, seconds


def main():
    parser = argparse.ArgumentParser(description="testbench runs on a gate-level netlist or on the RTL")
    parser.add_argument("--netlist", nargs="+", help="netlist, or the RTL files in compile order")
    parser.add_argument("--rtl", action="store_true", help="design.json's RTL in place of a netlist")
    parser.add_argument("--period", default="33.333", help="ref_clk period in ns, +period_ns of every run")
    parser.add_argument("--work", default=str(ROOT / "build/gatefinal"))
    parser.add_argument("--src", default=str(ROOT), help="root of the testbench, its models and its cases")
    parser.add_argument("--runs", nargs="+", help="runs as TEST[+PLUSARG...][:START], START random or ones")
    parser.add_argument("--extra-runs", nargs="+", default=[], help="runs added to the list, as for --runs")
    parser.add_argument("--expect-fail", action="store_true", help="pass only when every run is failed by the testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    # the standby and reset tests simulate up to 1 ms, about 2,500 s at gate level
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    args = parser.parse_args()

    if args.rtl and args.netlist:
        raise Failure("--rtl and --netlist exclude each other")
    period = reference_period(args.period)
    source = Path(args.src).absolute()
    if args.rtl:
        netlist = rtl_files(source)
    else:
        netlist = [Path(name).absolute() for name in args.netlist or [RESULTS / "6_final.v"]]
    level = "RTL" if args.rtl else "netlist"
    print(f"gatesim: {level}, ref_clk period {period} ns", flush=True)

    runs = [tuple(run.split(":")) if ":" in run else (run, "random") for run in args.runs] if args.runs \
        else bench_runs(source, ones=not args.rtl)
    runs = runs + [tuple(run.split(":")) if ":" in run else (run, "random") for run in args.extra_runs]
    for test, start in runs:
        if start not in ("random", "ones"):
            raise Failure(f"run {test}: start {start}, expected random or ones")

    work = Path(args.work).absolute() / f"{period}ns"
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    binary, build_seconds = build(netlist, work, args.jobs, 2400, source)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: simulate(binary, work, *item[1], args.seed + item[0], args.timeout,
                                                      period, args.expect_fail),
                                enumerate(runs)))
    passed = sum(ok for ok, _ in results)
    total = time.monotonic() - started
    if args.expect_fail:
        summary = f"{passed} of {len(runs)} runs failed by the testbench as expected, build {build_seconds:.0f} s, total {total:.0f} s"
    else:
        summary = f"{passed} of {len(runs)} runs passed, build {build_seconds:.0f} s, total {total:.0f} s"
    summary = f"{level} at {period} ns, {summary}"
    if passed != len(runs):
        raise Failure(summary)
    print(f"gatesim: PASS, {summary}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"gatesim: FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"gatesim: FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
