#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

LIMIT_CYCLES = 4
LANES = 4
SAMPLES_PER_LANE = 18
SLOTS = 6


class CheckError(Exception):
    pass


# liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty {path}")
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = None
        pin = None
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;]*);|\}", text):
            if match.group(1):
                group = match.group(1)
                name = match.group(2).strip().strip('"')
                stack.append(group)
                if group == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "kind": "logic"})
                elif group in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                    pin = cell["pins"].setdefault(name, {"direction": None, "clock": False})
                elif group in ("ff", "ff_bank", "latch", "latch_bank", "statetable") and cell is not None:
                    cell["kind"] = "register"
            elif match.group(3):
                key, value = match.group(3), match.group(4).strip().strip('"')
                if key == "direction" and pin is not None and stack[-1] in ("pin", "bus"):
                    pin["direction"] = value
                elif key == "clock" and pin is not None and stack[-1] in ("pin", "bus"):
                    pin["clock"] = value == "true"
                elif key == "clock_gating_integrated_cell" and cell is not None:
                    cell["kind"] = "clock_gate"
            else:
                if not stack:
                    raise CheckError(f"unbalanced braces in {path}")
                group = stack.pop()
                if group in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                    pin = None
                elif group == "cell":
                    cell = None
    return cells


# structural netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.take() != "module":
                continue
            modules += 1
            self.take()
            self.skip_statement()
            self.parse_items()
        if modules != 1:
            raise CheckError(f"netlist: expected one flat module, found {modules}")

    def parse_items(self):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("wire", "input", "output", "inout", "reg"):
                self.parse_declaration()
            elif token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(right, left))
            elif token in ("parameter", "localparam", "defparam", "supply0", "supply1", "tri"):
                self.skip_statement()
            else:
                self.parse_instance(token)

    def parse_declaration(self):
        width = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            self.widths[name_of(self.take())] = width
            if self.take() == ";":
                return

    def parse_instance(self, cell):
        name = name_of(self.take())
        if name == "#":
            raise CheckError(f"netlist: parameterized instance of {cell}")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = name_of(self.take())
            self.take("(")
            pins[pin] = self.parse_expression(implicit=True) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    # an expression becomes its bits, most significant first, with None for a constant,
    # and a plain name on an instance pin may be an implicit one-bit net
    def parse_expression(self, implicit=False):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression(implicit))
                if self.take() == "}":
                    return bits
        if "'" in token:
            size = int(token.split("'")[0] or 32)
            return [None] * size
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name not in self.widths and implicit:
            self.widths[name] = None
        if name not in self.widths:
            raise CheckError(f"netlist: undeclared net {name}")
        if self.widths[name] is None:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# stage graph
def build_graph(netlist, cells):
    edges = collections.defaultdict(list)
    drivers = {}
    samples = None
    unknown = collections.Counter()

    for source, target in netlist.assigns:
        if source is not None and target is not None:
            edges[source].append((target, 0, None))

    for cell, name, pins in netlist.instances:
        if name == "u_afe":
            samples = pins.get("sample")
        if cell not in cells:
            unknown[cell] += 1
            continue
        library = cells[cell]
        if library["kind"] == "clock_gate":
            continue
        weight = 1 if library["kind"] == "register" else 0
        inputs = []
        outputs = []
        for pin, bits in pins.items():
            if pin not in library["pins"]:
                raise CheckError(f"netlist: {cell} has no pin {pin}")
            entry = library["pins"][pin]
            if entry["direction"] == "input" and not entry["clock"]:
                inputs.extend(bit for bit in bits if bit is not None)
            elif entry["direction"] == "output":
                outputs.extend(bit for bit in bits if bit is not None)
        for bit in outputs:
            drivers[bit] = (name, weight)
            for source in inputs:
                edges[source].append((bit, weight, name))

    if samples is None:
        raise CheckError("netlist: no u_afe instance with a sample pin")
    if len(samples) != LANES * SAMPLES_PER_LANE:
        raise CheckError(f"netlist: u_afe/sample has {len(samples)} bits")
    samples = list(reversed(samples))
    pins = {bit: f"u_afe/sample[{index}]" for index, bit in enumerate(samples) if bit is not None}
    return edges, drivers, samples, pins, unknown


def stages_from(edges, sources, limit=12):
    distance = {source: 0 for source in sources if source is not None}
    parent = {source: None for source in distance}
    queue = collections.deque(distance)
    while queue:
        net = queue.popleft()
        for target, weight, _ in edges.get(net, ()):
            step = distance[net] + weight
            if step > limit or step >= distance.get(target, limit + 1):
                continue
            distance[target] = step
            parent[target] = net
            if weight:
                queue.append(target)
            else:
                queue.appendleft(target)
    return distance, parent


def register_path(parent, drivers, pins, net):
    names = []
    while net is not None:
        if drivers.get(net, (None, 0))[1]:
            names.append(net)
        elif parent[net] is None:
            names.append(pins[net])
        net = parent[net]
    return list(reversed(names))


