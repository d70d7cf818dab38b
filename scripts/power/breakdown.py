#!/usr/bin/env python3
"""Standard-cell power of a routed netlist by class, clock domain and unit, at full load and in
standby, with the corner, constraints, parasitics and activity of the power check."""

import argparse
import contextlib
import io
import json
import math
import os
import re
import subprocess
import sys
import time

from standby_check import GRADES

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

STATES = [("full_load", "full load", "workload"), ("standby", "standby", "standby")]
TOLERANCE = 1e-3
SESSION_TIMEOUT_S = 3600

ROOT_MUX = "u_clk_rst.u_root_mux.u_mux"
BRANCH_GATES = ["lane1", "lane2", "lane3", "pix", "wr", "col0", "col1", "col2", "col3", "port"]
BRANCH_DOMAINS = ["clk_lane1", "clk_lane2", "clk_lane3", "clk_pix", "clk_wr",
                  "clk_colw0", "clk_colw1", "clk_colw2", "clk_colw3", "clk_port"]
DOMAINS = ["clk_core", "clk_ref"] + BRANCH_DOMAINS + ["several", "none"]
SRAM_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DATA_BUFFER = re.compile(r"^sg13g2_(buf_\d+|dly\w+)$")

CLASSES = [
    ("root_mux", "root mux"),
    ("root_driver", "root driver"),
    ("trunk", "trunk buffers"),
    ("branch_gate", "branch gates"),
    ("register_gate", "register gates"),
    ("leaf", "leaf buffers"),
    ("clock_wire", "clock wires"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("hold_repair", "hold and repair buffers"),
    ("logic", "combinational logic"),
]
CLOCK_BUFFER_CLASSES = ("root_driver", "trunk", "leaf")
CLOCK_CELL_CLASSES = CLOCK_BUFFER_CLASSES + ("root_mux", "branch_gate", "register_gate")


class BreakdownError(Exception):
    pass


def log(message):
    print("breakdown: " + message, flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError("%s: %r is not a number" % (where, text))
    if math.isnan(value) or math.isinf(value):
        raise BreakdownError("%s: %r is not a finite number" % (where, text))
    return value


# power check inputs

def read_activity(path):
    if not os.path.exists(path):
        raise BreakdownError("missing activity table %s" % path)
    count = 0
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            where = "%s line %d" % (path, index)
            fields = line.split()
            if len(fields) != 4 or not line.endswith("\n") or not re.fullmatch(r"\d+", fields[3]):
                raise BreakdownError("%s is not understood: %r" % (where, line.rstrip("\n")))
            density = number(fields[1], where)
            duty = number(fields[2], where)
            if density < 0.0 or not 0.0 <= duty <= 1.0:
                raise BreakdownError("%s is out of range: %r" % (where, line.rstrip("\n")))
            count += 1
    if count == 0:
        raise BreakdownError("activity table %s is empty" % path)
    return count


ACTIVITY_LINE = re.compile(r"^Activity from simulation on (\d+) of (\d+) (output pins|clock network output pins)$")
UNIT_HEADER = re.compile(r"^kind\s+unit\s+cells\s+internal\s+switching\s+leakage\s+total\s*$")
UNIT_ROW = re.compile(r"^(stdcell|physical|macro|pad)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


def read_power_report(path):
    if not os.path.exists(path):
        raise BreakdownError("missing power report %s" % path)
    counts = {}
    units = {}
    section = None
    finished = False
    for index, line in enumerate(open(path).read().splitlines(), 1):
        where = "%s line %d" % (path, index)
        found = ACTIVITY_LINE.match(line)
        if found:
            counts[found.group(3)] = (int(found.group(1)), int(found.group(2)))
            continue
        if line.startswith("Unit power"):
            section = "header"
            continue
        if section == "header":
            if not UNIT_HEADER.match(line):
                raise BreakdownError("%s is not understood: %r" % (where, line))
            section = "rows"
            continue
        if section == "rows":
            if line.startswith("End of unit power"):
                finished = True
                break
            row = UNIT_ROW.match(line)
            if not row:
                raise BreakdownError("%s is not understood: %r" % (where, line))
            key = (row.group(1), row.group(2))
            units[key] = [int(row.group(3))] + [number(value, where) for value in row.groups()[3:]]
    for name in ("output pins", "clock network output pins"):
        if name not in counts:
            raise BreakdownError("%s has no count of annotated %s" % (path, name))
    if not finished or not units:
        raise BreakdownError("%s has no complete unit power table" % path)
    if not any(kind == "stdcell" for kind, unit in units):
        raise BreakdownError("%s has no standard-cell rows" % path)
    return dict(counts=counts, units=units)


# openroad sessions

def start_session(state, options, out):
    dump = os.path.join(out, state + ".tsv")
    session_log = os.path.join(out, state + ".log")
    if os.path.exists(dump):
        os.remove(dump)
    env = dict(os.environ,
               BREAKDOWN_VIEWS=os.path.join(ROOT, "views"),
               BREAKDOWN_ODB=options.odb,
               BREAKDOWN_SPEF=options.spef,
               BREAKDOWN_SDC=options.sdc,
               BREAKDOWN_ACTIVITY=os.path.join(options.folder, state, "nets.txt"),
               BREAKDOWN_DUMP=dump)
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", os.path.join(HERE, "breakdown.tcl")]
    handle = open(session_log, "w")
    handle.write(" ".join(command) + "\n")
    handle.flush()
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, env=env)
    except FileNotFoundError as error:
        handle.close()
        raise BreakdownError(str(error))
    return dict(process=process, handle=handle, log=session_log, dump=dump, start=time.time())


def finish_session(session):
    try:
        code = session["process"].wait(timeout=max(1, SESSION_TIMEOUT_S - (time.time() - session["start"])))
    except subprocess.TimeoutExpired:
        session["process"].kill()
        session["process"].wait()
        raise BreakdownError("openroad gave no result after %d s, see %s" % (SESSION_TIMEOUT_S, session["log"]))
    finally:
        session["handle"].close()
    session["seconds"] = time.time() - session["start"]
    if code != 0:
        raise BreakdownError("openroad failed (exit %d), see %s" % (code, session["log"]))
    text = open(session["log"]).read()
    for line in text.split("\n"):
        if line.startswith("Error") or line.startswith("[ERROR"):
            raise BreakdownError("openroad reported %r, see %s" % (line, session["log"]))


def read_dump(path):
    if not os.path.exists(path):
        raise BreakdownError("openroad wrote no %s" % path)
    design = dict(instances={}, outputs={}, nets={}, clock_only={}, annotation=None, die=None)
    instances = design["instances"]
    nets = design["nets"]
    net = None
    ended = False
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            where = "%s line %d" % (path, index)
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            try:
                if ended:
                    raise ValueError
                if tag == "instance" and len(fields) == 11:
                    name, cell, kind, register, x, y = fields[1:7]
                    if kind not in ("stdcell", "physical", "macro", "pad") or register not in ("0", "1"):
                        raise ValueError
                    instances[name] = dict(
                        cell=cell, kind=kind, register=register == "1",
                        x=None if x == "-" else float(x), y=None if y == "-" else float(y),
                        power=[number(value, where) for value in fields[7:11]], outputs=[], inputs=[])
                elif tag == "output" and len(fields) == 6:
                    pin, net_name, clock, density, duty = fields[1:6]
                    if clock not in ("0", "1"):
                        raise ValueError
                    design["outputs"][pin] = dict(net=None if net_name == "-" else net_name, clock=clock == "1",
                                                  density=number(density, where), duty=number(duty, where))
                elif tag == "net" and len(fields) == 5:
                    net = dict(pin_cap=number(fields[2], where), wire_cap=number(fields[3], where),
                               cap=number(fields[4], where), driver=None, loads=[])
                    nets[fields[1]] = net
                    net["name"] = fields[1]
                elif tag == "pin" and len(fields) == 5 and net is not None:
                    pin, direction, capacitance, clock_pin = fields[1:5]
                    if clock_pin not in ("0", "1") or direction not in ("input", "output", "bidirect", "tristate"):
                        raise ValueError
                    entry = dict(pin=pin, cap=number(capacitance, where), register_clock=clock_pin == "1")
                    if direction == "output":
                        if net["driver"] is not None:
                            raise BreakdownError("%s: net %s has two drivers" % (where, net["name"]))
                        net["driver"] = pin
                    else:
                        net["loads"].append(entry)
                elif tag == "clock_only" and len(fields) == 6:
                    design["clock_only"][fields[1]] = [number(value, where) for value in fields[2:6]]
                elif tag == "annotation" and len(fields) == 5:
                    design["annotation"] = [int(value) for value in fields[1:5]]
                elif tag == "die" and len(fields) == 5:
                    design["die"] = [number(value, where) for value in fields[1:5]]
                elif tag == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise BreakdownError("%s is not understood: %r" % (where, line.rstrip("\n")))
    if not ended or design["annotation"] is None or design["die"] is None:
        raise BreakdownError("%s is incomplete" % path)

    # pins back to their cells
    for pin in design["outputs"]:
        owner = instance_of(pin)
        if owner not in instances:
            raise BreakdownError("%s: output %s of no known cell" % (path, pin))
        instances[owner]["outputs"].append(pin)
    for net in nets.values():
        for load in net["loads"]:
            owner = instance_of(load["pin"])
            load["instance"] = owner
            if owner in instances:
                instances[owner]["inputs"].append((load["pin"], net["name"]))
    return design


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# design structure

def in_clock_network(design, name):
    outputs = design["instances"][name]["outputs"]
    return bool(outputs) and all(design["outputs"][pin]["clock"] for pin in outputs)


def output_nets(design, name):
    nets = []
    for pin in design["instances"][name]["outputs"]:
        net = design["outputs"][pin]["net"]
        if net is not None and net in design["nets"]:
            nets.append(design["nets"][net])
    return nets


def pin_net(design, pin):
    owner = design["instances"].get(instance_of(pin))
    if owner is None:
        raise BreakdownError("no cell holds pin %s" % pin)
    for load_pin, net in owner["inputs"]:
        if load_pin == pin:
            return design["nets"][net]
    output = design["outputs"].get(pin)
    if output and output["net"]:
        return design["nets"][output["net"]]
    raise BreakdownError("pin %s is on no net" % pin)


# the domains are traced exactly as in the power check, so that the tables match its own
def trace_domains(design):
    instances = design["instances"]
    domain_of = {}
    clock_pin_domain = {}
    roots = []
    for gate, domain in zip(BRANCH_GATES, BRANCH_DOMAINS):
        name = "u_clk_rst.u_gate_%s.u_icg" % gate
        if name not in instances:
            raise BreakdownError("the netlist holds no branch gate %s" % name)
        domain_of[name] = domain
        roots.append((pin_net(design, name + "/GCLK"), domain))
    roots.append((pin_net(design, "u_afe/clk_out"), "clk_core"))
    if "ref_clk" not in design["nets"]:
        raise BreakdownError("the netlist holds no net ref_clk")
    roots.append((design["nets"]["ref_clk"], "clk_ref"))

    for root, domain in roots:
        queue = [root]
        while queue:
            net = queue.pop(0)
            for load in net["loads"]:
                name = load["instance"]
                if name is None or name not in instances or name in domain_of:
                    continue
                if not instances[name]["cell"].startswith("sg13g2_"):
                    clock_pin_domain[load["pin"]] = domain
                    continue
                if load["register_clock"]:
                    if not any(design["outputs"][pin]["clock"] for pin in instances[name]["outputs"]):
                        domain_of[name] = domain
                        continue
                elif not in_clock_network(design, name):
                    clock_pin_domain[load["pin"]] = domain
                    continue
                domain_of[name] = domain
                queue += output_nets(design, name)
    return domain_of, clock_pin_domain


# target(load) gives the keys of a load that ends the search, or None to go on through its cell
def reach(design, start, target):
    found = {}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 50000))

    def visit(name):
        if name in found:
            return found[name]
        found[name] = set()
        keys = set()
        for net in output_nets(design, name):
            for load in net["loads"]:
                result = target(load)
                if result is None:
                    keys |= visit(load["instance"])
                else:
                    keys |= result
        found[name] = keys
        return keys

    for name in start:
        visit(name)
    return found


