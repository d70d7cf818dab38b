#!/usr/bin/env python3
"""Rewrites an RTL simulation VCD onto the pins of the synthesized netlist.

OpenSTA's read_vcd annotates leaf-cell pins only. Each RTL signal in the dump
is looked up by name in the hierarchical netlist, and its value changes are
written out again on the output pin that drives that net.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

INDEX = re.compile(r"\[(-?\d+)\]")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.modules = json.load(handle)["modules"]
        self.drivers = {}
        self.instances = {(): (top, None, None)}
        self.flops = set()
        self._walk((), top)

    def _module_drivers(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for port, info in module.get("ports", {}).items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    if isinstance(bit, int):
                        drivers[bit] = ("input", port, index)
        for cell, info in module["cells"].items():
            directions = info.get("port_directions", {})
            for port, bits in info["connections"].items():
                if directions.get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = ("cell", cell, port, index, len(bits))
        self.drivers[name] = drivers
        return drivers

    def _walk(self, path, name):
        module = self.modules[name]
        self._module_drivers(name)
        for cell, info in module["cells"].items():
            kind = info["type"]
            child = path + (cell,)
            if kind in self.modules and not self.is_leaf(kind):
                self.instances[child] = (kind, path, cell)
                self._walk(child, kind)
            elif self.is_flop(kind):
                self.flops.add(child)

    def is_leaf(self, kind):
        attributes = self.modules[kind].get("attributes", {})
        return "blackbox" in attributes or "liberty_cell" in attributes

    @staticmethod
    def is_flop(kind):
        return kind.startswith("sg13g2_df") or kind.startswith("sg13g2_sdf")

    def child(self, path, name):
        module = self.modules[self.instances[path][0]]
        if name in module["cells"] and path + (name,) in self.instances:
            return path + (name,)
        return None

    def netname(self, path, name):
        module = self.modules[self.instances[path][0]]
        entry = module["netnames"].get(name)
        return entry["bits"] if entry else None

    def driver_pin(self, path, bit, depth=0):
        """Leaf pin driving one bit of a net, as (instance path, pin name)."""
        if not isinstance(bit, int) or depth > 64:
            return None
        name = self.instances[path][0]
        source = self.drivers[name].get(bit)
        if source is None:
            return None
        if source[0] == "input":
            _, port, index = source
            _, parent, cell = self.instances[path]
            if parent is None:
                return (path, port if len(self.modules[name]["ports"][port]["bits"]) == 1
                        else "%s[%d]" % (port, index))
            outer = self.modules[self.instances[parent][0]]["cells"][cell]
            return self.driver_pin(parent, outer["connections"][port][index], depth + 1)
        _, cell, port, index, width = source
        child = path + (cell,)
        if child in self.instances:
            kind = self.instances[child][0]
            inner = self.modules[kind]["ports"][port]["bits"][index]
            return self.driver_pin(child, inner, depth + 1)
        pin = port if width == 1 else "%s[%d]" % (port, index)
        return (child, pin)


def parse_header(stream):
    """Yields the timescale and every $var, up to $enddefinitions."""
    scope = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            kind, width, ident = words[1], int(words[2]), words[3]
            name = words[4]
            yield ("var", list(scope), kind, name, width, ident)
        elif words[0] == "$timescale":
            yield ("timescale", " ".join(words[1:-1]) if len(words) > 2 else next(stream).strip())
        elif words[0] == "$enddefinitions":
            return


def map_variables(variables, netlist, dut_scope):
    """Maps every (id, value position) to a driver pin."""
    arrays = defaultdict(lambda: defaultdict(set))
    for scope, name, width, ident in variables:
        indices = INDEX.findall(name)
        base = name.split("[", 1)[0]
        for depth, value in enumerate(indices):
            arrays[(tuple(scope), base)][depth].add(int(value))

    mapping = defaultdict(list)
    pins_seen = set()
    matched = 0
    for scope, name, width, ident in variables:
        if scope[:len(dut_scope)] != dut_scope:
            continue
        path = ()
        prefix = ""
        for part in scope[len(dut_scope):]:
            candidate = prefix + part
            child = netlist.child(path, candidate)
            if child is not None:
                path = child
                prefix = ""
            else:
                prefix = candidate + "."
        bits = lookup_bits(netlist, path, prefix, name, width, arrays[(tuple(scope), name.split("[", 1)[0])])
        if bits is None:
            continue
        matched += 1
        for position in range(width):
            bit = bits[width - 1 - position]
            pin = netlist.driver_pin(path, bit)
            if pin is None or pin in pins_seen:
                continue
            pins_seen.add(pin)
            mapping[ident].append((position, pin))
    return mapping, pins_seen, matched


def lookup_bits(netlist, path, prefix, name, width, dimensions):
    """Bits of one dumped variable, LSB first, or None.

    Unpacked arrays reach the netlist flattened, with the lowest index in the
    most significant place. Every unpacked range in the RTL is ascending, which
    this relies on.
    """
    full = prefix + name
    bits = netlist.netname(path, full)
    if bits is not None:
        return bits if len(bits) == width else None
    indices = [int(value) for value in INDEX.findall(name)]
    if not indices:
        return None
    base = prefix + name.split("[", 1)[0]
    for kept in range(len(indices) - 1, -1, -1):
        head = base + "".join("[%d]" % value for value in indices[:kept])
        bits = netlist.netname(path, head)
        if bits is None:
            continue
        rest = indices[kept:]
        sizes = [sorted(dimensions[kept + depth]) for depth in range(len(rest))]
        elements = 1
        for values in sizes:
            elements *= len(values)
        if elements * width != len(bits):
            return None
        linear = 0
        for values, value in zip(sizes, rest):
            linear = linear * len(values) + values.index(value)
        low = (elements - 1 - linear) * width
        return bits[low:low + width]
    return None


def write_pins(out, pins, dut_scope, timescale):
    """Declares one scalar variable per pin, nested by instance, and returns ids."""
    out.write("$timescale %s $end\n" % timescale)
    identifiers = {}
    tree = {}
    for pin in sorted(pins):
        node = tree
        for part in dut_scope + list(pin[0]):
            node = node.setdefault(part, {})
        node.setdefault(None, []).append(pin)

    counter = [0]

    def code(number):
        text = ""
        number += 1
        while number:
            number, digit = divmod(number - 1, 94)
            text += chr(33 + digit)
        return text

    def emit(node):
        for pin in node.get(None, []):
            identifiers[pin] = code(counter[0])
            counter[0] += 1
            out.write("$var wire 1 %s %s $end\n" % (identifiers[pin], pin[1]))
        for part, child in node.items():
            if part is None:
                continue
            out.write("$scope module %s $end\n" % part)
            emit(child)
            out.write("$upscope $end\n")

    emit(tree)
    out.write("$enddefinitions $end\n")
    return identifiers


def convert(source, out, mapping, identifiers, widths, span):
    previous = {}
    start = None
    pending_time = None
    last_time = 0
    for line in source:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if start is None:
                start = time
            pending_time = time - start
            continue
        if head in "01xzXZ":
            value, ident = head, line[1:].strip()
            targets = mapping.get(ident)
            if not targets:
                continue
            old = previous.get(ident)
            if old == value:
                continue
            previous[ident] = value
            if pending_time is not None:
                out.write("#%d\n" % pending_time)
                last_time = pending_time
                pending_time = None
            for position, pin in targets:
                out.write("%s%s\n" % (value.lower(), identifiers[pin]))
        elif head in "bB":
            value, ident = line[1:].split()
            targets = mapping.get(ident)
            if not targets:
                continue
            width = widths[ident]
            if len(value) < width:
                value = (value[0] if value[0] in "xXzZ" else "0") * (width - len(value)) + value
            old = previous.get(ident)
            previous[ident] = value
            changed = [(position, pin) for position, pin in targets
                       if old is None or old[position] != value[position]]
            if not changed:
                continue
            if pending_time is not None:
                out.write("#%d\n" % pending_time)
                last_time = pending_time
                pending_time = None
            for position, pin in changed:
                out.write("%s%s\n" % (value[position].lower(), identifiers[pin]))
    if start is None:
        raise SystemExit("vcd_pins: no value changes in the dump")
    end = max(span, last_time)
    out.write("#%d\n" % end)
    return end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist-json", required=True)
    parser.add_argument("--top", default="rumba_rx")
    parser.add_argument("--scope", required=True, help="dot-separated scope of the design in the dump")
    parser.add_argument("--span-ps", type=int, required=True, help="length of the window")
    parser.add_argument("--summary", required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    options = parser.parse_args()

    netlist = Netlist(options.netlist_json, options.top)
    dut_scope = options.scope.split(".")

    with open(options.source) as source:
        variables = []
        timescale = "1ps"
        for item in parse_header(source):
            if item[0] == "timescale":
                timescale = item[1]
            elif item[2] in ("wire", "reg", "logic"):
                _, scope, kind, name, width, ident = item
                variables.append((scope, name, width, ident))
        widths = {ident: width for scope, name, width, ident in variables}
        mapping, pins, matched = map_variables(variables, netlist, dut_scope)

        with open(options.output, "w") as out:
            identifiers = write_pins(out, pins, dut_scope, timescale)
            end = convert(source, out, mapping, identifiers, widths, options.span_ps)

    in_design = sum(1 for scope, name, width, ident in variables if scope[:len(dut_scope)] == dut_scope)
    flops = netlist.flops
    covered = len({pin[0] for pin in pins if pin[0] in flops and pin[1] in ("Q", "Q_N")})
    summary = {
        "variables": in_design,
        "variables_matched": matched,
        "pins": len(pins),
        "flops": len(flops),
        "flops_annotated": covered,
        "span_ps": end,
    }
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print("vcd_pins: %d of %d signals matched, %d pins, %d of %d flops"
          % (matched, in_design, len(pins), covered, len(flops)))


if __name__ == "__main__":
    sys.exit(main())
