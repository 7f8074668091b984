#!/usr/bin/env python3
"""West inputs before each hold repair and the hold cells that they took, for one or more layouts side by side.

usage: west_hold_table.py --trace LAYOUT:STAGE=WEST.tsv ... --stage-def LAYOUT:STAGE=STAGE.def ...
                          --final LAYOUT=ROUTED.def ... [--margin PS] [--inputs-out INPUTS.tsv]

Each trace is the layout tool's listing of every west input's paths to its registers at the fast corner, written by
scripts/west_hold_trace.tcl just before the stage's hold repair. An input is represented by its worst end over its
registers and scenes. The hold cells of an input are the cells of the routed layout whose names the repair or the
flow gave (hold*, west_hold*) on the logic between the port and its registers, and the stage that added each is the
first stage whose layout holds it.
"""

import argparse
import collections
import csv
import re
import statistics
import sys

from netlist_reader import NetlistError, read_def

COLUMNS = ("port", "scene", "port_x", "port_y", "register", "register_x", "register_y", "input_arrival",
           "chain_arrival", "data_arrival", "clock_arrival", "hold_time", "pessimism", "slack", "chain_cells",
           "earlier_cells")
NUMBERS = COLUMNS[2:4] + COLUMNS[5:]
MEAN_COLUMNS = ("scene", "registers", "count", "early", "late")
CLOCK_COLUMNS = ("scene", "register", "pin", "net", "length", "wire_capacitance", "arrival")
SCENES = ("func_ff", "shift_ff")
ENDPOINT_MASTERS = ("SDF", "DFF", "ICG", "fakeram", "fakeregfile")
OUTPUT_PINS = ("Y", "YN", "QN", "Q", "CON", "SN", "GCLK")
BIT = re.compile(r"^rr_data\[(\d+)\]$")


def read_trace(path):
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or tuple(rows[0]) != COLUMNS:
        raise NetlistError("%s: not a west input trace (header %s)" % (path, rows[0] if rows else "missing"))
    ends = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise NetlistError("%s:%d: %d fields, not %d" % (path, number, len(row), len(COLUMNS)))
        end = dict(zip(COLUMNS, row))
        try:
            for key in NUMBERS:
                end[key] = float(end[key])
        except ValueError:
            raise NetlistError("%s:%d: a field that is not a number" % (path, number))
        end["data"] = end["data_arrival"] - end["input_arrival"]
        end["skew"] = end["clock_arrival"] - end["input_arrival"]
        end["distance"] = abs(end["register_x"] - end["port_x"]) + abs(end["register_y"] - end["port_y"])
        ends.append(end)
    if not ends:
        raise NetlistError("%s: no paths" % path)
    return ends


def read_rows(path, columns, numbers):
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or tuple(rows[0]) != columns:
        raise NetlistError("%s: header %s, not %s" % (path, rows[0] if rows else "missing", " ".join(columns)))
    found = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise NetlistError("%s:%d: %d fields, not %d" % (path, number, len(row), len(columns)))
        entry = dict(zip(columns, row))
        try:
            for key in numbers:
                entry[key] = float(entry[key])
        except ValueError:
            raise NetlistError("%s:%d: a field that is not a number" % (path, number))
        found.append(entry)
    return found


def read_means(path):
    means = {}
    for entry in read_rows(path, MEAN_COLUMNS, ("count", "early", "late")):
        means[(entry["scene"], entry["registers"])] = entry
    for scene in SCENES:
        for group in ("all", "west"):
            if (scene, group) not in means:
                raise NetlistError("%s: no line for the %s registers in %s" % (path, group, scene))
    return means


def read_clock_path(path):
    steps = collections.defaultdict(list)
    for entry in read_rows(path, CLOCK_COLUMNS, ("length", "wire_capacitance", "arrival")):
        steps[entry["scene"]].append(entry)
    if SCENES[0] not in steps:
        raise NetlistError("%s: no clock path in %s" % (path, SCENES[0]))
    return steps


def component_names(path):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                names.add(words[1].replace("\\", ""))
    if not names:
        raise NetlistError("no COMPONENTS in %s" % path)
    return names


def is_hold_cell(name, master):
    return name.startswith(("hold", "west_hold")) and master.startswith("BUF")