def cell_domains(design, domain_of, clock_pin_domain):
    instances = design["instances"]
    roles = {}
    for name, cell in instances.items():
        if cell["kind"] not in ("stdcell", "macro"):
            continue
        if name in domain_of:
            roles[name] = "clock" if in_clock_network(design, name) else "register"
        elif cell["kind"] == "macro":
            roles[name] = "macro"
        else:
            roles[name] = "logic"

    def target(load):
        name = load["instance"]
        role = roles.get(name)
        if role in ("register", "clock"):
            return {domain_of[name]}
        if role == "macro" and instances[name]["cell"] == SRAM_CELL:
            port = load["pin"].rsplit("/", 1)[1].split("_")[0]
            domain = clock_pin_domain.get("%s/%s_CLK" % (name, port))
            return {domain} if domain else set()
        if role == "logic":
            return None
        return set()

    logic = [name for name, role in roles.items() if role == "logic"]
    reached = reach(design, logic, target)
    domains = {}
    for name, role in roles.items():
        if role == "logic":
            keys = reached[name]
            domains[name] = next(iter(keys)) if len(keys) == 1 else ("several" if keys else "none")
        elif role in ("register", "clock"):
            domains[name] = domain_of[name]
    return domains


def root_drivers(design):
    drivers = []
    net = pin_net(design, ROOT_MUX + "/X")
    while True:
        loads = [load for load in net["loads"] if design["instances"].get(load["instance"], {}).get("kind") != "physical"]
        if len(loads) != 1:
            break
        name = loads[0]["instance"]
        cell = design["instances"].get(name)
        if cell is None or not BUFFER.match(cell["cell"]) or not in_clock_network(design, name):
            break
        drivers.append(name)
        nets = output_nets(design, name)
        if len(nets) != 1:
            break
        net = nets[0]
    if not drivers:
        raise BreakdownError("no buffer follows the root mux %s" % ROOT_MUX)
    return drivers


