#!/usr/bin/env python3

import argparse
import os
import statistics
import sys

CLASSES = ["hold_cells", "core_to_port", "port_to_core", "loop_logic", "sram",
           "afe_outputs", "afe_inputs", "pad_outputs", "rest"]
CLASS_NAMES = {
    "hold_cells": "through hold cells",
    "core_to_port": "clk_core to clk_port",
    "port_to_core": "clk_port to clk_core",
    "loop_logic": "CDR, framers, deskew",
    "sram": "SRAM pins",
    "afe_outputs": "receiver outputs",
    "afe_inputs": "receiver inputs",
    "pad_outputs": "outputs to pads",
    "rest": "the rest",
}
REPAIR_CAUSES = ["fanout", "slew", "capacitance", "long_wire", "slew_capacitance_or_length", "pad_net", "setup",
                 "slew_or_capacitance", "other"]
HOLD_CAUSES = ["hold: " + cause for cause in (
    "clk_core to clk_port", "clk_port to clk_core", "sample bus", "scan link", "within clk_core", "within clk_port",
    "within clk_scan", "reset release", "pad output", "no hold path")]
SESSIONS = ["floorplan", "global_placement", "placement_repair", "tree", "tree_hold", "global_route", "routing", "eco"]
SHIFT = "shift"


class CensusError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise CensusError("%s: %r is not a number" % (where, text))


def count(text, where):
    if not text.isdigit():
        raise CensusError("%s: %r is not a count" % (where, text))
    return int(text)


def path_record(fields, where):
    slack, launch, capture, role, launch_arrival, capture_arrival, held, start, end = fields
    return dict(slack=number(slack, where), launch=launch, capture=capture, role=role,
                launch_arrival=number(launch_arrival, where), capture_arrival=number(capture_arrival, where),
                held=number(held, where), start=start, end=end)


def read_table(path, mode, corner, cells):
    if not os.path.exists(path):
        raise CensusError("missing table %s" % path)
    table = dict(summary={}, classes={}, failing={"max": [], "min": []}, cells={}, count=None)
    ended = False
    session = False
    for index, line in enumerate(open(path).read().splitlines(), 1):
        where = "%s line %d" % (path, index)
        fields = line.split("\t")
        tag = fields[0]
        if ended:
            raise CensusError("%s: text after the end" % where)
        if tag == "session" and len(fields) == 5:
            if fields[1:3] != [mode, corner]:
                raise CensusError("%s: table of %s %s, %s %s expected" % (where, fields[1], fields[2], mode, corner))
            session = True
        elif tag == "summary" and len(fields) == 6 and fields[1] in ("max", "min"):
            table["summary"][fields[1]] = dict(wns=number(fields[2], where), tns=number(fields[3], where),
                                               failing=count(fields[4], where), endpoints=count(fields[5], where))
        elif tag == "failing" and len(fields) == 11 and fields[1] in ("max", "min"):
            table["failing"][fields[1]].append(path_record(fields[2:11], where))
        elif tag == "class" and len(fields) == 14 and fields[1] in ("max", "min") and fields[2] in CLASSES:
            record = path_record(fields[5:14], where)
            record.update(endpoints=count(fields[3], where), failing=count(fields[4], where))
            table["classes"][(fields[1], fields[2])] = record
        elif tag == "cell" and len(fields) == 5:
            table["cells"][fields[1]] = dict(session=fields[2], cause=fields[3], master=fields[4])
        elif tag == "cell" and len(fields) == 16 and fields[3] == "hold":
            record = dict(session=fields[2], cause=fields[3], master=fields[4],
                          path=path_record(fields[5:14], where), without=number(fields[14], where))
            table["cells"][fields[1]] = record
        elif tag == "cells" and len(fields) == 3:
            table["count"] = (count(fields[1], where), count(fields[2], where))
        elif tag == "end" and len(fields) == 1:
            ended = True
        else:
            raise CensusError("%s is not understood: %r" % (where, line))
    if not session or not ended:
        raise CensusError("%s is incomplete" % path)
    for side in ("max", "min"):
        if side not in table["summary"]:
            raise CensusError("%s has no %s summary" % (path, side))
        if len(table["failing"][side]) != table["summary"][side]["failing"]:
            raise CensusError("%s lists %d failing %s endpoints of %d" % (
                path, len(table["failing"][side]), side, table["summary"][side]["failing"]))
        for name in CLASSES:
            if (side, name) not in table["classes"]:
                raise CensusError("%s has no %s row for class %s" % (path, side, name))
    if cells:
        if table["count"] is None or not table["cells"]:
            raise CensusError("%s has no cell census" % path)
        holds = sum(1 for cell in table["cells"].values() if cell["cause"] == "hold")
        if table["count"] != (len(table["cells"]), holds):
            raise CensusError("%s counts %d cells and %d hold cells, but lists %d and %d"
                              % (path, table["count"][0], table["count"][1], len(table["cells"]), holds))
    elif table["cells"] or table["count"]:
        raise CensusError("%s has a cell census that was not asked for" % path)
    return table


