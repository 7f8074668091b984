#!/usr/bin/env python3
"""Which cells make up a unit's logic figure in make power-breakdown, and why the breakdown charges them there.

usage: unit_power_trace.py --def LAYOUT.def --vcd WINDOW.vcd --instances POWER.json --breakdown BREAKDOWN.txt
                           [--unit UNIT ...] [--stage LABEL=NETLIST ...] [--cells N]
"""

import argparse
import collections
import json
import re
import sys

from netlist_reader import NetlistError, read_def
from power_breakdown import OUTPUT_PINS, toggle_counts, trace_clock, unit_of

SEQUENTIAL = ("SDF", "DFF", "fake")
REPEATERS = ("BUF", "INV", "HB")
# the breakdown prints three decimals
TOLERANCE = 0.0005
# a cell below 1 nW of dynamic power counts as still
SWITCHING = 1e-6


def positions(path):
    """Origin of every placed component, in µm."""
    found = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    found[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                               int(match.group(3)) / units)
    return found


def instance_names(path):
    """Instance names of a DEF's COMPONENTS or of a gate-level Verilog netlist."""
    names = set()
    if path.endswith(".def"):
        inside = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    names.add(line.split()[1].replace("\\", ""))
    else:
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$]+)\s*\(")
        with open(path) as handle:
            for line in handle:
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    names.add(match.group(2).lstrip("\\"))
    if not names:
        raise ValueError("no instances in %s" % path)
    return names


def breakdown_logic(path):
    """The logic column of the breakdown's unit table."""
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("window "):
        raise ValueError("%s is no power breakdown" % path)
    logic = {}
    inside = False
    for line in lines:
        words = line.split()
        if line.startswith("power by unit"):
            inside = True
        elif inside and not words:
            break
        elif inside:
            logic[" ".join(words[:-5])] = float(words[-3])
    if not logic:
        raise ValueError("no unit table in %s" % path)
    return logic


def is_driver(design, cell, pin, net):
    return pin in OUTPUT_PINS and design.pins[cell].get(pin) == net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--breakdown", required=True)
    parser.add_argument("--scope", default="kookaburra_tb.dut")
    parser.add_argument("--unit", action="append")
    parser.add_argument("--stage", action="append", default=[], help="LABEL=NETLIST, earliest first")
    parser.add_argument("--cells", type=int, default=25)
    arguments = parser.parse_args()
    wanted = arguments.unit or ["u_encode", "u_tree"]

    try:
        design = read_def(arguments.layout)
        places = positions(arguments.layout)
        toggles = toggle_counts(arguments.vcd, arguments.scope)
        report = json.loads(open(arguments.instances).read().replace("\\", ""))
        printed = breakdown_logic(arguments.breakdown)
        stages = []
        for stage in arguments.stage:
            label, _, path = stage.partition("=")
            stages.append((label, instance_names(path)))
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print("ERROR %s" % error)
        return 2
    for unit in wanted:
        if unit not in printed:
            print("ERROR no unit %s in %s" % (unit, arguments.breakdown))
            return 2

    power = {entry["name"]: 1e3 * entry["total"] for entry in report}
    leakage = {entry["name"]: 1e3 * entry.get("leakage", 0.0) for entry in report}
    if any("leakage" not in entry for entry in report):
        print("ERROR an instance without leakage in %s" % arguments.instances)
        return 2
    clock_net = design.port_nets.get("clk")
    cycles = toggles.get(clock_net, 0) // 2
    if cycles <= 0:
        print("ERROR clk does not toggle in %s" % arguments.vcd)
        return 2
    records = trace_clock(design, toggles)

    # registers, SRAMs and output ports, in the breakdown's order
    seeds = {}
    excluded = set()
    for name, master in design.cells.items():
        record = records.get(name)
        if name.startswith("spare_") or (record is not None and record["kind"] in ("buffer", "gate")):
            excluded.add(name)
        elif record is not None or master.startswith(SEQUENTIAL):
            seeds[name] = unit_of(name)
    for port, direction in design.ports.items():
        if direction == "output":
            for cell, _ in design.members.get(design.port_nets[port], []):
                if cell not in seeds and cell not in excluded:
                    seeds[cell] = "output ports"

    def drivers(cell):
        for pin, net in design.pins.get(cell, {}).items():
            for driver, driver_pin in design.members.get(net, []):
                if driver != cell and driver not in excluded and driver not in seeds \
                        and is_driver(design, driver, driver_pin, net):
                    yield driver

    # the breakdown's search: one wave back from every seed, a cell going with the first wave to reach it
    charged = dict(seeds)
    queue = collections.deque(seeds)
    while queue:
        cell = queue.popleft()
        for driver in drivers(cell):
            if driver not in charged:
                charged[driver] = charged[cell]
                queue.append(driver)

    # distance in cells back to each unit's seeds
    distance = collections.defaultdict(dict)
    by_unit = collections.defaultdict(list)
    for cell, unit in seeds.items():
        by_unit[unit].append(cell)
    for unit, start in by_unit.items():
        reached = {cell: 0 for cell in start}
        queue = collections.deque(start)
        while queue:
            cell = queue.popleft()
            for driver in drivers(cell):
                if driver not in reached:
                    reached[driver] = reached[cell] + 1
                    distance[driver][unit] = reached[driver]
                    queue.append(driver)

    def logic(cell):
        record = records.get(cell)
        return cell in charged and (record is None or record["kind"] not in ("flop", "sram"))

    def output_net(cell):
        for pin, net in design.pins.get(cell, {}).items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def wire(net):
        points = [places[cell] for cell, _ in design.members.get(net, []) if cell in places]
        if len(points) < 2:
            return 0.0
        return (max(x for x, _ in points) - min(x for x, _ in points)
                + max(y for _, y in points) - min(y for _, y in points))

    def origin(cell):
        for label, names in stages:
            if cell in names:
                return label
        return "-"

    # the search must give the breakdown's figures
    failed = False
    for unit in wanted:
        figure = sum(value for cell, value in power.items() if charged.get(cell) == unit and logic(cell))
        if abs(figure - printed[unit]) > TOLERANCE:
            print("ERROR %s logic %.4f mW here against %.3f mW in %s" % (unit, figure, printed[unit],
                                                                       arguments.breakdown))
            failed = True
    if failed:
        return 2

    print("window %d core cycles; %s" % (cycles, arguments.layout))
    for unit in wanted:
        rows = []
        classes = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
        split = 0.0
        for cell in charged:
            reach = {seeds[cell]: 0} if cell in seeds else distance.get(cell, {})
            if not logic(cell) or unit not in reach:
                continue
            nearest = min(reach.values())
            tied = [other for other, count in reach.items() if count == nearest]
            if unit in tied:
                split += power.get(cell, 0.0) / len(tied)
            if charged[cell] != unit:
                continue
            if unit not in tied:
                print("ERROR %s is charged to %s, which is not among its nearest units %s" % (cell, unit, tied))
                return 2
            kind = "only" if len(reach) == 1 else "tie" if len(tied) > 1 else "nearer"
            dynamic = power.get(cell, 0.0) - leakage.get(cell, 0.0)
            classes[kind][0] += 1
            classes[kind][1] += dynamic > SWITCHING
            classes[kind][2] += leakage.get(cell, 0.0)
            classes[kind][3] += dynamic
            net = output_net(cell)
            if dynamic > SWITCHING:
                loads = collections.Counter(charged.get(load, "unattributed")
                                            for load, _ in design.members.get(net, []) if load != cell)
                rows.append((dynamic, cell, kind, reach, loads, net))
        print()
        print("%s: logic %.3f mW, with each tie shared evenly %.3f mW" % (unit, printed[unit], split))
        print("%-8s %7s %10s %12s %12s" % ("class", "cells", "switching", "leakage mW", "dynamic mW"))
        for kind in ("only", "nearer", "tie"):
            count, switching, leak, dynamic = classes[kind]
            print("%-8s %7d %10d %12.4f %12.4f" % (kind, count, switching, leak, dynamic))
        flavours = collections.Counter()
        flavour_leakage = collections.Counter()
        for cell in charged:
            if charged[cell] == unit and logic(cell):
                flavour = design.cells[cell].rsplit("_", 1)[-1]
                flavours[flavour] += 1
                flavour_leakage[flavour] += leakage.get(cell, 0.0)
        print("threshold flavours: " + ", ".join("%s %d cells %.4f mW" % (flavour, flavours[flavour],
                                                                         flavour_leakage[flavour])
                                                 for flavour in sorted(flavours)))
        rows.sort(key=lambda row: -row[0])
        print("switching cells %d, %.4f mW; repeaters %d, %.4f mW; wire %.0f µm"
              % (len(rows), sum(row[0] for row in rows),
                 sum(1 for row in rows if design.cells[row[1]].startswith(REPEATERS)),
                 sum(row[0] for row in rows if design.cells[row[1]].startswith(REPEATERS)),
                 sum(wire(row[5]) for row in rows)))
        print("%-16s %-22s %8s %-6s %8s %-26s %-30s %7s %s" % ("cell", "master", "µW", "class", "rises", "cells to",
                                                              "loads by unit", "wire", "first"))
        for dynamic, cell, kind, reach, loads, net in rows[:arguments.cells]:
            ahead = " ".join("%s:%d" % (other.replace("u_", ""), count)
                             for other, count in sorted(reach.items(), key=lambda item: item[1]))
            spread = " ".join("%s:%d" % (other.replace("u_", ""), count) for other, count in loads.most_common())
            print("%-16s %-22s %8.2f %-6s %8.3f %-26s %-30s %7.1f %s" % (
                cell, design.cells[cell], 1e3 * dynamic, kind, toggles.get(net, 0) / 2.0 / cycles, ahead, spread,
                wire(net), origin(cell)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