def sink_pin(design, load):
    cell = design["instances"].get(load["instance"])
    if cell is None or not load["register_clock"]:
        return False
    return (cell["kind"] == "stdcell" and cell["register"]) or cell["cell"] == SRAM_CELL


def classify(design):
    instances = design["instances"]
    if ROOT_MUX not in instances:
        raise BreakdownError("the netlist holds no root mux %s" % ROOT_MUX)
    drivers = root_drivers(design)
    gates = {"u_clk_rst.u_gate_%s.u_icg" % gate for gate in BRANCH_GATES}
    classes = {}
    others = []
    for name, cell in instances.items():
        if cell["kind"] != "stdcell":
            continue
        if name == ROOT_MUX:
            kind = "root_mux"
        elif name in drivers:
            kind = "root_driver"
        elif name in gates:
            kind = "branch_gate"
        elif in_clock_network(design, name):
            if CLOCK_GATE.match(cell["cell"]):
                kind = "register_gate"
            elif BUFFER.match(cell["cell"]):
                loads = [load for net in output_nets(design, name) for load in net["loads"]]
                kind = "leaf" if any(sink_pin(design, load) for load in loads) else "trunk"
            else:
                kind = "logic"
                others.append(name)
        elif cell["register"]:
            kind = "register"
        elif DATA_BUFFER.match(cell["cell"]) and any(net["loads"] for net in output_nets(design, name)):
            kind = "hold_repair"
        else:
            kind = "logic"
        classes[name] = kind
    return classes, drivers, others


def unit_of_name(name):
    if "/" in name:
        return name.split("/")[0]
    found = re.match(r"^(u_[^.]+)\.", name)
    return found.group(1) if found else None


