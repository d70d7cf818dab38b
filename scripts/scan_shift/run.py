#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/rumba_rx/base"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL_LIB = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
CHAINS = 3


class Failure(Exception):
    pass


def run(step, command, log, timeout, env=None):
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except FileNotFoundError as error:
        raise Failure(f"{step}: {error}")
    except subprocess.TimeoutExpired:
        raise Failure(f"{step}: no result after {timeout} s (see {log})")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-5:]
        raise Failure(f"{step}: exit status {result.returncode} (see {log})\n  " + "\n  ".join(tail))
    print(f"{step}: {seconds:.1f} s")
    return seconds


def sequential_cells(liberty):
    cells = []
    name = None
    for line in open(liberty):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            name = found.group(1)
        elif name and re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
            cells.append(name)
            name = None
    return cells


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Failure(f"unparsed line in {path}: {line.strip()}")
        chains[int(fields[0])] = (int(fields[1]), fields[2])
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def read_trace(path, cycles):
    inputs, outputs = [], []
    for line in open(path):
        found = re.fullmatch(r"([01]{3}) ([01]{3})", line.strip())
        if not found:
            raise Failure(f"unparsed line in {path}: {line.strip()}")
        inputs.append(found.group(1)[::-1])
        outputs.append(found.group(2)[::-1])
    if len(inputs) != cycles:
        raise Failure(f"{path} holds {len(inputs)} cycles, expected {cycles}")
    return inputs, outputs


# The shared tie cells carry the name of the net they drive, which Verilator
# refuses, so such instances take a suffix in the simulated copy.
def renamed_copy(source, target):
    text = Path(source).read_text()
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
    declaration = re.compile(r"^(\s+[A-Za-z]\w*\s+)(\S+)(\s+\()", re.M)
    text = declaration.sub(lambda m: m.group(1) + (m.group(2) + "_cell" if m.group(2) in wires else m.group(2))
                           + m.group(3), text)
    Path(target).write_text(text)
    return Path(target)


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the netlist")
    parser.add_argument("--odb", default=str(RESULTS / "3_place.odb"))
    parser.add_argument("--netlist", help="simulate this netlist instead of the database's own")
    parser.add_argument("--work", default=str(ROOT / "build/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    times = {}

    # chains and netlist from the database
    for path in (Path(args.odb), STDCELL_LIB):
        if not path.is_file():
            raise Failure(f"missing {path}")
    chains_file = work / "chains.txt"
    netlist = work / "netlist.v"
    env = dict(os.environ, SCAN_ODB=str(Path(args.odb).resolve()), SCAN_CHAINS=str(CHAINS),
               SCAN_CHAINS_FILE=str(chains_file), SCAN_NETLIST=str(netlist))
    for stale in (chains_file, netlist):
        stale.unlink(missing_ok=True)
    times["trace"] = run("chain trace", ["openroad", "-exit", "-no_splash", str(HERE / "chains.tcl")],
                         work / "chains.log", 600, env)
    chains = read_chains(chains_file)
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            raise Failure(f"missing {netlist}")
    for index, (length, pad) in sorted(chains.items()):
        print(f"chain {index}: {length} flops to {pad}")
    netlist = renamed_copy(netlist, work / "netlist_sim.v")

    # combinational cells from Liberty
    # Sequential cells are taken out here and come from models.v instead, so a
    # flop or latch type without a model of its own stops the build.
    cells = work / "cells.v"
    own = sequential_cells(STDCELL_LIB)
    script = f"read_liberty -ignore_miss_func {STDCELL_LIB}; delete {' '.join(own)}; write_verilog -noattr {cells}"
    times["cells"] = run("cell models", ["yosys", "-q", "-p", script], work / "cells.log", 300,
                         dict(os.environ, TMPDIR="/tmp"))

    # build
    build = work / "obj_dir"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--Mdir", str(build),
               "--top-module", "scan_shift_bench", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTITOP", "-Wno-PINMISSING", "--x-assign", "unique", "--x-initial", "unique",
               "-CFLAGS", "-O1", "-o", "bench",
               str(cells), str(HERE / "models.v"), str(netlist), str(HERE / "scan_shift_bench.sv")]
    times["build"] = run("verilator build", command, work / "build.log", args.timeout)

    # shift
    longest = max(length for length, _ in chains.values())
    pattern_length = 2 * longest + 64
    cycles = pattern_length + 2 * longest + 64
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    trace_file = work / "trace.txt"
    trace_file.unlink(missing_ok=True)
    times["shift"] = run("shift", [str(build / "bench"), f"+pattern={pattern_file}", f"+trace={trace_file}",
                                   f"+cycles={cycles}", "+verilator+rand+reset+2",
                                   f"+verilator+seed+{args.seed}"],
                         work / "shift.log", args.timeout)
    inputs, outputs = read_trace(trace_file, cycles)

    # The pattern must come out whole after exactly one delay, and that delay
    # must be the chain's flop count.
    failures = 0
    for index, (length, pad) in sorted(chains.items()):
        column = re.fullmatch(r"col([0-2])_data\[0\]", pad)
        if not column:
            print(f"FAIL chain {index}: ends on {pad}, not on a scan output pin")
            failures += 1
            continue
        sent = "".join(row[index] for row in inputs[:pattern_length])
        seen = "".join(row[int(column.group(1))] for row in outputs)
        delays = [delay for delay in range(1, cycles - pattern_length + 1)
                  if seen[delay:delay + pattern_length] == sent]
        if delays == [length]:
            print(f"PASS chain {index}: {pattern_length} bits out of {pad} after {length} cycles")
            continue
        failures += 1
        wrong = sum(a != b for a, b in zip(seen[length:length + pattern_length], sent))
        if delays:
            print(f"FAIL chain {index}: pattern out of {pad} after {delays} cycles, database has {length} flops")
        else:
            print(f"FAIL chain {index}: pattern never comes out of {pad} whole, "
                  f"{wrong} of {pattern_length} bits differ after {length} cycles")

    print(f"run time {time.monotonic() - started:.1f} s ("
          + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in times.items()) + ")")
    if failures:
        raise Failure(f"{failures} of {CHAINS} chains failed")
    print(f"scan_shift: PASS, {CHAINS} chains, {cycles} cycles at 30 MHz")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"scan_shift: FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