def measure(netlist_path, liberty_paths, pick_pattern):
    cells = read_liberty(liberty_paths)
    netlist = Netlist(netlist_path)
    edges, drivers, samples, pins, unknown = build_graph(netlist, cells)
    for cell, count in sorted(unknown.items()):
        print(f"cell without Liberty, taken as a boundary: {cell} ({count})")

    pattern = re.compile(pick_pattern)
    picks = collections.defaultdict(dict)
    for net, (name, weight) in drivers.items():
        match = pattern.fullmatch(net)
        if match and weight:
            picks[int(match.group(1))][int(match.group(2))] = net

    figures = {}
    for lane in range(LANES):
        if sorted(picks[lane]) != list(range(SLOTS)):
            raise CheckError(f"lane {lane}: pick registers found for slots {sorted(picks[lane])}")
        lane_samples = samples[lane * SAMPLES_PER_LANE:(lane + 1) * SAMPLES_PER_LANE]
        vote_worst = None
        data_worst = None
        for slot in range(SLOTS):
            pick = picks[lane][slot]
            own = range(3 * slot, 3 * slot + 3)

            # a sample that the slot never picks reaches it only through the phase decision
            vote_sources = [bit for index, bit in enumerate(lane_samples) if index not in own]
            distance, parent = stages_from(edges, vote_sources)
            if pick not in distance:
                raise CheckError(f"lane {lane} slot {slot}: no path from the samples through the vote to {pick}")
            vote = distance[pick] - 1
            if vote_worst is None or vote > vote_worst[0]:
                vote_worst = (vote, register_path(parent, drivers, pins, pick))

            distance, _ = stages_from(edges, [lane_samples[index] for index in own])
            if pick not in distance:
                raise CheckError(f"lane {lane} slot {slot}: no path from its own samples to {pick}")
            data = distance[pick] - 1
            data_worst = data if data_worst is None else max(data_worst, data)

        figures[lane] = (vote_worst[0], data_worst, vote_worst[1])
    return figures


# cdr alone behind the macro's pins, for a trial of an RTL change
def wrapper_source():
    lines = [
        "module rumba_rx (",
        "  input  logic ref_clk,",
        "  input  logic rst_n,",
        f"  output logic [{LANES * 7 - 1}:0] bits,",
        f"  output logic [{LANES * 3 - 1}:0] bit_count,",
        f"  output logic [{LANES - 1}:0] cdr_lock,",
        f"  output logic [{LANES * 2 - 1}:0] phase",
        ");",
        "  logic clk;",
        "  logic [71:0] sample;",
        "",
        "  rx_afe u_afe (.ref_clk(ref_clk), .clk_out(clk), .sample(sample), .lane_en(4'hF), .trim(12'h000),",
        "                .lane_p(4'h0), .lane_n(4'h0));",
    ]
    for lane in range(LANES):
        lines += [
            "",
            f"  cdr #(.WINDOW_UI(rumba_pkg::CDR_WINDOW_UI)) u_cdr{lane} (.clk(clk), .rst_n(rst_n),",
            f"    .sample(sample[{18 * lane + 17}:{18 * lane}]), .bits(bits[{7 * lane + 6}:{7 * lane}]),",
            f"    .bit_count(bit_count[{3 * lane + 2}:{3 * lane}]), .cdr_lock(cdr_lock[{lane}]),",
            f"    .phase(phase[{2 * lane + 1}:{2 * lane}]));",
        ]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def synthesize_cdr(root, cdr_path, liberty, build):
    os.makedirs(build, exist_ok=True)
    wrapper = os.path.join(build, "cdr_top.sv")
    netlist = os.path.join(build, "cdr_top.v")
    with open(wrapper, "w") as handle:
        handle.write(wrapper_source())
    script = "; ".join([
        f"read_slang {root}/rtl/rumba_pkg.sv {cdr_path} {root}/rtl/rx_afe.sv {wrapper} --top rumba_rx",
        "hierarchy -top rumba_rx",
        "synth -flatten -top rumba_rx",
        "rename -wire",
        f"dfflibmap -liberty {liberty}",
        "opt",
        f"abc -liberty {liberty}",
        "setundef -zero",
        "splitnets",
        "opt_clean -purge",
        f"write_verilog -noattr -nohex -nodec {netlist}",
    ])
    log = os.path.join(build, "yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-m", "slang", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment, timeout=900)
    if result.returncode != 0:
        raise CheckError(f"yosys failed on {cdr_path}, see {log}")
    return netlist


def main():
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib")
    stdcell = os.path.join(platform, "sg13g2_stdcell_slow_1p08V_125C.lib")
    io_lib = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib",
                          "sg13g2_io_slow_1p08V_3p0V_125C.lib")

    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(root, "build", "flow", "results", "ihp-sg13g2",
                                                          "rumba_rx", "base", "1_2_yosys.v"))
    parser.add_argument("--cdr", help="synthesize this cdr source behind the macro pins and measure it instead")
    parser.add_argument("--build", default=os.path.join(root, "build", "phase_loop"))
    parser.add_argument("--pick", default=r"u_cdr(\d+)\.picked_q\[(\d+)\]")
    args = parser.parse_args()

    try:
        netlist = args.netlist
        if args.cdr:
            netlist = synthesize_cdr(root, os.path.abspath(args.cdr), stdcell, args.build)
        figures = measure(netlist, [stdcell, io_lib], args.pick)
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"PHASE LOOP FAIL: {error}")
        return 1

    print(f"netlist {netlist}")
    print("lane  vote path  data path  registers on the vote path")
    failed = False
    for lane, (vote, data, path) in sorted(figures.items()):
        print(f"{lane:>4}  {vote:>9}  {data:>9}  {' -> '.join(path)}")
        failed |= vote > LIMIT_CYCLES
    worst = max(vote for vote, _, _ in figures.values())
    if failed:
        print(f"PHASE LOOP FAIL: {worst} cycles, limit {LIMIT_CYCLES}")
        return 1
    print(f"PHASE LOOP PASS: {worst} cycles, limit {LIMIT_CYCLES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