def clock_units(design, classes):
    found = {}

    def below(name):
        if name in found:
            return found[name]
        found[name] = set()
        units = set()
        for net in output_nets(design, name):
            for load in net["loads"]:
                target = load["instance"]
                if sink_pin(design, load):
                    units.add(unit_of_name(target) or "unnamed")
                elif classes.get(target) in CLOCK_CELL_CLASSES:
                    units |= below(target)
        found[name] = units
        return units

    clock_cells = [name for name, kind in classes.items() if kind in CLOCK_CELL_CLASSES]
    for name in clock_cells:
        below(name)
    driver_of = {}
    for net in design["nets"].values():
        if net["driver"]:
            for load in net["loads"]:
                driver_of[load["instance"]] = instance_of(net["driver"])
    units = {}
    for name in clock_cells:
        keys = found[name]
        if not keys and driver_of.get(name) in found:
            # a dummy load of the tree builder drives nothing and goes with its neighbours
            keys = found[driver_of[name]]
        units[name] = next(iter(keys)) if len(keys) == 1 else "clock_tree"
    return units


# power

def new_row():
    return dict(count=0, internal=0.0, switching=0.0, leakage=0.0)


def add(row, internal=0.0, switching=0.0, leakage=0.0, count=0):
    row["count"] += count
    row["internal"] += internal
    row["switching"] += switching
    row["leakage"] += leakage


def total(row):
    return row["internal"] + row["switching"] + row["leakage"]


def breakdown(design):
    instances = design["instances"]
    outputs = design["outputs"]
    nets = design["nets"]
    domain_of, clock_pin_domain = trace_domains(design)
    domains = cell_domains(design, domain_of, clock_pin_domain)
    classes, drivers, others = classify(design)

    def domain(name):
        return domains.get(name, "none")

    # switching power by driver pin, in proportion to capacitance times density
    net_power = {}
    for name, cell in instances.items():
        if cell["kind"] != "stdcell":
            continue
        weights = []
        for pin in cell["outputs"]:
            net = outputs[pin]["net"]
            if net is not None and net in nets:
                weights.append((net, nets[net]["cap"] * outputs[pin]["density"]))
        weight_sum = sum(weight for net, weight in weights)
        for net, weight in weights:
            net_power[net] = cell["power"][1] * weight / weight_sum if weight_sum > 0 else 0.0

    rows = {kind: new_row() for kind, label in CLASSES}
    by_domain = {}
    physical = new_row()
    srams = new_row()

    def put(kind, where, internal=0.0, switching=0.0, leakage=0.0, count=0):
        add(rows[kind], internal, switching, leakage, count)
        add(by_domain.setdefault((kind, where), new_row()), internal, switching, leakage, count)

    clock_nets = []
    voltages = []
    residual = 0.0
    shares = dict(diodes=0.0, sram_pins=0.0, dummy_loads=0.0, dummy_count=0)
    for name, cell in instances.items():
        internal, switching, leakage, cell_total = cell["power"]
        if cell["kind"] == "physical":
            add(physical, internal, switching, leakage, 1)
            continue
        if cell["kind"] == "macro" and cell["cell"] == SRAM_CELL:
            add(srams, internal, switching, leakage, 1)
            continue
        if cell["kind"] != "stdcell":
            continue
        kind = classes[name]
        where = domain(name)
        if kind == "register":
            if name not in design["clock_only"]:
                raise BreakdownError("register %s has no power from the clock-only pass" % name)
            clock_internal = design["clock_only"][name][0]
            put("register_clock", where, internal=clock_internal, count=1)
            put("register_data", where, internal=internal - clock_internal, leakage=leakage, count=1)
            own = "register_data"
        else:
            put(kind, where, internal=internal, leakage=leakage, count=1)
            own = kind
            if kind in CLOCK_BUFFER_CLASSES and not output_nets(design, name):
                shares["dummy_loads"] += cell_total
                shares["dummy_count"] += 1

        for pin in cell["outputs"]:
            net_name = outputs[pin]["net"]
            if net_name is None or net_name not in nets:
                continue
            net = nets[net_name]
            power = net_power[net_name]
            if not outputs[pin]["clock"]:
                put(own, where, switching=power)
                continue

            # clock net
            clock_nets.append(net_name)
            if len(cell["outputs"]) == 1 and outputs[pin]["density"] > 0 and net["cap"] > 0:
                voltages.append((power / (0.5 * net["cap"] * outputs[pin]["density"]), net_name))
            if net["cap"] <= 0:
                put(own, where, switching=power)
                continue
            put("clock_wire", where, switching=power * net["wire_cap"] / net["cap"], count=1)

            # the net's pin capacitance is the larger of its rise and fall sums, so each
            # pin takes a part of it in proportion to its own larger value
            pin_sum = sum(load["cap"] for load in net["loads"])
            rest = net["cap"] - net["wire_cap"] - net["pin_cap"]
            residual = max(residual, abs(rest) / net["cap"])
            put(own, where, switching=power * rest / net["cap"])
            for load in net["loads"]:
                share = power * net["pin_cap"] / net["cap"] * load["cap"] / pin_sum if pin_sum > 0 else 0.0
                target = instances.get(load["instance"])
                if target is not None and target["kind"] == "physical":
                    put("clock_wire", where, switching=share)
                    shares["diodes"] += share
                elif target is not None and target["cell"] == SRAM_CELL and load["register_clock"]:
                    put("register_clock", clock_pin_domain.get(load["pin"], "none"), switching=share)
                    shares["sram_pins"] += share
                elif target is None or target["kind"] != "stdcell":
                    put(own, where, switching=share)
                elif classes[load["instance"]] == "register":
                    load_kind = "register_clock" if load["register_clock"] else "register_data"
                    put(load_kind, domain(load["instance"]), switching=share)
                else:
                    put(classes[load["instance"]], domain(load["instance"]), switching=share)

    return dict(rows=rows, by_domain=by_domain, physical=physical, srams=srams, classes=classes,
                domains=domains, domain_of=domain_of, clock_pin_domain=clock_pin_domain,
                drivers=drivers, others=others, clock_nets=clock_nets, voltages=voltages,
                residual=residual, net_power=net_power, shares=shares)


