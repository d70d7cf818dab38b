#!/usr/bin/env python3
"""Standby against full-load power of the standard cells, from the testbench's activity."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SCOPE = "power_bench.bench.dut"

STANDBY_LIMIT = 0.18
FLOP_COVERAGE_MIN = 0.95
ALWAYS_ON_UNITS = ["u_cdr0", "u_framer0", "u_cfg_dec", "u_cfg_regs", "u_clk_rst", "u_clk_mon", "top"]

# reference period of each speed grade in ns, with its mode
# The release 2.0 targets of the routed netlist (W) belong to the 120 MHz grade.
GRADES = {
    "33.333": {"mode": "func", "full_load_max": 23.60e-3, "standby_max": 3.68e-3},
    "30.303": {"mode": "func132"},
}

# full load runs from the third to the seventh load strobe of test=workload,
# four line periods after the ports have settled
FULL_LOAD_FIRST_STROBE = 2
FULL_LOAD_LINES = 4

# every branch clock but lane 0's must stay still in the standby window
GATED_CLOCKS = {"clk_lane": [1, 2, 3], "clk_pix": [0], "clk_wr": [0], "clk_colw": [0, 1, 2, 3], "clk_port": [0]}

# standby starts this long after the later of the last load strobe and the
# last rise of lock, and ends this long before lock falls on the exit
STANDBY_ENTRY_NS = 2000.0
STANDBY_EXIT_NS = 500.0
STANDBY_SHORTEST_NS = 10000.0

# lane 0's framed symbol, with the error and control flags above the payload
LANE0_SYMBOL = "sym"
LANE0_SYMBOL_BITS = 26

# every branch gate after the root must pass no edge in standby, on the netlist
BRANCH_GATES = ["lane1", "lane2", "lane3", "pix", "wr", "col0", "col1", "col2", "col3", "port"]

STEP_TIMEOUT_S = 3600

# clock domains of the final netlist, the gated ones behind u_clk_rst.u_gate_*
ALWAYS_ON_DOMAINS = ["clk_core", "clk_ref"]
GATED_DOMAINS = ["clk_lane1", "clk_lane2", "clk_lane3", "clk_pix", "clk_wr",
                 "clk_colw0", "clk_colw1", "clk_colw2", "clk_colw3", "clk_port"]
SRAM_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                            SRAM_CELL + "_typ_1p20V_25C.lib")
RECEIVER_CELL = "rx_afe"


class CheckError(Exception):
    pass


def log(message):
    print("standby_check: " + message, flush=True)


def run(command, output, cwd=ROOT, env=None, timeout=STEP_TIMEOUT_S):
    with open(output, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s gave no result after %d s, see %s" % (command[0], timeout, output))
        except FileNotFoundError as error:
            raise CheckError(str(error))
    if result.returncode != 0:
        raise CheckError("%s failed (exit %d), see %s" % (command[0], result.returncode, output))


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        if not os.path.exists(path):
            raise CheckError("missing file %s" % path)
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def is_done(stamp, key):
    return os.path.exists(stamp) and open(stamp).read() == key


def mark_done(stamp, key):
    with open(stamp, "w") as handle:
        handle.write(key)


# sources

WINDOW_PATTERN = re.compile(r"(localparam\s+int\s+CDR_WINDOW_UI\s*=\s*)(\d+)(\s*;)")


PACKAGE = os.path.join(ROOT, "rtl", "rumba_pkg.sv")


def repository_window():
    found = WINDOW_PATTERN.search(open(PACKAGE).read())
    if not found:
        raise CheckError("CDR_WINDOW_UI not found in %s" % PACKAGE)
    return int(found.group(2))


def train_symbol():
    text = open(PACKAGE).read()
    code = re.search(r"CODE_TRAIN\s*=\s*8'h([0-9A-Fa-f]{2})\s*;", text)
    argument = re.search(r"ARG_TRAIN\s*=\s*16'h([0-9A-Fa-f]{4})\s*;", text)
    if not code or not argument:
        raise CheckError("CODE_TRAIN or ARG_TRAIN not found in %s" % PACKAGE)
    return (1 << 24) | (int(code.group(1), 16) << 16) | int(argument.group(1), 16)


def design_sources(build, window):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design["files"]]
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    if window == repository_window():
        return files, bench

    # another window is built from a copy, so the repository stays as it is
    copy = os.path.join(build, "rtl")
    os.makedirs(copy, exist_ok=True)
    copied = []
    for path in files:
        text = open(path).read()
        if os.path.basename(path) == "rumba_pkg.sv":
            text = WINDOW_PATTERN.sub(lambda match: match.group(1) + str(window) + match.group(3), text)
        target = os.path.join(copy, os.path.basename(path))
        if not os.path.exists(target) or open(target).read() != text:
            with open(target, "w") as handle:
                handle.write(text)
        copied.append(target)
    return copied, bench


def bench_models(build_root):
    out = os.path.join(build_root, "so")
    models = os.path.join(out, "design", "bench", "models.sv")
    run(["signoff", "run", "signoff/rumba_rx.toml", "--only", "design", "--out", out, "-j", "4"],
        os.path.join(build_root, "signoff_design.log"))
    if not os.path.exists(models):
        raise CheckError("signoff left no bench models in %s" % models)
    return models


# simulation

def trace_config(build, bench_file):
    """Tracing is kept to the design's instance, because tracing the testbench's
    own variables stops Verilator with an internal error."""
    lines = open(bench_file).read().split("\n")
    first = last = None
    for number, line in enumerate(lines, 1):
        if first is None and re.match(r"\s*rumba_rx\s+dut\s*\(", line):
            first = number
        elif first is not None and re.match(r"\s*\);", line):
            last = number
            break
    if first is None or last is None:
        raise CheckError("no rumba_rx instance named dut in %s" % bench_file)
    config = os.path.join(build, "trace.vlt")
    name = os.path.basename(bench_file)
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write('tracing_off -file "*/%s" -lines 1-%d\n' % (name, first - 1))
        handle.write('tracing_off -file "*/%s" -lines %d-%d\n' % (name, last + 1, len(lines) + 1))
    return config


def build_bench(build, files, bench, models):
    sim = os.path.join(build, "sim")
    os.makedirs(sim, exist_ok=True)
    binary = os.path.join(sim, "obj", "bench")
    harness = os.path.join(HERE, "power_bench.sv")
    config = trace_config(sim, bench[0])
    sources = files[:1] + [models] + files[1:] + bench + [harness]
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "4",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(sim, "obj"), "--top-module", "power_bench", "-o", "bench",
               "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.dirname(files[-1]), "-I" + ROOT,
               config] + sources
    stamp = os.path.join(sim, "build.done")
    key = digest(sources + [config], " ".join(command))
    if is_done(stamp, key) and os.path.exists(binary):
        return binary
    log("building the traced testbench")
    run(command, os.path.join(sim, "build.log"))
    mark_done(stamp, key)
    return binary


def build_netlist_bench(build, netlist, bench, models):
    sim = os.path.join(build, "sim")
    os.makedirs(sim, exist_ok=True)
    binary = os.path.join(sim, "obj", "bench")
    harness = os.path.join(HERE, "power_bench.sv")
    cells = cell_models(build, models)

    # Only the netlist's own nets are traced. A file under tracing_off also
    # hides every instance declared in it, so the bench and the harness are
    # left to the bench's own ranges.
    config = trace_config(sim, bench[0])
    with open(config, "a") as handle:
        for path in [models, cells, os.path.join(ROOT, "tb", "rx_afe_model.sv")]:
            handle.write('tracing_off -file "%s"\n' % path)

    sources = [models, cells, netlist] + bench + [harness]
    # The trace set-up of some 30,000 nets takes gcc half an hour as one function,
    # so it is split and built without optimization.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", "4",
               "-CFLAGS", "-O1", "--output-split-ctrace", "500", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(sim, "obj"), "--top-module", "power_bench", "-o", "bench",
               "-I" + os.path.join(ROOT, "tb"), "-I" + ROOT, config] + sources
    stamp = os.path.join(sim, "build.done")
    key = digest(sources + [config], " ".join(command))
    if is_done(stamp, key) and os.path.exists(binary):
        return binary
    log("building the traced testbench on %s" % netlist)
    run(command, os.path.join(sim, "build.log"))
    mark_done(stamp, key)
    return binary


MODULE_BLOCK = re.compile(r"^module\s+\\?(\w+)\b.*?^endmodule\b[^\n]*\n", re.M | re.S)


def sequential_cells(liberty):
    cells = []
    name = None
    for line in open(liberty):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            name = found.group(1)
        elif name and re.match(r"\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
            cells.append(name)
            name = None
    return cells


def cell_models(build, models):
    """Combinational cells come from the typical Liberty and sequential ones from
    cells.v, so that a flop or latch type without a model stops the build. Modules
    that the bench models already hold (pads, the RTL's kit cells) are left out."""
    out = os.path.join(build, "cells")
    os.makedirs(out, exist_ok=True)
    liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    own = os.path.join(HERE, "cells.v")
    derived = os.path.join(out, "liberty_cells.v")
    target = os.path.join(out, "cells.v")
    stamp = os.path.join(out, "cells.done")
    key = digest([liberty, own, models])
    if is_done(stamp, key) and os.path.exists(target):
        return target

    script = "read_liberty -ignore_miss_func %s; delete %s; write_verilog -noattr %s" % (
        liberty, " ".join(sequential_cells(liberty)), derived)
    run(["yosys", "-q", "-p", script], os.path.join(out, "yosys.log"), env=dict(os.environ, TMPDIR="/tmp"))

    given = {match.group(1) for match in MODULE_BLOCK.finditer(open(models).read())}
    own_blocks = [(match.group(1), match.group(0)) for match in MODULE_BLOCK.finditer(open(own).read())]
    derived_blocks = [(match.group(1), match.group(0)) for match in MODULE_BLOCK.finditer(open(derived).read())]
    if not derived_blocks:
        raise CheckError("no cell models in %s" % derived)
    taken = given | {name for name, block in own_blocks}
    with open(target, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        for name, block in own_blocks:
            if name not in given:
                handle.write(block)
        for name, block in derived_blocks:
            if name not in taken:
                handle.write(block)
    mark_done(stamp, key)
    return target


def simulate(binary, test, output, period, dump=None):
    command = [binary, "+verilator+seed+1", "+test=" + test, "+period_ns=" + period]
    if dump:
        vcd, start, end = dump
        command += ["+dump=" + vcd, "+from_ns=%.3f" % start, "+to_ns=%.3f" % end]
    run(command, output)
    text = open(output).read()
    if not re.search(r"^test %s, ref_clk period %s ns$" % (re.escape(test), re.escape(period)), text, re.M):
        raise CheckError("test=%s did not run at a ref_clk period of %s ns, see %s" % (test, period, output))
    return text


def bench_events(text, test):
    if "BENCH PASS" not in text:
        raise CheckError("test=%s does not pass on the traced build" % test)
    strobes = [float(value) for value in re.findall(r"power: col_load at ([\d.]+)", text)]
    locks = [(int(level), float(time)) for level, time in re.findall(r"power: lock (\d) at ([\d.]+)", text)]
    quiet = [(float(a), float(b)) for a, b in re.findall(r"power: columns quiet from ([\d.]+) to ([\d.]+)", text)]
    return strobes, locks, quiet


def full_load_window(strobes, locks):
    needed = FULL_LOAD_FIRST_STROBE + FULL_LOAD_LINES + 1
    if len(strobes) < needed:
        raise CheckError("test=workload gives %d load strobes, %d are needed" % (len(strobes), needed))
    chosen = strobes[FULL_LOAD_FIRST_STROBE:needed]
    periods = [b - a for a, b in zip(chosen, chosen[1:])]
    if max(periods) > 1.02 * min(periods):
        raise CheckError("line periods %s are not steady" % ", ".join("%.0f" % p for p in periods))
    for level, time in locks:
        if chosen[0] <= time <= chosen[-1]:
            raise CheckError("lock changes at %.1f ns inside the full-load window" % time)
    return chosen[0], chosen[-1]


def standby_window(strobes, locks, quiet):
    candidates = []
    for index, (level, fall) in enumerate(locks):
        if level != 0 or fall == 0.0:
            continue
        rises = [time for lvl, time in locks[:index] if lvl == 1]
        earlier = [time for time in strobes if time < fall]
        if not rises or not earlier:
            continue
        start = max(rises[-1], earlier[-1]) + STANDBY_ENTRY_NS
        end = fall - STANDBY_EXIT_NS
        if end - start < STANDBY_SHORTEST_NS:
            continue
        if not any(a <= start and end <= b for a, b in quiet):
            continue
        candidates.append((end - start, start, end))
    if not candidates:
        raise CheckError("no standby stretch found in the run's pin activity")
    _, start, end = max(candidates)
    return start, end


def parse_window(text):
    try:
        start, end = (float(value) for value in text.split(":"))
    except ValueError:
        raise CheckError("a window is given as FROM_NS:TO_NS, not %r" % text)
    if end <= start:
        raise CheckError("window %s ends before it starts" % text)
    return start, end


# The sub-window is the longest stretch of the standby dump in which lock is high and lane 0's
# framed symbol (sym[25:0]) holds TRAIN. It starts at the first TRAIN symbol after the last line
# or IDLE symbol, late by the latency of lane 0's CDR and framer.
def train_only_window(vcd, window):
    dut = SCOPE.split(".")
    scope = []
    timescale = None
    lock = None
    scalars = {}
    vectors = {}
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                timescale = "".join(word for word in words[1:] if word != "$end")
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == dut:
                width, ident, name = int(words[2]), words[3], words[4]
                bit = re.fullmatch(r"%s\[(\d+)\]" % LANE0_SYMBOL, name)
                if name == "lock" and width == 1:
                    lock = ident
                elif bit and width == 1 and int(bit.group(1)) < LANE0_SYMBOL_BITS:
                    scalars.setdefault(ident, []).append(int(bit.group(1)))
                elif name == LANE0_SYMBOL and len(words) > 6 and words[5] == "[%d:0]" % (width - 1):
                    vectors[ident] = width
            elif words[0] == "$enddefinitions":
                break
        if timescale != "1ps":
            raise CheckError("%s has a timescale of %s, not 1ps" % (vcd, timescale))
        named = {index for indices in scalars.values() for index in indices}
        if lock is None or (len(named) < LANE0_SYMBOL_BITS and not vectors):
            raise CheckError("%s holds no lock or no lane 0 symbol %s[%d:0]"
                             % (vcd, LANE0_SYMBOL, LANE0_SYMBOL_BITS - 1))

        train = train_symbol()
        symbol = [None] * LANE0_SYMBOL_BITS
        level = None
        stretches = []
        since = None
        now = None
        changed = False

        def settle():
            nonlocal since
            known = level == "1" and all(bit in ("0", "1") for bit in symbol)
            on_train = known and int("".join(reversed(symbol)), 2) == train
            if on_train and since is None:
                since = now
            elif not on_train and since is not None:
                stretches.append((since, now))
                since = None

        for line in handle:
            head = line[0]
            if head == "#":
                if changed:
                    settle()
                    changed = False
                now = int(line[1:]) / 1000.0
            elif head in "01xzXZ":
                ident = line[1:].strip()
                if ident == lock:
                    level = head
                    changed = True
                for index in scalars.get(ident, []):
                    symbol[index] = head
                    changed = True
            elif head in "bB":
                value, ident = line[1:].split()
                if ident in vectors:
                    width = vectors[ident]
                    value = value.rjust(width, value[0] if value[0] in "xXzZ" else "0")
                    symbol = [value[width - 1 - index] for index in range(LANE0_SYMBOL_BITS)]
                    changed = True
    if now is None:
        raise CheckError("no value changes in %s" % vcd)
    if changed:
        settle()
    start, end = window
    if since is not None:
        stretches.append((since, end))

    stretches = [(min(last, end) - max(first, start), max(first, start), min(last, end))
                 for first, last in stretches]
    if not stretches:
        raise CheckError("lane 0 never carries TRAIN only in the standby window %.1f to %.1f ns" % (start, end))
    length, first, last = max(stretches)
    if length < STANDBY_SHORTEST_NS:
        raise CheckError("lane 0 carries TRAIN only for %.1f us at most in the standby window %.1f to %.1f ns, "
                         "%.0f us are needed" % (length / 1000.0, start, end, STANDBY_SHORTEST_NS / 1000.0))
    return first, last


def gated_clock_edges(vcd):
    """Edges of the gated branch clocks in an RTL dump, by name and bit."""
    scope = []
    wanted = {}
    edges = {}
    previous = {}
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and ".".join(scope) == SCOPE and words[4] in GATED_CLOCKS:
                wanted[words[3]] = (words[4], int(words[2]))
            elif words[0] == "$enddefinitions":
                break
        missing = sorted(set(GATED_CLOCKS) - {name for name, width in wanted.values()})
        if missing:
            raise CheckError("%s holds no %s" % (vcd, ", ".join(missing)))
        for line in handle:
            if line[0] in "bB":
                value, ident = line[1:].split()
            elif line[0] in "01xzXZ":
                value, ident = line[0], line[1:].strip()
            else:
                continue
            if ident not in wanted:
                continue
            name, width = wanted[ident]
            value = value.rjust(width, "0")
            old = previous.get(ident)
            previous[ident] = value
            if old is None:
                continue
            for bit in GATED_CLOCKS[name]:
                if old[width - 1 - bit] != value[width - 1 - bit]:
                    key = name if width == 1 else "%s[%d]" % (name, bit)
                    edges[key] = edges.get(key, 0) + 1
    return edges


# netlist

def synthesize(build, files):
    out = os.path.join(build, "synth")
    os.makedirs(out, exist_ok=True)
    script = os.path.join(HERE, "synth.tcl")
    views = os.path.join(ROOT, "views")
    sources = [path for path in files if os.path.basename(path) != "rx_afe.sv"]
    netlist = os.path.join(out, "rumba_rx.v")
    stamp = os.path.join(out, "synth.done")
    key = digest(sources + [script, os.path.join(views, "rx_afe_typ.lib")])
    if is_done(stamp, key) and os.path.exists(netlist):
        return out
    log("synthesizing the hierarchical netlist")
    env = dict(os.environ, TMPDIR="/tmp", POWER_OUT=out, POWER_VIEWS=views,
               POWER_SOURCES=" ".join(sources))
    run(["yosys", "-c", script], os.path.join(out, "yosys.log"), env=env)
    mark_done(stamp, key)
    return out


# power

def measure(name, build, binary, test, window, synth, period):
    out = os.path.join(build, name)
    os.makedirs(out, exist_ok=True)
    start, end = window
    vcd = os.path.join(out, "rtl.vcd")
    pins = os.path.join(out, "pins.vcd")
    summary = os.path.join(out, "pins.json")
    report = os.path.join(out, "power.rpt")
    netlist = os.path.join(synth, "rumba_rx.v")
    netlist_json = os.path.join(synth, "rumba_rx.json")
    script = os.path.join(HERE, "power.tcl")

    stamp = os.path.join(out, "dump.done")
    key = digest([binary], "%s %s %.3f %.3f" % (period, test, start, end))
    if not (is_done(stamp, key) and os.path.exists(vcd)):
        log("%s: dumping test=%s from %.1f to %.1f ns" % (name, test, start, end))
        simulate(binary, test, os.path.join(out, "dump.log"), period, (vcd, start, end))
        mark_done(stamp, key)

    stamp = os.path.join(out, "pins.done")
    key = digest([vcd, netlist_json, os.path.join(HERE, "vcd_pins.py")])
    if not (is_done(stamp, key) and os.path.exists(pins)):
        run([sys.executable, os.path.join(HERE, "vcd_pins.py"), "--netlist-json", netlist_json,
             "--scope", SCOPE, "--span-ps", str(int(round((end - start) * 1000.0))),
             "--summary", summary, vcd, pins], os.path.join(out, "pins.log"))
        mark_done(stamp, key)

    stamp = os.path.join(out, "power.done")
    key = digest([pins, netlist, script], period)
    if not (is_done(stamp, key) and os.path.exists(report)):
        log("%s: running OpenSTA" % name)
        env = dict(os.environ, POWER_NETLIST=netlist, POWER_VCD=pins, POWER_REF_PERIOD=period,
                   POWER_SCOPE=SCOPE.replace(".", "/"), POWER_VIEWS=os.path.join(ROOT, "views"))
        run(["sta", "-no_splash", "-exit", script], report, env=env)
        mark_done(stamp, key)

    with open(summary) as handle:
        coverage = json.load(handle)
    result = parse_report(report)
    if result["annotated"] != coverage["pins"]:
        raise CheckError("%s: OpenSTA annotated %d pins of the %d in the dump (scope %s)"
                         % (name, result["annotated"], coverage["pins"], SCOPE))
    share = coverage["flops_annotated"] / max(coverage["flops"], 1)
    if share < FLOP_COVERAGE_MIN:
        raise CheckError("%s: only %d of %d flops (%.1f%%) take their activity from the dump, %.0f%% are needed"
                         % (name, coverage["flops_annotated"], coverage["flops"], 100 * share,
                            100 * FLOP_COVERAGE_MIN))
    result["coverage"] = coverage
    result["window"] = window
    result["dump"] = vcd
    return result


def net_activity(vcd, span_ps, table, summary):
    """Toggle count and high time of every net that the netlist's own module
    declares, over the dumped window. The values at the start of the dump only
    set the state."""
    dut = SCOPE.split(".")
    scope = []
    names = {}
    vectors = {}
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == dut:
                width, ident, name = int(words[2]), words[3], words[4]
                bus = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    step = -1 if high >= low else 1
                    bits = ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
                    if len(bits) != width:
                        raise CheckError("unparsed variable in %s: %s" % (vcd, line.strip()))
                    vectors.setdefault(ident, []).append(bits)
                elif width == 1:
                    names.setdefault(ident, []).append(name)
                else:
                    raise CheckError("unparsed variable in %s: %s" % (vcd, line.strip()))
            elif words[0] == "$enddefinitions":
                break
        if not names:
            raise CheckError("%s holds no net of %s" % (vcd, SCOPE))

        value_of = {}
        since = {}
        high_ps = {}
        toggles = {}
        unknown = set()
        start = None
        now = 0
        for line in handle:
            head = line[0]
            if head == "#":
                now = int(line[1:])
                if start is None:
                    start = now
                continue
            if head in "01xzXZ":
                value, ident = head, line[1:].strip()
                if ident not in names:
                    if ident in vectors:
                        value = "b" + value
                    else:
                        continue
            elif head in "bB":
                value, ident = line[1:].split()
                if ident not in vectors:
                    continue
                value = "b" + value
            else:
                continue
            if value[0] == "b":
                width = len(vectors[ident][0])
                bits = value[1:]
                bits = (bits[0] if bits[0] in "xXzZ" else "0") * (width - len(bits)) + bits
                pairs = [((ident, position), bit) for position, bit in enumerate(bits)]
            else:
                pairs = [(ident, value)]
            for key, bit in pairs:
                old = value_of.get(key)
                if old == bit:
                    continue
                value_of[key] = bit
                if bit not in "01":
                    unknown.add(key)
                if old is None:
                    since[key] = now
                    continue
                if old == "1":
                    high_ps[key] = high_ps.get(key, 0) + now - since[key]
                since[key] = now
                toggles[key] = toggles.get(key, 0) + 1
    if start is None:
        raise CheckError("no value changes in %s" % vcd)
    end = start + span_ps

    rows = []
    for ident, aliases in names.items():
        rows += [(name, ident) for name in aliases]
    for ident, buses in vectors.items():
        for bits in buses:
            rows += [(name, (ident, position)) for position, name in enumerate(bits)]
    transitions = {}
    with open(table, "w") as handle:
        for name, key in rows:
            if re.search(r'[\s{}\\"]', name):
                raise CheckError("net name %r cannot be passed to OpenSTA" % name)
            if key not in value_of:
                raise CheckError("%s gives no value for %s" % (vcd, name))
            high = high_ps.get(key, 0) + (end - since[key] if value_of[key] == "1" else 0)
            count = toggles.get(key, 0)
            transitions[name] = count
            handle.write("%s %.9g %.6f %d\n" % (name, count / (span_ps / 1000.0), high / span_ps, count))
    with open(summary, "w") as handle:
        json.dump({"nets": len(rows), "span_ps": span_ps, "toggles": sum(transitions.values()),
                   "unknown_nets": len(unknown)}, handle, indent=2)
    return transitions


def read_transitions(table):
    transitions = {}
    for line in open(table):
        name, density, duty, count = line.split()
        transitions[name] = int(count)
    return transitions


def measure_netlist(name, build, binary, test, window, netlist, spef, odb, period):
    out = os.path.join(build, name)
    os.makedirs(out, exist_ok=True)
    start, end = window
    vcd = os.path.join(out, "nets.vcd")
    table = os.path.join(out, "nets.txt")
    summary = os.path.join(out, "nets.json")
    report = os.path.join(out, "power.rpt")
    cells = os.path.join(out, "cells.txt")
    script = os.path.join(HERE, "power.tcl")
    sdc = os.path.join(ROOT, "constraints", GRADES[period]["mode"] + ".sdc")

    stamp = os.path.join(out, "dump.done")
    key = digest([binary], "%s %s %.3f %.3f" % (period, test, start, end))
    if not (is_done(stamp, key) and os.path.exists(vcd)):
        log("%s: dumping test=%s from %.1f to %.1f ns" % (name, test, start, end))
        simulate(binary, test, os.path.join(out, "dump.log"), period, (vcd, start, end))
        mark_done(stamp, key)

    stamp = os.path.join(out, "nets.done")
    key = digest([vcd, os.path.abspath(__file__)])
    if not (is_done(stamp, key) and os.path.exists(table)):
        log("%s: counting net activity" % name)
        net_activity(vcd, int(round((end - start) * 1000.0)), table, summary)
        mark_done(stamp, key)

    # The database holds the router's antenna diodes, which the SPEF names and
    # the Verilog netlist leaves out, so it is read in place of the netlist.
    stamp = os.path.join(out, "power.done")
    key = digest([table, netlist, spef, script, sdc] + ([odb] if odb else []))
    if not (is_done(stamp, key) and os.path.exists(report) and os.path.exists(cells)):
        log("%s: running OpenSTA" % name)
        env = dict(os.environ, POWER_NETLIST=netlist, POWER_ACTIVITY=table, POWER_SPEF=spef,
                   POWER_SDC=sdc, POWER_VIEWS=os.path.join(ROOT, "views"), POWER_CELLS=cells)
        if odb:
            env["POWER_ODB"] = odb
            command = ["openroad", "-exit", "-no_splash", "-threads", "1", script]
        else:
            command = ["sta", "-no_splash", "-exit", script]
        run(command, report, env=env)
        mark_done(stamp, key)

    with open(summary) as handle:
        coverage = json.load(handle)
    result = parse_report(report)
    if "outputs" not in result or "driven" not in result:
        raise CheckError("%s gives no count of annotated output pins or nets" % report)
    if result["bare"]:
        raise CheckError("%s: %d of %d driven nets have no parasitics in %s"
                         % (name, result["bare"], result["driven"], spef))
    if result["annotated"] != result["outputs"] or result["outputs"] == 0:
        raise CheckError("%s: %d of %d output pins take their activity from the simulation"
                         % (name, result["annotated"], result["outputs"]))
    if result["clock_annotated"] != result["clock_outputs"] or result["clock_outputs"] == 0:
        raise CheckError("%s: %d of %d clock network output pins take their activity from the simulation"
                         % (name, result["clock_annotated"], result["clock_outputs"]))
    if coverage["unknown_nets"]:
        raise CheckError("%s: %d nets take X or Z in the window" % (name, coverage["unknown_nets"]))
    result["coverage"] = coverage
    result["window"] = window
    result["dump"] = vcd
    result["transitions"] = read_transitions(table)
    result["domains"] = domain_power(cells, result)
    return result


def read_cells(path):
    clock_pins = {}
    cells = {}
    libraries = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock_pin":
            clock_pins[fields[1]] = fields[2]
        elif fields[0] == "liberty":
            libraries[fields[1]] = fields[2]
        elif fields[0] == "cell":
            name, kind, unit, cell, role, domain, total = fields[1:8]
            loads = fields[8].split() if len(fields) > 8 else []
            cells[name] = dict(kind=kind, unit=unit, cell=cell, role=role, domain=domain,
                               power=float(total), loads=loads)
    return clock_pins, cells, libraries


def logic_domains(cells, clock_pins):
    """Domains of the registers and SRAM ports that each logic cell drives,
    through any depth of logic."""
    found = {}

    def reach(name):
        if name in found:
            return found[name]
        found[name] = set()
        domains = set()
        for load in cells[name]["loads"]:
            instance, pin = load.rsplit("/", 1)
            target = cells.get(instance)
            if target is None:
                continue
            if target["role"] in ("register", "clock"):
                domains.add(target["domain"])
            elif target["cell"] == SRAM_CELL:
                port = clock_pins.get("%s/%s_CLK" % (instance, pin.split("_")[0]))
                if port:
                    domains.add(port)
            elif target["role"] == "logic":
                domains |= reach(instance)
        found[name] = domains
        return domains

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    for name, cell in cells.items():
        if cell["role"] == "logic":
            reach(name)
    return found


def domain_power(path, result):
    """Standard-cell power by clock domain, by always-on and gated logic, and
    the power of the SRAMs and of the receiver macro."""
    clock_pins, cells, libraries = read_cells(path)
    if SRAM_CELL not in libraries:
        raise CheckError("%s holds no %s" % (path, SRAM_CELL))
    if os.path.realpath(libraries[SRAM_CELL]) != os.path.realpath(SRAM_LIBERTY):
        raise CheckError("%s is read from %s, not from the kit's %s"
                         % (SRAM_CELL, libraries[SRAM_CELL], SRAM_LIBERTY))
    reached = logic_domains(cells, clock_pins)

    rows = {}
    split = {"always-on": [0, 0.0], "gated": [0, 0.0]}
    macros = {}
    for name, cell in cells.items():
        if cell["kind"] == "macro":
            entry = macros.setdefault(cell["cell"], [0, 0.0])
            entry[0] += 1
            entry[1] += cell["power"]
            continue
        if cell["role"] == "logic":
            domains = reached[name]
            domain = next(iter(domains)) if len(domains) == 1 else ("several" if domains else "none")
            always_on = bool(domains & set(ALWAYS_ON_DOMAINS)) if len(domains) > 1 else domain not in GATED_DOMAINS
        else:
            domain = cell["domain"]
            always_on = domain in ALWAYS_ON_DOMAINS
        always_on = always_on or cell["unit"] in ALWAYS_ON_UNITS
        row = rows.setdefault(domain, {"cells": 0, "clock": 0.0, "register": 0.0, "logic": 0.0})
        row["cells"] += 1
        row[cell["role"]] += cell["power"]
        entry = split["always-on" if always_on else "gated"]
        entry[0] += 1
        entry[1] += cell["power"]

    unknown = sorted(set(rows) - set(ALWAYS_ON_DOMAINS + GATED_DOMAINS + ["several", "none"]))
    if unknown:
        raise CheckError("%s: cells in unknown domains %s" % (path, ", ".join(unknown)))
    total = sum(row["clock"] + row["register"] + row["logic"] for row in rows.values())
    if abs(total - result["stdcell"]) > 1e-3 * max(result["stdcell"], 1e-12):
        raise CheckError("%s: the domains add up to %.4g W, the standard cells to %.4g W"
                         % (path, total, result["stdcell"]))
    return dict(rows=rows, split=split, macros=macros, libraries=libraries)


def branch_gate_nets(netlist):
    """Output net of each branch clock gate, as the simulation names it."""
    text = open(netlist).read()
    nets = {}
    for gate in BRANCH_GATES:
        instance = "u_clk_rst.u_gate_%s.u_icg" % gate
        found = re.search(r"\\%s\s+\((.*?)\);" % re.escape(instance), text, re.S)
        pin = found and re.search(r"\.GCLK\(\s*\\?([^\s()]+)\s*\)", found.group(1))
        if not pin:
            raise CheckError("%s holds no branch gate %s with a GCLK net" % (netlist, instance))
        nets[gate] = pin.group(1)
    return nets


def branch_gate_edges(gates, full, standby):
    edges = {}
    for gate, net in sorted(gates.items()):
        for result in (full, standby):
            if net not in result["transitions"]:
                raise CheckError("the simulation holds no net %s of gate %s" % (net, gate))
        if full["transitions"][net] == 0:
            raise CheckError("branch gate %s (%s) passes no edge at full load" % (gate, net))
        if standby["transitions"][net]:
            edges["u_gate_%s" % gate] = standby["transitions"][net]
    return edges


GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                       r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
UNIT_ROW = re.compile(r"^(stdcell|physical|macro|pad)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def parse_report(path):
    text = open(path).read()
    found = re.search(r"Annotated (\d+) pin activities", text)
    pins = re.search(r"^Activity from simulation on (\d+) of (\d+) output pins$", text, re.M)
    clocks = re.search(r"^Activity from simulation on (\d+) of (\d+) clock network output pins$", text, re.M)
    parasitics = re.search(r"^Parasitics missing on (\d+) of (\d+) driven nets$", text, re.M)
    if pins and clocks:
        counts = {"annotated": int(pins.group(1)), "outputs": int(pins.group(2)),
                  "clock_annotated": int(clocks.group(1)), "clock_outputs": int(clocks.group(2))}
        if parasitics:
            counts.update(bare=int(parasitics.group(1)), driven=int(parasitics.group(2)))
    elif found:
        counts = {"annotated": int(found.group(1))}
    else:
        raise CheckError("no annotation count in %s" % path)
    groups = {}
    units = {}
    in_units = False
    finished = False
    for line in text.split("\n"):
        if line.startswith("Unit power"):
            in_units = True
            continue
        if line.startswith("End of unit power"):
            finished = True
            break
        row = GROUP_ROW.match(line)
        if row and not in_units:
            groups[row.group(1)] = [float(value) for value in row.groups()[1:]]
            continue
        row = UNIT_ROW.match(line)
        if row and in_units:
            kind, unit = row.group(1), row.group(2)
            units[(kind, unit)] = [int(row.group(3))] + [float(value) for value in row.groups()[3:]]
    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
               if name not in groups]
    if missing or not finished or not units:
        raise CheckError("%s is incomplete (%s)" % (path, ", ".join(missing) or "unit table"))
    stdcell = sum(values[4] for (kind, unit), values in units.items() if kind == "stdcell")
    physical = sum(values[4] for (kind, unit), values in units.items() if kind == "physical")
    grouped = sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock"))
    if abs(stdcell + physical - grouped) > 0.01 * max(grouped, 1e-12):
        raise CheckError("%s: unit rows add up to %.4g W, the groups to %.4g W"
                         % (path, stdcell + physical, grouped))
    return dict(counts, groups=groups, units=units, stdcell=stdcell)


# report

def milliwatts(value):
    return "%.3f" % (value * 1e3)


def print_domains(name, result, test):
    domains = result["domains"]
    rows = domains["rows"]
    print()
    print("%s, test=%s from %.1f to %.1f ns" % (name, test, result["window"][0], result["window"][1]))
    print()
    print("%-18s %7s %9s %9s %9s %9s" % ("clock domain", "cells", "tree mW", "regs mW", "logic mW", "total mW"))
    for domain in ALWAYS_ON_DOMAINS + GATED_DOMAINS + ["several", "none"]:
        row = rows.get(domain, {"cells": 0, "clock": 0.0, "register": 0.0, "logic": 0.0})
        total = row["clock"] + row["register"] + row["logic"]
        print("%-18s %7d %9s %9s %9s %9s" % (domain, row["cells"], milliwatts(row["clock"]),
                                            milliwatts(row["register"]), milliwatts(row["logic"]),
                                            milliwatts(total)))
    for group in ("always-on", "gated"):
        cells, power = domains["split"][group]
        print("%-18s %7d %39s" % (group, cells, milliwatts(power)))
    print("%-18s %7d %39s" % ("standard cells", sum(row["cells"] for row in rows.values()),
                                milliwatts(result["stdcell"])))
    count, power = domains["macros"].get(SRAM_CELL, (0, 0.0))
    print("%-18s %7d %39s" % ("SRAM", count, milliwatts(power)))


def print_ratios(full, standbys):
    print()
    for name, result in standbys:
        print("%s %s mW of full load %s mW: %.1f%% (limit %.0f%%)"
              % (name, milliwatts(result["stdcell"]), milliwatts(full["stdcell"]),
                 100 * result["stdcell"] / full["stdcell"], 100 * STANDBY_LIMIT))


def print_summary(title, full, standbys, netlist=None, standby_test="standby"):
    standby = standbys[0][1]
    if netlist:
        print()
        print("%s, typical corner (1.20 V, 25 C)" % title)
        print_domains("full load", full, "workload")
        for name, result in standbys:
            print_domains(name, result, standby_test)
        print()
        print("Logic cells go with the domain of the registers and SRAM ports they drive. Those")
        print("that drive several domains are listed as several, those that reach no register")
        print("(pad drivers, tie cells) as none. Clock tree cells, the branch gates included, go")
        print("with the domain of their output clock.")
        print("Always-on covers clk_core, clk_ref and the units %s." % ", ".join(
            unit for unit in ALWAYS_ON_UNITS if unit != "top"))
        print("The SRAM figures come from the kit's Liberty %s" % full["domains"]["libraries"][SRAM_CELL])
        print("and are not in the standard-cell totals.")
        receiver = [result["domains"]["macros"].get(RECEIVER_CELL, (0, 0.0))[1] for result in (full, standby)]
        print("The receiver macro %s and its own supplies are in neither figure. The project's" % RECEIVER_CELL)
        print("Liberty gives it a placeholder of %s mW at full load and %s mW in standby, which is"
              % (milliwatts(receiver[0]), milliwatts(receiver[1])))
        print("no estimate of the analog front end.")
        print_ratios(full, standbys)
        return

    units = sorted({unit for kind, unit in full["units"] if kind == "stdcell"},
                   key=lambda unit: (unit != "top", unit))
    always_on_units = [unit for unit in ALWAYS_ON_UNITS if not (netlist and unit == "top")]
    print()
    print("%s, typical corner, standard cells only" % title)
    print()
    train = standbys[1][1]
    print("%-12s %7s %11s %11s %11s" % ("unit", "cells", "full mW", "standby mW", "TRAIN mW"))
    for unit in units:
        cells = full["units"][("stdcell", unit)][0]
        marker = " *" if unit in always_on_units else ""
        print("%-12s %7d %11s %11s %11s%s" % (unit, cells, milliwatts(full["units"][("stdcell", unit)][4]),
                                              milliwatts(standby["units"][("stdcell", unit)][4]),
                                              milliwatts(train["units"][("stdcell", unit)][4]), marker))
    total_cells = sum(full["units"][("stdcell", unit)][0] for unit in units)
    always_on = sum(full["units"][("stdcell", unit)][0] for unit in units if unit in always_on_units)
    print("%-12s %7d %11s %11s %11s" % ("total", total_cells, milliwatts(full["stdcell"]),
                                        milliwatts(standby["stdcell"]), milliwatts(train["stdcell"])))
    physical = [(kind, unit) for kind, unit in full["units"] if kind == "physical"]
    if physical:
        print("%-12s %7d %11s %11s %11s  (fill, decap, antenna and ring filler cells, not counted)"
              % ("physical", sum(full["units"][key][0] for key in physical),
                 milliwatts(sum(full["units"][key][4] for key in physical)),
                 milliwatts(sum(standby["units"][key][4] for key in physical)),
                 milliwatts(sum(train["units"][key][4] for key in physical))))
    print()
    print("always-on cells (*): %d of %d, %.1f%%" % (always_on, total_cells, 100.0 * always_on / total_cells))
    for name, result in [("full load", full)] + standbys:
        groups = result["groups"]
        coverage = result["coverage"]
        if netlist:
            annotated = "%d of %d output pins and %d of %d clock network pins from the simulation" % (
                result["annotated"], result["outputs"], result["clock_annotated"], result["clock_outputs"])
        else:
            annotated = "%d of %d flops annotated" % (coverage["flops_annotated"], coverage["flops"])
        print("%-9s %.1f to %.1f ns: sequential %s, combinational %s, clock %s mW; %s"
              % (name, result["window"][0], result["window"][1], milliwatts(groups["Sequential"][3]),
                 milliwatts(groups["Combinational"][3]), milliwatts(groups["Clock"][3]), annotated))
    if netlist:
        print("The clock tree's buffers, the clock gates and the root mux are in these figures, with")
        print("the activity of a zero-delay simulation of the netlist and the loads of its parasitics.")
    else:
        print("The clock network is ideal: the clock gates, the root mux and the load of every clock")
        print("pin are in these figures, the buffers of the clock tree are not.")
    print_ratios(full, standbys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window-ui", type=int, help="CDR_WINDOW_UI for a build copy of the RTL")
    parser.add_argument("--netlist", help="gate-level netlist to simulate and measure in place of the RTL")
    parser.add_argument("--spef", help="parasitics of the netlist")
    parser.add_argument("--odb", help="database of the netlist, read for power in place of the Verilog")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power"), help="build folder")
    parser.add_argument("--period", default="33.333", choices=sorted(GRADES),
                        help="ref_clk period of a speed grade in ns")
    parser.add_argument("--standby-test", default="standby")
    parser.add_argument("--standby-window", help="FROM_NS:TO_NS in place of the one found from the pins")
    parser.add_argument("--full-load-window", help="FROM_NS:TO_NS in place of the one found from the pins")
    options = parser.parse_args()
    if bool(options.netlist) != bool(options.spef):
        parser.error("--netlist and --spef go together")
    if options.odb and not options.netlist:
        parser.error("--odb needs --netlist")
    if options.netlist and options.window_ui:
        parser.error("--window-ui applies to the RTL only")

    period = options.period
    grade = GRADES[period]
    log("mode %s, ref_clk period %s ns, %s" % (grade["mode"], period, "netlist" if options.netlist else "RTL"))
    build_root = os.path.abspath(options.work)
    problems = []
    try:
        if options.netlist:
            netlist = os.path.abspath(options.netlist)
            spef = os.path.abspath(options.spef)
            odb = os.path.abspath(options.odb) if options.odb else None
            digest([netlist, spef] + ([odb] if odb else []))
            title = "%s with %s" % (netlist, os.path.basename(spef))
            build = os.path.join(build_root, period + "ns", os.path.splitext(os.path.basename(netlist))[0])
        else:
            window_ui = options.window_ui or repository_window()
            title = "CDR_WINDOW_UI = %d" % window_ui
            build = os.path.join(build_root, period + "ns", "w%d" % window_ui)
        title += ", mode %s at a ref_clk period of %s ns" % (grade["mode"], period)
        os.makedirs(build, exist_ok=True)
        with open(os.path.join(ROOT, "design.json")) as handle:
            bench = [os.path.join(ROOT, name) for name in json.load(handle)["bench"]["files"]]

        models = bench_models(build_root)
        if options.netlist:
            gates = branch_gate_nets(netlist)
            binary = build_netlist_bench(build, netlist, bench, models)
        else:
            files, bench = design_sources(build, window_ui)
            binary = build_bench(build, files, bench, models)

        workload = simulate(binary, "workload", os.path.join(build, "events_workload.log"), period)
        strobes, locks, quiet = bench_events(workload, "workload")
        if options.full_load_window:
            full_window = parse_window(options.full_load_window)
        else:
            full_window = full_load_window(strobes, locks)

        events = simulate(binary, options.standby_test,
                          os.path.join(build, "events_%s.log" % options.standby_test), period)
        strobes, locks, quiet = bench_events(events, options.standby_test)
        if options.standby_window:
            standby_window_ns = parse_window(options.standby_window)
        else:
            standby_window_ns = standby_window(strobes, locks, quiet)

        if options.netlist:
            full = measure_netlist("full_load", build, binary, "workload", full_window, netlist, spef, odb, period)
            standby = measure_netlist("standby", build, binary, options.standby_test, standby_window_ns,
                                      netlist, spef, odb, period)
            edges = branch_gate_edges(gates, full, standby)
            log("%d branch gates pass edges at full load, %d in standby" % (len(gates), len(edges)))
        else:
            synth = synthesize(build, files)
            full = measure("full_load", build, binary, "workload", full_window, synth, period)
            standby = measure("standby", build, binary, options.standby_test, standby_window_ns, synth, period)
            edges = gated_clock_edges(os.path.join(build, "standby", "rtl.vcd"))
        if edges:
            problems.append("the standby window is not standby, gated clocks toggle (%s)"
                            % ", ".join("%s %d edges" % item for item in sorted(edges.items())))

        # standby with lane 0 on TRAIN only
        train_window = train_only_window(standby["dump"], standby_window_ns)
        log("lane 0 carries TRAIN only from %.1f to %.1f ns" % train_window)
        if options.netlist:
            train = measure_netlist("standby_train", build, binary, options.standby_test, train_window,
                                    netlist, spef, odb, period)
        else:
            train = measure("standby_train", build, binary, options.standby_test, train_window, synth, period)
    except (CheckError, OSError, ValueError) as error:
        for problem in problems:
            log("FAIL: %s" % problem)
        log("FAIL: %s" % error)
        return 1

    if full["stdcell"] <= 0.0:
        log("FAIL: full-load power is zero")
        return 1
    standbys = [("standby", standby), ("standby on TRAIN only", train)]
    print_summary(title, full, standbys, options.netlist, options.standby_test)
    ratios = [(name, result["stdcell"] / full["stdcell"]) for name, result in standbys]
    for name, ratio in ratios:
        if ratio > STANDBY_LIMIT:
            problems.append("%s is %.1f%% of full load, above %.0f%%" % (name, 100 * ratio, 100 * STANDBY_LIMIT))

    # targets of the grade
    print()
    if not options.netlist:
        print("The full-load and standby targets apply to a routed netlist and are not judged here.")
    elif "full_load_max" in grade:
        print("full load %s mW (target at most %s mW), standby %s mW and %s mW on TRAIN only (target at most %s mW)"
              % (milliwatts(full["stdcell"]), milliwatts(grade["full_load_max"]), milliwatts(standby["stdcell"]),
                 milliwatts(train["stdcell"]), milliwatts(grade["standby_max"])))
        if full["stdcell"] > grade["full_load_max"]:
            problems.append("full load is %s mW, above %s mW" % (milliwatts(full["stdcell"]),
                                                                  milliwatts(grade["full_load_max"])))
        for name, result in standbys:
            if result["stdcell"] > grade["standby_max"]:
                problems.append("%s is %s mW, above %s mW" % (name, milliwatts(result["stdcell"]),
                                                              milliwatts(grade["standby_max"])))
    else:
        print("full load %s mW, standby %s mW and %s mW on TRAIN only, reported only: the full-load and"
              % (milliwatts(full["stdcell"]), milliwatts(standby["stdcell"]), milliwatts(train["stdcell"])))
        print("standby targets belong to the 120 MHz grade (33.333 ns) and are not judged at %s ns." % period)
    for problem in problems:
        log("FAIL: %s" % problem)
    if problems:
        return 1
    log("PASS in %s at %s ns: standby is %.1f%% of full load, %.1f%% with lane 0 on TRAIN only"
        % (grade["mode"], period, 100 * ratios[0][1], 100 * ratios[1][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