def ns(value, digits=3):
    return "-" if value is None else "%+.*f" % (digits, value)


def print_table(out, title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    out.append(title)
    for row in [header] + rows:
        out.append("  " + "  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                                    for column, (value, width) in enumerate(zip(row, widths))))
    out.append("")


def hold_class(path):
    if path["slack"] is None:
        return "no hold path"
    if path["end"].endswith("/SCD"):
        return "scan link"
    if path["start"].startswith("u_afe/"):
        return "sample bus"
    if path["role"] == "removal":
        return "reset release"
    if "/" not in path["end"]:
        return "pad output"
    if path["launch"] == path["capture"]:
        return "same clock"
    return "crossing"


def hold_cause(path):
    kind = hold_class(path)
    if kind == "same clock":
        return "within " + path["launch"]
    if kind == "crossing":
        return "%s to %s" % (path["launch"], path["capture"])
    return kind


def binding(records):
    # the mode whose path through the cell is worst once the hold cells are gone
    timed = [record for record in records if record["without"] is not None]
    if not timed:
        return records[0]
    return min(timed, key=lambda record: record["without"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if "fast" not in options.corners:
        raise CensusError("the census needs the fast corner")
    modes = [options.mode, options.baseline]

    tables = {}
    for mode in modes + [SHIFT]:
        for corner in options.corners:
            cells = mode in (options.mode, SHIFT)
            tables[(mode, corner)] = read_table(os.path.join(options.reports, "%s_%s.tsv" % (mode, corner)),
                                                mode, corner, cells)
    census = tables[(options.mode, "fast")]["cells"]
    for key in [(mode, corner) for mode in (options.mode, SHIFT) for corner in options.corners]:
        other = tables[key]["cells"]
        if set(other) != set(census) or any(other[name]["session"] != census[name]["session"] for name in census):
            raise CensusError("the cell census of %s %s differs from that of %s fast" % (key + (options.mode,)))
    out = []

    # setup and hold by mode and corner
    rows = []
    for mode in modes:
        for corner in options.corners:
            summary = tables[(mode, corner)]["summary"]
            rows.append([mode, corner] + [item for side in ("max", "min") for item in (
                ns(summary[side]["wns"]), ns(summary[side]["tns"]),
                "%d of %d" % (summary[side]["failing"], summary[side]["endpoints"]))])
    print_table(out, "setup and hold by mode and corner (ns, failing of timed endpoints)",
                ["mode", "corner", "setup WNS", "setup TNS", "setup failing", "hold WNS", "hold TNS", "hold failing"],
                rows)

    rows = []
    for mode in modes:
        for corner in options.corners:
            for side in ("max", "min"):
                for path in sorted(tables[(mode, corner)]["failing"][side], key=lambda path: path["slack"]):
                    rows.append([mode, corner, {"max": "setup", "min": "hold"}[side], ns(path["slack"]),
                                 ns(path["held"]), path["launch"], ns(path["launch_arrival"]), path["capture"],
                                 ns(path["capture_arrival"]), path["start"], path["end"]])
    if rows:
        print_table(out, "failing endpoints, with the delay of the hold cells on each path (ns)",
                    ["mode", "corner", "check", "slack", "hold cells", "launch", "arrival", "capture", "arrival",
                     "startpoint", "endpoint"], rows)

    # worst slack by class
    for side, word in (("max", "setup"), ("min", "hold")):
        header = ["class"] + ["%s %s" % (mode, corner) for mode in modes for corner in options.corners]
        rows = []
        for name in CLASSES:
            row = [CLASS_NAMES[name]]
            for mode in modes:
                for corner in options.corners:
                    record = tables[(mode, corner)]["classes"][(side, name)]
                    row.append("%s (%d/%d)" % (ns(record["slack"]), record["failing"], record["endpoints"]))
            rows.append(row)
        print_table(out, "worst %s slack by class, ns (failing/timed endpoints whose worst path is in the class)"
                    % word, header, rows)

        rows = []
        for mode in modes:
            for corner in options.corners:
                for name in CLASSES:
                    record = tables[(mode, corner)]["classes"][(side, name)]
                    rows.append([mode, corner, CLASS_NAMES[name], ns(record["slack"]), ns(record["held"]),
                                 record["launch"], ns(record["launch_arrival"]), record["capture"],
                                 ns(record["capture_arrival"]), record["start"], record["end"]])
        print_table(out, "worst %s path of each class, with the hold cells' delay on it and the clock arrival at "
                    "each end (ns)" % word, ["mode", "corner", "class", "slack", "hold cells", "launch", "arrival",
                                             "capture", "arrival", "startpoint", "endpoint"], rows)

    # hold cells in every census corner, each by its worse mode
    cells = {}
    for name, cell in census.items():
        entry = dict(session=cell["session"], cause=cell["cause"], master=cell["master"])
        if cell["cause"] == "hold":
            for corner in options.corners:
                records = []
                for mode in (options.mode, SHIFT):
                    record = tables[(mode, corner)]["cells"][name]
                    records.append(dict(mode=mode, path=record["path"], without=record["without"]))
                entry[corner] = binding(records)
            fast = entry["fast"]
            entry["class"] = hold_class(fast["path"])
            entry["cause"] = "hold: " + hold_cause(fast["path"])
            entry["positive"] = fast["without"] is not None and fast["without"] > 0
            entry["clear"] = fast["without"] is not None and fast["without"] > options.margin
            entry["subtracted"] = fast["path"]["slack"] is not None and fast["path"]["slack"] - fast["path"]["held"] > 0
            entry["func"] = tables[(options.mode, "fast")]["cells"][name]["without"]
            entry["shift"] = tables[(SHIFT, "fast")]["cells"][name]["without"]
            entry["everywhere"] = all(entry[corner]["without"] is not None and entry[corner]["without"] > 0
                                      for corner in options.corners)
        cells[name] = entry
    holds = [cell for cell in cells.values() if "class" in cell]

    # census by session and cause
    sessions = [session for session in SESSIONS if any(cell["session"] == session for cell in cells.values())]
    sessions += sorted({cell["session"] for cell in cells.values()} - set(sessions))
    causes = [cause for cause in REPAIR_CAUSES + HOLD_CAUSES]
    causes += sorted({cell["cause"] for cell in cells.values()} - set(causes))
    rows = []
    for cause in causes + ["all"]:
        row = [cause]
        for session in sessions + ["total"]:
            group = [cell for cell in cells.values() if cause in ("all", cell["cause"])
                     and session in ("total", cell["session"])]
            timed = [cell for cell in group if "class" in cell]
            row.append("%d (%d)" % (len(group), sum(cell["positive"] for cell in timed)) if timed else len(group))
        rows.append(row)
    print_table(out, "hold and repair buffers by cause and session, hold cells by their worst path at fast in %s "
                "or shift, with those positive without the hold cells in brackets" % options.mode,
                ["cause"] + sessions + ["total"], rows)

    rows = []
    for session in sessions + ["total"]:
        members = [cell for cell in holds if session in ("total", cell["session"])]
        if members:
            rows.append([session, len(members), sum(cell["positive"] for cell in members),
                         sum(cell["clear"] for cell in members), sum(cell["everywhere"] for cell in members),
                         sum(cell["subtracted"] for cell in members)])
    print_table(out, "hold cells whose worst path is positive without the hold cells (above %.3f ns: the repair "
                "margin; by subtraction: slack less the hold cells' delay on the path)" % options.margin,
                ["session", "hold cells", "at fast", "above margin", "at every corner", "by subtraction"], rows)

    rows = []
    for session in sessions + ["total"]:
        members = [cell for cell in holds if session in ("total", cell["session"]) and cell["class"] == "scan link"]
        if members:
            shift_needs = [cell for cell in members if cell["shift"] is not None and cell["shift"] <= 0]
            func_needs = [cell for cell in members if cell["func"] is not None and cell["func"] <= 0]
            rows.append([session, len(members), len(shift_needs), len(func_needs),
                         sum(cell not in shift_needs and cell in func_needs for cell in members)])
    print_table(out, "hold cells on scan links at fast, not positive without the hold cells by mode",
                ["session", "cells", "in shift", "in %s" % options.mode, "in %s only" % options.mode], rows)

    # hold groups
    groups = {}
    for cell in holds:
        path = cell["fast"]["path"]
        groups.setdefault((path["launch"], path["capture"], cell["class"]), []).append(cell)
    rows = []
    for key in sorted(groups, key=lambda key: -len(groups[key])):
        members = groups[key]
        paths = [cell["fast"]["path"] for cell in members]
        launches = [path["launch_arrival"] for path in paths if path["launch_arrival"] is not None]
        captures = [path["capture_arrival"] for path in paths if path["capture_arrival"] is not None]
        withs = [path["slack"] for path in paths if path["slack"] is not None]
        withouts = [cell["fast"]["without"] for cell in members if cell["fast"]["without"] is not None]
        modes_used = sorted({cell["fast"]["mode"] for cell in members})
        rows.append(list(key) + [len(members)]
                    + [sum(cell["session"] == session for cell in members)
                       for session in ("tree", "tree_hold", "global_route", "eco")]
                    + [ns(statistics.mean(launches)) if launches else "-",
                       ns(statistics.mean(captures)) if captures else "-",
                       ns(min(withs)) if withs else "-",
                       ns(statistics.median(withs)) if withs else "-",
                       ns(min(withouts)) if withouts else "-",
                       ns(statistics.median(withouts)) if withouts else "-",
                       sum(cell["positive"] for cell in members), sum(cell["clear"] for cell in members),
                       " ".join(modes_used)])
    print_table(out, "hold groups at fast: mean clock arrivals, slack with the hold cells and without them "
                "(worst, median), cells positive without them (above 0 and above the margin)",
                ["launch", "capture", "class", "cells", "tree", "hold", "grt", "eco", "launch arr", "capture arr",
                 "with worst", "with median", "without worst", "without median", "positive", "above margin",
                 "mode"], rows)

    # every cell for a later comparison
    with open(os.path.join(options.reports, "census_cells.tsv"), "w") as handle:
        columns = ["cell", "session", "cause", "master", "mode", "class", "launch", "capture", "launch_arrival",
                   "capture_arrival", "slack", "hold_delay"] + ["without_%s" % corner for corner in options.corners] \
            + ["without_fast_%s" % options.mode, "without_fast_shift", "endpoint"]
        handle.write("\t".join(columns) + "\n")
        for name in sorted(cells):
            cell = cells[name]
            row = [name, cell["session"], cell["cause"], cell["master"]]
            if "class" in cell:
                path = cell["fast"]["path"]
                row += [cell["fast"]["mode"], cell["class"], path["launch"], path["capture"],
                        ns(path["launch_arrival"], 4), ns(path["capture_arrival"], 4), ns(path["slack"], 4),
                        ns(path["held"], 4)]
                row += [ns(cell[corner]["without"], 4) for corner in options.corners]
                row += [ns(cell["func"], 4), ns(cell["shift"], 4), path["end"]]
            else:
                row += ["-"] * (len(columns) - len(row))
            handle.write("\t".join(row) + "\n")

    text = "\n".join(out)
    with open(options.out, "w") as handle:
        handle.write(text + "\n")
    print(text)


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print("census: %s" % error, file=sys.stderr)
        sys.exit(1)