# every clock net must switch C V^2 f / 2 at one supply voltage, or a split by capacitance
# would not add up
def check_split(result):
    if not result["voltages"]:
        raise BreakdownError("no clock net toggles, so the split by capacitance cannot be checked")
    values = sorted(value for value, net in result["voltages"])
    middle = values[len(values) // 2]
    worst = max(result["voltages"], key=lambda item: abs(item[0] - middle))
    if abs(worst[0] - middle) > TOLERANCE * middle:
        raise BreakdownError("the switching power of clock net %s is not C V^2 f / 2 at %.4f V (%.4f V)"
                             % (worst[1], math.sqrt(middle), math.sqrt(worst[0])))
    if result["residual"] > TOLERANCE:
        raise BreakdownError("the pin and wire capacitance of a clock net miss its total by %.2f%%"
                             % (100 * result["residual"]))
    return math.sqrt(middle)


def check_against_report(design, result, report, name):
    instances = design["instances"]
    outputs, annotated, clock_outputs, clock_annotated = design["annotation"]
    if (annotated, outputs) != report["counts"]["output pins"] or annotated != outputs:
        raise BreakdownError("%s: activity on %d of %d output pins, the power check had %d of %d"
                             % ((name, annotated, outputs) + report["counts"]["output pins"]))
    if (clock_annotated, clock_outputs) != report["counts"]["clock network output pins"]:
        raise BreakdownError("%s: activity on %d of %d clock network output pins, the power check had %d of %d"
                             % ((name, clock_annotated, clock_outputs) + report["counts"]["clock network output pins"]))

    # unit table of the power check, by its own rule
    units = {}
    for cell_name, cell in instances.items():
        unit = unit_of_name(cell_name)
        if unit is None:
            unit = "unnamed"
            if cell["kind"] == "stdcell" and in_clock_network(design, cell_name):
                unit = "clock_tree"
        entry = units.setdefault((cell["kind"], unit), [0, 0.0])
        entry[0] += 1
        entry[1] += cell["power"][3]
    for key in sorted(set(units) | set(report["units"])):
        mine = units.get(key, [0, 0.0])
        theirs = report["units"].get(key, [0, 0.0, 0.0, 0.0, 0.0])
        if mine[0] != theirs[0] or abs(mine[1] - theirs[4]) > max(TOLERANCE * abs(theirs[4]), 1e-12):
            raise BreakdownError("%s: %s %s holds %d cells and %.6g W here, %d cells and %.6g W in the power check"
                                 % (name, key[0], key[1], mine[0], mine[1], theirs[0], theirs[4]))

    stdcell = sum(values[4] for (kind, unit), values in report["units"].items() if kind == "stdcell")
    classes = sum(total(row) for row in result["rows"].values())
    if abs(classes - stdcell) > TOLERANCE * stdcell:
        raise BreakdownError("%s: the classes add up to %.4f mW, the power check's standard cells to %.4f mW"
                             % (name, classes * 1e3, stdcell * 1e3))
    domains = sum(total(row) for row in result["by_domain"].values())
    if abs(domains - classes) > TOLERANCE * classes:
        raise BreakdownError("%s: the class and domain table adds up to %.4f mW, the classes to %.4f mW"
                             % (name, domains * 1e3, classes * 1e3))
    return stdcell, classes


# tables

def unit_table(design, result):
    instances = design["instances"]
    classes = result["classes"]
    tree_units = clock_units(design, classes)
    rows = {}
    unit_of = {}
    for name, cell in instances.items():
        if cell["kind"] != "stdcell":
            continue
        unit = unit_of_name(name)
        if unit is None:
            unit = tree_units.get(name, "unnamed")
        unit_of[name] = unit
        internal, switching, leakage, cell_total = cell["power"]
        add(rows.setdefault(unit, dict(new_row(), fed_count=0, fed_total=0.0)), internal, switching, leakage, 1)

    # unnamed logic that feeds one unit alone
    def target(load):
        name = load["instance"]
        cell = instances.get(name)
        if cell is None or cell["kind"] not in ("stdcell", "macro"):
            return set()
        if cell["kind"] == "macro":
            unit = unit_of_name(name)
            return {unit} if cell["cell"] == SRAM_CELL and unit else set()
        if classes[name] in ("logic", "hold_repair"):
            return None
        return {unit_of[name]}

    unnamed = [name for name, unit in unit_of.items()
               if unit == "unnamed" and classes[name] in ("logic", "hold_repair")]
    reached = reach(design, unnamed, target)
    for name in unnamed:
        keys = reached[name] - {"unnamed", "clock_tree"}
        if len(keys) == 1:
            row = rows.setdefault(next(iter(keys)), dict(new_row(), fed_count=0, fed_total=0.0))
            row["fed_count"] += 1
            row["fed_total"] += instances[name]["power"][3]
    return rows


def largest_instances(design, result, count=20):
    cells = [(cell["power"][3], name) for name, cell in design["instances"].items() if cell["kind"] == "stdcell"]
    rows = []
    for power, name in sorted(cells, reverse=True)[:count]:
        cell = design["instances"][name]
        kind = result["classes"][name]
        rows.append(dict(instance=name, cell=cell["cell"], kind=kind, domain=result["domains"].get(name, "none"),
                         x=cell["x"], y=cell["y"], internal=cell["power"][0], switching=cell["power"][1],
                         leakage=cell["power"][2], total=power))
    return rows


def largest_nets(design, result, count=20):
    rows = []
    for net_name, power in sorted(result["net_power"].items(), key=lambda item: -item[1])[:count]:
        net = design["nets"][net_name]
        driver = instance_of(net["driver"])
        density = design["outputs"][net["driver"]]["density"]
        loads = [load for load in net["loads"]
                 if design["instances"].get(load["instance"], {}).get("kind") != "physical"]
        rows.append(dict(net=net_name, switching=power, wire_ff=net["wire_cap"] * 1e15, pin_ff=net["pin_cap"] * 1e15,
                         density=density * 1e-9, driver=net["driver"], cell=design["instances"][driver]["cell"],
                         fanout=len(loads), kind=result["classes"][driver],
                         clock=design["outputs"][net["driver"]]["clock"]))
    return rows


def clock_structure(design, result):
    instances = design["instances"]
    classes = result["classes"]
    domain_of = result["domain_of"]

    # first path from each root
    parent = {}
    starts = [(pin_net(design, "u_afe/clk_out"), "u_afe"), (design["nets"]["ref_clk"], None)]
    sinks = []
    for root, owner in starts:
        queue = [(root, owner)]
        while queue:
            net, owner = queue.pop(0)
            for load in net["loads"]:
                name = load["instance"]
                cell = instances.get(name)
                if cell is None or cell["kind"] == "physical":
                    continue
                if sink_pin(design, load):
                    sinks.append((load["pin"], owner))
                    continue
                if name in parent or not cell["cell"].startswith("sg13g2_") or cell["register"]:
                    continue
                if not in_clock_network(design, name):
                    continue
                parent[name] = owner
                queue += [(next_net, name) for next_net in output_nets(design, name)]

    def path(owner):
        chain = []
        while owner is not None and owner != "u_afe":
            chain.append(owner)
            owner = parent.get(owner)
        return list(reversed(chain))

    rows = {domain: dict(domain=domain, registers=0, levels_min=None, levels_max=None, deepest=None,
                         deepest_path=[], sram_pins=0, sram_levels=None, buffers=0, single_load=0, dummy_loads=0,
                         gates=0, wire_pf=0.0)
            for domain in DOMAINS[:-2]}
    for pin, owner in sinks:
        name = instance_of(pin)
        if instances[name]["kind"] == "macro":
            domain = result["clock_pin_domain"].get(pin)
        else:
            domain = domain_of.get(name)
        if domain not in rows:
            continue
        chain = path(owner)
        levels = sum(1 for cell in chain if classes.get(cell) in CLOCK_BUFFER_CLASSES)
        row = rows[domain]
        if instances[name]["kind"] == "macro":
            row["sram_pins"] += 1
            row["sram_levels"] = max(levels, row["sram_levels"] or 0)
            continue
        row["registers"] += 1
        row["levels_min"] = levels if row["levels_min"] is None else min(row["levels_min"], levels)
        if row["levels_max"] is None or levels > row["levels_max"] or (levels == row["levels_max"] and pin < row["deepest"]):
            row["levels_max"] = levels
            row["deepest"] = pin
            row["deepest_path"] = ["u_afe/clk_out" if chain and chain[0] == ROOT_MUX else "ref_clk"] + \
                ["%s (%s)" % (cell, instances[cell]["cell"].replace("sg13g2_", "")) for cell in chain] + [pin]

    for name, kind in classes.items():
        domain = domain_of.get(name)
        if domain not in rows:
            continue
        if kind in CLOCK_BUFFER_CLASSES:
            rows[domain]["buffers"] += 1
            nets = output_nets(design, name)
            loads = [load for net in nets for load in net["loads"]
                     if instances.get(load["instance"], {}).get("kind") != "physical"]
            if not nets:
                rows[domain]["dummy_loads"] += 1
            elif len(loads) == 1:
                rows[domain]["single_load"] += 1
        elif kind in ("branch_gate", "register_gate"):
            rows[domain]["gates"] += 1
    for net in design["nets"].values():
        if net["driver"] is None or not design["outputs"].get(net["driver"], {}).get("clock"):
            continue
        owner = instance_of(net["driver"])
        domain = "clk_core" if owner == "u_afe" else domain_of.get(owner)
        if domain in rows:
            rows[domain]["wire_pf"] += net["wire_cap"] * 1e12
    return [rows[domain] for domain in DOMAINS[:-2]]


# report

def mw(value):
    return "%.3f" % (value * 1e3)


def print_state(label, test, result, units, instances, nets, figures):
    rows = result["rows"]
    stdcell = figures["classes"]
    print()
    print("%s (test=%s), mW" % (label, test))
    print()
    print("%-26s %7s %9s %9s %9s %9s %6s" % ("class", "count", "internal", "switching", "leakage", "total", "share"))
    for kind, name in CLASSES:
        row = rows[kind]
        print("%-26s %7d %9s %9s %9s %9s %5.1f%%" % (name, row["count"], mw(row["internal"]), mw(row["switching"]),
                                                   mw(row["leakage"]), mw(total(row)), 100 * total(row) / stdcell))
    print("%-26s %7d %9s %9s %9s %9s %5.1f%%" % (
        "standard cells", figures["cells"], mw(sum(row["internal"] for row in rows.values())),
        mw(sum(row["switching"] for row in rows.values())), mw(sum(row["leakage"] for row in rows.values())),
        mw(stdcell), 100.0))
    for name, row in (("physical cells", result["physical"]), ("SRAMs, not in the total", result["srams"])):
        print("%-26s %7d %9s %9s %9s %9s" % (name, row["count"], mw(row["internal"]), mw(row["switching"]),
                                             mw(row["leakage"]), mw(total(row))))
    shares = result["shares"]
    print()
    print("power check %s mW, classes %s mW (%+.4f%%)"
          % (mw(figures["check"]), mw(stdcell), 100 * (stdcell - figures["check"]) / figures["check"]))
    print("clock nets: %d, split at %.4f V; SRAM clock pins %s mW (in register clock pins), antenna diodes %s mW "
          "(in clock wires)" % (len(result["clock_nets"]), figures["volts"], mw(shares["sram_pins"]),
                                mw(shares["diodes"])))
    print("dummy loads of the tree builder: %d cells, %s mW (in trunk buffers)"
          % (shares["dummy_count"], mw(shares["dummy_loads"])))

    print()
    print("class by clock domain, mW")
    print()
    short = [domain.replace("clk_", "") for domain in DOMAINS]
    print("%-24s" % "class" + "".join("%8s" % name for name in short))
    for kind, name in CLASSES:
        values = [total(result["by_domain"].get((kind, domain), new_row())) for domain in DOMAINS]
        print("%-24s" % name + "".join("%8s" % mw(value) for value in values))
    values = [sum(total(result["by_domain"].get((kind, domain), new_row())) for kind, name in CLASSES)
              for domain in DOMAINS]
    print("%-24s" % "standard cells" + "".join("%8s" % mw(value) for value in values))

    print()
    print("by unit, mW (feeding: unnamed logic and buffers that feed this unit alone, counted in unnamed)")
    print()
    print("%-12s %6s %9s %9s %9s %9s %8s %8s" % ("unit", "cells", "internal", "switching", "leakage", "total",
                                                 "feeding", "mW"))
    order = sorted(units, key=lambda unit: (unit in ("clock_tree", "unnamed"), unit == "unnamed", unit))
    for unit in order:
        row = units[unit]
        fed = ("%8d %8s" % (row["fed_count"], mw(row["fed_total"]))) if row["fed_count"] else ""
        print("%-12s %6d %9s %9s %9s %9s %s" % (unit, row["count"], mw(row["internal"]), mw(row["switching"]),
                                                mw(row["leakage"]), mw(total(row)), fed))

    print()
    print("largest cells, mW")
    print()
    print("%-48s %-14s %-13s %-10s %7s %7s %7s" % ("instance", "cell", "class", "domain", "x um", "y um", "total"))
    for row in instances:
        print("%-48s %-14s %-13s %-10s %7.1f %7.1f %7s" % (row["instance"], row["cell"].replace("sg13g2_", ""),
                                                           row["kind"], row["domain"], row["x"], row["y"],
                                                           mw(row["total"])))

    print()
    print("largest nets by switching power")
    print()
    print("%-48s %7s %8s %7s %7s %6s %-13s %s" % ("net", "mW", "wire fF", "pin fF", "per ns", "fanout", "class",
                                                  "driver"))
    for row in nets:
        print("%-48s %7s %8.1f %7.1f %7.4f %6d %-13s %s (%s)" % (
            row["net"], mw(row["switching"]), row["wire_ff"], row["pin_ff"], row["density"], row["fanout"],
            row["kind"], row["driver"], row["cell"].replace("sg13g2_", "")))


def print_structure(structure, drivers, design):
    print()
    print("clock network")
    print()
    left, bottom, right, top = design["die"]
    for name in drivers:
        cell = design["instances"][name]
        print("root driver %s (%s) at %.1f, %.1f um, %.0f um from the die centre"
              % (name, cell["cell"], cell["x"], cell["y"],
                 math.hypot(cell["x"] - (left + right) / 2, cell["y"] - (bottom + top) / 2)))
    print("levels count the buffers and inverters from the root to a clock pin, not the root mux or gates")
    print()
    print("%-10s %9s %13s %12s" % ("", "", "levels", "SRAM"))
    print("%-10s %9s %6s %6s %5s %6s %8s %8s %7s %6s %8s" % (
        "domain", "registers", "min", "max", "pins", "levels", "buffers", "one load", "dummies", "gates", "wire pF"))
    for row in structure:
        levels = ("%d" % row["levels_min"], "%d" % row["levels_max"]) if row["registers"] else ("-", "-")
        sram = "%d" % row["sram_levels"] if row["sram_pins"] else "-"
        print("%-10s %9d %6s %6s %5d %6s %8d %8d %7d %6d %8.2f" % (
            row["domain"], row["registers"], levels[0], levels[1], row["sram_pins"], sram, row["buffers"],
            row["single_load"], row["dummy_loads"], row["gates"], row["wire_pf"]))
    for row in structure:
        if row["deepest"]:
            print()
            print("deepest register of %s, %d buffer levels:" % (row["domain"], row["levels_max"]))
            for step in row["deepest_path"]:
                print("    " + step)


def milliwatt_rows(rows, keys):
    return [dict(row, **{key: round(row[key] * 1e3, 9) for key in keys}) for row in rows]


def json_state(result, units, instances, nets, figures):
    rows = result["rows"]
    power_keys = ["internal", "switching", "leakage", "total"]

    def row_of(row, **keys):
        return dict(keys, count=row["count"], internal=row["internal"], switching=row["switching"],
                    leakage=row["leakage"], total=total(row))

    return dict(
        totals=dict(check=round(figures["check"] * 1e3, 9), classes=round(figures["classes"] * 1e3, 9),
                    cells=figures["cells"], volts=round(figures["volts"], 6), clock_nets=len(result["clock_nets"])),
        classes=milliwatt_rows([row_of(rows[kind], kind=kind) for kind, name in CLASSES], power_keys),
        outside=milliwatt_rows([row_of(result["physical"], kind="physical"), row_of(result["srams"], kind="sram")],
                               power_keys),
        class_domains=milliwatt_rows([row_of(row, kind=kind, domain=domain)
                                      for (kind, domain), row in sorted(result["by_domain"].items())], power_keys),
        units=milliwatt_rows([row_of(row, unit=unit, feeding_count=row["fed_count"], feeding=row["fed_total"])
                              for unit, row in sorted(units.items())], power_keys + ["feeding"]),
        instances=milliwatt_rows(instances, power_keys),
        nets=milliwatt_rows(nets, ["switching"]),
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="work folder of the power check")
    parser.add_argument("--netlist", required=True, help="routed netlist that the power check measured")
    parser.add_argument("--odb", required=True, help="database of the netlist")
    parser.add_argument("--spef", required=True, help="parasitics of the netlist")
    parser.add_argument("--period", default="33.333", choices=sorted(GRADES),
                        help="ref_clk period of the power check's speed grade in ns")
    parser.add_argument("--sdc", help="constraints, by default those of the speed grade's mode")
    parser.add_argument("--out", help="output folder, by default breakdown in the netlist's work folder")
    options = parser.parse_args()

    started = time.time()
    mode = GRADES[options.period]["mode"]
    log("mode %s, ref_clk period %s ns" % (mode, options.period))
    options.sdc = options.sdc or os.path.join(ROOT, "constraints", mode + ".sdc")
    stem = os.path.splitext(os.path.basename(options.netlist))[0]
    options.folder = os.path.join(os.path.abspath(options.work), options.period + "ns", stem)
    out = os.path.abspath(options.out or os.path.join(options.folder, "breakdown"))
    options.odb = os.path.abspath(options.odb)
    options.spef = os.path.abspath(options.spef)
    options.sdc = os.path.abspath(options.sdc)
    sessions = []
    text = io.StringIO()
    try:
        for path in (options.netlist, options.odb, options.spef, options.sdc):
            if not os.path.exists(path):
                raise BreakdownError("missing file %s" % path)
        reports = {}
        for state, label, test in STATES:
            read_activity(os.path.join(options.folder, state, "nets.txt"))
            reports[state] = read_power_report(os.path.join(options.folder, state, "power.rpt"))
        os.makedirs(out, exist_ok=True)

        # one session a state, side by side
        for state, label, test in STATES:
            sessions.append(start_session(state, options, out))
        for session in sessions:
            finish_session(session)

        document = dict(mode=mode, period_ns=float(options.period), netlist=os.path.abspath(options.netlist),
                        odb=options.odb, spef=options.spef, sdc=options.sdc, work=options.folder, power="mW",
                        states={})
        with contextlib.redirect_stdout(text):
            print("mode %s, ref_clk period %s ns" % (mode, options.period))
            print("%s with %s, typical corner (1.20 V, 25 C)" % (os.path.abspath(options.netlist),
                                                                os.path.basename(options.spef)))
            for (state, label, test), session in zip(STATES, sessions):
                design = read_dump(session["dump"])
                result = breakdown(design)
                volts = check_split(result)
                check, classes = check_against_report(design, result, reports[state], label)
                units = unit_table(design, result)
                instances = largest_instances(design, result)
                nets = largest_nets(design, result)
                figures = dict(check=check, classes=classes, volts=volts,
                               cells=sum(1 for cell in design["instances"].values() if cell["kind"] == "stdcell"))
                print_state(label, test, result, units, instances, nets, figures)
                if result["others"]:
                    print("clock network cells of no clock class, counted as logic: %s" % " ".join(result["others"]))
                document["states"][state] = json_state(result, units, instances, nets, figures)
            structure = clock_structure(design, result)
            print_structure(structure, result["drivers"], design)
            document["structure"] = structure
            print()
            print("openroad %s; %.0f s in all" % (", ".join("%s %.0f s" % (state, session["seconds"])
                                                           for (state, label, test), session in zip(STATES, sessions)),
                                                 time.time() - started))
    except (BreakdownError, OSError) as error:
        for session in sessions:
            if session["process"].poll() is None:
                session["process"].kill()
                session["process"].wait()
        log("FAIL: %s" % error)
        return 1

    sys.stdout.write(text.getvalue())
    with open(os.path.join(out, "breakdown.txt"), "w") as handle:
        handle.write(text.getvalue())
    with open(os.path.join(out, "breakdown.json"), "w") as handle:
        json.dump(document, handle, indent=1)
    log("PASS: full load %.3f mW, standby %.3f mW, as in the power check; tables in %s"
        % (document["states"]["full_load"]["totals"]["classes"], document["states"]["standby"]["totals"]["classes"],
           out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