def input_cells(design, port):
    """Hold cells on the logic from a port to the registers that it reaches."""
    found = set()
    seen = set()
    nets = [design.port_nets[port]]
    for _ in range(12):
        following = []
        for net in nets:
            for cell, pin in design.members.get(net, []):
                if pin in OUTPUT_PINS or cell in seen:
                    continue
                master = design.cells.get(cell, "")
                if master.startswith(ENDPOINT_MASTERS):
                    continue
                seen.add(cell)
                if is_hold_cell(cell, master):
                    found.add(cell)
                following += [out for name, out in design.pins.get(cell, {}).items() if name in OUTPUT_PINS]
        if not following:
            break
        nets = following
    return found


def group_of(port):
    match = BIT.match(port)
    if not match:
        return port
    low = int(match.group(1)) // 32 * 32
    return "rr_data[%d:%d]" % (low + 31, low)


def median(values):
    return statistics.median(values) if values else float("nan")


def pair(layouts, key):
    name, value = key.split("=", 1)
    layout, _, stage = name.partition(":")
    if layout not in layouts:
        layouts.append(layout)
    return layout, stage, value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", action="append", required=True, help="LAYOUT:STAGE=WEST.tsv")
    parser.add_argument("--stage-def", action="append", required=True, help="LAYOUT:STAGE=STAGE.def")
    parser.add_argument("--final", action="append", required=True, help="LAYOUT=ROUTED.def")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--inputs-out")
    arguments = parser.parse_args()

    layouts = []
    traces = collections.defaultdict(dict)
    means = collections.defaultdict(dict)
    clock_paths = collections.defaultdict(dict)
    stage_defs = collections.defaultdict(dict)
    finals = {}
    try:
        for entry in arguments.trace:
            layout, stage, path = pair(layouts, entry)
            traces[layout][stage] = read_trace(path)
            root = path[:-4] if path.endswith(".tsv") else path
            means[layout][stage] = read_means(root + ".means.tsv")
            clock_paths[layout][stage] = read_clock_path(root + ".clock.tsv")
        for entry in arguments.stage_def:
            layout, stage, path = pair(layouts, entry)
            stage_defs[layout][stage] = component_names(path)
        for entry in arguments.final:
            layout, _, path = pair(layouts, entry)
            finals[layout] = read_def(path)
    except (NetlistError, OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 1
    stages = list(traces[layouts[0]])
    for layout in layouts:
        if list(traces[layout]) != stages or set(stage_defs[layout]) != set(stages) or layout not in finals:
            print("ERROR %s lacks a trace, a stage layout or its routed layout (stages %s)" % (layout, ", ".join(stages)))
            return 1

    # worst end of each input, by layout and stage
    worst = collections.defaultdict(dict)
    for layout in layouts:
        for stage in stages:
            for end in traces[layout][stage]:
                key = (layout, stage)
                if key not in worst[end["port"]] or end["slack"] < worst[end["port"]][key]["slack"]:
                    worst[end["port"]][key] = end
    ports = sorted(worst, key=lambda port: (0, int(BIT.match(port).group(1))) if BIT.match(port) else (-1, port))
    for layout in layouts:
        design = finals[layout]
        west = {port for port, direction in design.ports.items() if port.startswith("rr_") and direction == "input"}
        traced = {port for port in ports if (layout, stages[0]) in worst[port]}
        if west != traced or any((layout, stage) not in worst[port] for port in west for stage in stages):
            print("ERROR %s: the traces cover %d of the routed layout's %d west inputs" % (layout, len(traced & west),
                                                                                          len(west)))
            return 1

    # hold cells of each input, by the stage that added them
    cells = collections.defaultdict(dict)
    shared = collections.Counter()
    for layout in layouts:
        design = finals[layout]
        owners = collections.defaultdict(list)
        for port in ports:
            cells[port][layout] = set()
            for cell in input_cells(design, port):
                owners[cell].append(port)
        for cell, owned in owners.items():
            stage = next((name for name in stages if cell in stage_defs[layout][name]), "later")
            if len(owned) > 1:
                shared[layout] += 1
            for port in owned:
                cells[port][layout].add((cell, stage))
    stage_columns = stages + ["later"]

    if arguments.inputs_out:
        with open(arguments.inputs_out, "w") as out:
            header = ["port"]
            for layout in layouts:
                for stage in stages:
                    header += ["%s_%s_%s" % (layout, stage, key) for key in
                               ("register", "scene", "distance", "clock", "input", "data", "slack", "below")]
                header += ["%s_cells_%s" % (layout, stage) for stage in stage_columns + ["all"]]
            out.write("\t".join(header) + "\n")
            for port in ports:
                line = [port]
                for layout in layouts:
                    for stage in stages:
                        end = worst[port][(layout, stage)]
                        below = sum(1 for other in traces[layout][stage]
                                    if other["port"] == port and other["slack"] < arguments.margin)
                        line += [end["register"], end["scene"], "%.1f" % end["distance"],
                                 "%.1f" % end["clock_arrival"], "%.1f" % end["input_arrival"], "%.1f" % end["data"],
                                 "%.1f" % end["slack"], str(below)]
                    found = collections.Counter(stage for _, stage in cells[port][layout])
                    line += [str(found[stage]) for stage in stage_columns] + [str(len(cells[port][layout]))]
                out.write("\t".join(line) + "\n")

    # summary by group of inputs, the layouts side by side
    groups = collections.OrderedDict()
    for port in ports:
        groups.setdefault(group_of(port), []).append(port)
    print("west inputs before each hold repair, worst end of each input at FF (medians of the group; ps, um)")
    for stage in stages:
        print()
        print("before the %s stage's hold repair" % stage)
        head = "%-16s %6s" % ("inputs", "count")
        for layout in layouts:
            head += " | %-8s %6s %6s %6s %6s %6s %6s" % (layout, "pin y", "reg", "clock", "input", "data", "slack")
        print(head)
        for group, members in list(groups.items()) + [("all", ports)]:
            line = "%-16s %6d" % (group, len(members))
            for layout in layouts:
                ends = [worst[port][(layout, stage)] for port in members]
                below = sum(1 for end in ends if end["slack"] < arguments.margin)
                line += " | %8s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" % (
                    "%d low" % below, median([end["port_y"] for end in ends]),
                    median([end["distance"] for end in ends]), median([end["clock_arrival"] for end in ends]),
                    median([end["input_arrival"] for end in ends]), median([end["data"] for end in ends]),
                    median([end["slack"] for end in ends]))
            print(line)

    print()
    print("mean clock arrival at FF (%s) of all registers of clk and of the west inputs' registers, and the" % SCENES[0])
    print("median input arrival (the reference register's early clock and the driving cell; ps)")
    head = "%-8s" % "stage"
    for layout in layouts:
        head += " | %-8s %6s %6s %6s %6s %6s" % (layout, "early", "late", "west e", "west l", "input")
    print(head)
    for stage in stages:
        line = "%-8s" % stage
        for layout in layouts:
            group = means[layout][stage]
            line += " | %8s %6.1f %6.1f %6.1f %6.1f %6.1f" % (
                "", group[(SCENES[0], "all")]["early"], group[(SCENES[0], "all")]["late"],
                group[(SCENES[0], "west")]["early"], group[(SCENES[0], "west")]["late"],
                median([end["input_arrival"] for end in traces[layout][stage] if end["scene"] == SCENES[0]]))
        print(line)

    for layout in layouts:
        print()
        last = stages[-1]
        register = clock_paths[layout][last][SCENES[0]][0]["register"]
        print("%s: clock path of the worst west register before the %s stage's repair (%s), late arrival at FF"
              % (layout, last, register))
        earlier = {stage: {step["pin"]: step for step in clock_paths[layout][stage][SCENES[0]]} for stage in stages}
        head = "%-30s %7s" % ("driver", "um")
        for stage in stages:
            head += " %9s %9s" % ("%s fF" % stage[:6], "%s ps" % stage[:6])
        print(head)
        for step in clock_paths[layout][last][SCENES[0]]:
            line = "%-30s %7.1f" % (step["pin"][:30], step["length"])
            for stage in stages:
                found = earlier[stage].get(step["pin"])
                line += " %9.2f %9.1f" % (found["wire_capacitance"], found["arrival"]) if found else " %9s %9s" % ("-", "-")
            print(line)

    print()
    print("hold cells on the west inputs in the routed layout, by the stage that added them")
    head = "%-16s" % "inputs"
    for layout in layouts:
        head += " |" + "".join(" %7s" % ("%s" % stage)[:7] for stage in stage_columns) + " %7s" % layout[:7]
    print(head)
    for group, members in list(groups.items()) + [("all", ports)]:
        line = "%-16s" % group
        for layout in layouts:
            found = set().union(*(cells[port][layout] for port in members))
            total = collections.Counter(stage for _, stage in found)
            line += " |" + "".join(" %7d" % total[stage] for stage in stage_columns) + " %7d" % len(found)
        print(line)
    print("cells on the logic of more than one input, counted once in a group: " + ", ".join("%s %d" % (layout, shared[layout])
                                                                   for layout in layouts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
