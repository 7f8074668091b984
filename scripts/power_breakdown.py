#!/usr/bin/env python3
"""Where the standard-cell power of one power window goes: by unit, by clock tree level and by clock gate.

usage: power_breakdown.py --def LAYOUT.def --vcd WINDOW.vcd --instances POWER.json --scope kookaburra_tb.dut
                          [--gates-out GATES.tsv]

The clock network is traced from the clk and pclk ports through buffers and clock gates to the flops and SRAMs.
The spare cells (spare_*) count as a unit of their own, and their leakage is given on a line of its own.
A gate is open in a cycle when its output rises; a flop is clocked without a change of data when its clock rises
and its output stays. The instance powers come from the timer's report_power -instances in JSON, on the same
netlist and activity.
"""

import argparse
import collections
import json
import re
import sys

from netlist_reader import NetlistError, read_def

CLOCK_PORTS = ("clk", "pclk")
OUTPUT_PINS = ("Y", "YN", "QN", "Q", "CON", "SN", "GCLK", "H", "L")
UNITS = ("u_ingress", "u_encode", "u_scatter", "u_histogram", "u_tree", "u_lanes", "u_registers")


# activity

def toggle_counts(path, scope):
    """Toggles of every bit in the scope, by the netlist's net names, and the core cycles of the window."""
    names = {}
    widths = {}
    path_stack = []
    target = scope.split(".")
    counts = {}
    last = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path_stack.append(words[2])
            elif words[0] == "$upscope":
                path_stack.pop()
            elif words[0] == "$var" and path_stack == target:
                width, code = int(words[2]), words[3]
                name = " ".join(words[4:-1])
                reference = re.match(r"^\\?(\S+)\s*(\[(\d+)(:(\d+))?\])?$", name)
                if not reference:
                    raise ValueError("unread variable line: %s" % line.strip())
                base = reference.group(1)
                if width == 1:
                    bits = [base if reference.group(2) is None or reference.group(4) is not None
                            else "%s[%s]" % (base, reference.group(3))]
                else:
                    high = int(reference.group(3)) if reference.group(3) else width - 1
                    low = int(reference.group(5)) if reference.group(5) else 0
                    step = -1 if high >= low else 1
                    bits = ["%s[%d]" % (base, index) for index in range(high, low + step, step)]
                names.setdefault(code, []).append(bits)
                widths[code] = width
        for line in handle:
            if not line or line[0] in "#$":
                continue
            if line[0] in "01xzXZ":
                code, value = line[1:].strip(), line[0]
            elif line[0] in "bB":
                value, code = line[1:].split()
            else:
                continue
            if code not in widths:
                continue
            value = value.rjust(widths[code], value[0] if value[0] in "xzXZ" else "0")
            previous = last.get(code)
            last[code] = value
            if previous is None:
                continue
            changes = counts.setdefault(code, [0] * widths[code])
            for index, (old, new) in enumerate(zip(previous, value)):
                if old != new:
                    changes[index] += 1
    toggles = {}
    for code, groups in names.items():
        changes = counts.get(code, [0] * widths[code])
        for bits in groups:
            for bit, count in zip(bits, changes):
                toggles[bit] = count
    return toggles


# clock network

def is_buffer(master):
    return re.match(r"^(BUF|INV|CKINV|HB)", master) is not None


def trace_clock(design, toggles):
    """Walk the clock network of each port: returns the records of its buffers, gates, flops and SRAMs."""
    records = {}
    for port in CLOCK_PORTS:
        net = design.port_nets.get(port)
        if net is None:
            raise NetlistError("no clock port %s" % port)
        stack = [(net, port, 0, None)]
        while stack:
            net, clock, level, gate = stack.pop()
            for cell, pin in design.members.get(net, []):
                master = design.cells[cell]
                output = None
                if master.startswith("ICG") and pin == "CLK":
                    kind = "gate"
                    output = design.net(cell, "GCLK")
                elif is_buffer(master) and pin == "A":
                    kind = "buffer"
                    output = design.net(cell, "Y")
                elif master.startswith(("SDF", "DFF")) and pin == "CLK":
                    kind = "flop"
                elif master.startswith("fake") and pin in ("clk", "rclk", "wclk"):
                    kind = "sram"
                else:
                    continue
                records[cell] = {"kind": kind, "clock": clock, "level": level, "gate": gate, "master": master,
                                 "in": net, "out": output}
                if output is not None:
                    stack.append((output, clock, level + 1, cell if kind == "gate" else gate))
    return records


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--scope", default="kookaburra_tb.dut")
    parser.add_argument("--gates-out")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.layout)
        toggles = toggle_counts(arguments.vcd, arguments.scope)
        # the timer writes the DEF's escapes into names, which JSON does not allow
        report = json.loads(open(arguments.instances).read().replace("\\", ""))
    except (OSError, ValueError, NetlistError) as error:
        print("ERROR %s" % error)
        return 2

    power = {}
    leakage = {}
    for entry in report:
        power[entry["name"]] = 1e3 * entry["total"]
        if entry["name"].startswith("spare_"):
            if "leakage" not in entry:
                print("ERROR %s has no leakage in %s" % (entry["name"], arguments.instances))
                return 2
            leakage[entry["name"]] = 1e3 * entry["leakage"]
    if not power:
        print("ERROR no instance in %s" % arguments.instances)
        return 2

    clock_net = design.port_nets["clk"]
    if clock_net not in toggles:
        print("ERROR the activity has no toggles of %s" % clock_net)
        return 2
    cycles = toggles[clock_net] // 2
    if cycles <= 0:
        print("ERROR clk does not toggle in the window")
        return 2
    records = trace_clock(design, toggles)

    def rises(net):
        if net not in toggles:
            raise KeyError(net)
        return toggles[net] / 2.0

    # units
    # Flops and SRAMs go by their names. A gate goes with the unit of most flops behind it, and a clock buffer
    # with its gate, or with the clock's root above every gate. Other cells go with the nearest flop, SRAM or output
    # port that they feed, found by one search back from all of these at once.
    behind = collections.defaultdict(collections.Counter)
    for name, record in records.items():
        if record["kind"] in ("flop", "sram"):
            gate = record["gate"]
            while gate is not None:
                behind[gate][unit_of(name)] += 1
                gate = records[gate]["gate"]

    def owner(name):
        record = records[name]
        gate = name if record["kind"] == "gate" else record["gate"]
        if gate is None:
            return "%s root" % record["clock"]
        return behind[gate].most_common(1)[0][0] if behind[gate] else "top"

    owners = {}
    queue = collections.deque()
    for name, master in design.cells.items():
        record = records.get(name)
        if name.startswith("spare_"):
            owners[name] = "spares"
        elif record is not None and record["kind"] in ("buffer", "gate"):
            owners[name] = owner(name)
        elif record is not None or master.startswith(("SDF", "DFF", "fake")):
            owners[name] = unit_of(name)
            queue.append(name)
    for port, direction in design.ports.items():
        if direction == "output":
            for cell, pin in design.members.get(design.port_nets[port], []):
                if cell not in owners:
                    owners[cell] = "output ports"
                    queue.append(cell)
    while queue:
        cell = queue.popleft()
        for pin, net in design.pins.get(cell, {}).items():
            for driver, driver_pin in design.members.get(net, []):
                if driver == cell or driver in owners:
                    continue
                if design.pins[driver].get(driver_pin) == net and driver_pin in OUTPUT_PINS:
                    owners[driver] = owners[cell]
                    queue.append(driver)

    missing = [name for name in records if records[name]["kind"] in ("buffer", "gate") and name not in power]
    if missing:
        print("ERROR %d clock cells have no power, %s first" % (len(missing), missing[0]))
        return 2

    total = sum(power.values())
    by_unit = collections.defaultdict(collections.Counter)
    for name, value in power.items():
        record = records.get(name)
        unit = owners.get(name, "unattributed")
        if record is not None and record["kind"] in ("buffer", "gate"):
            by_unit[unit]["clock cells"] += value
        elif record is not None and record["kind"] == "flop":
            by_unit[unit]["flops"] += value
        elif record is not None and record["kind"] == "sram":
            by_unit[unit]["sram"] += value
        else:
            by_unit[unit]["logic"] += value
    print("window %d core cycles, %.3f mW in all (standard cells %.3f mW, SRAMs %.3f mW)"
          % (cycles, total, total - sum(parts["sram"] for parts in by_unit.values()),
             sum(parts["sram"] for parts in by_unit.values())))
    spares = [name for name in design.cells if name.startswith("spare_")]
    missing = [name for name in spares if name not in power]
    if missing:
        print("ERROR %d spare cells have no power, %s first" % (len(missing), missing[0]))
        return 2
    print("spare cells %d: leakage %.4f mW, in all %.4f mW" % (len(spares), sum(leakage.values()),
                                                            sum(power[name] for name in spares)))
    print()
    print("%-20s %10s %10s %10s %10s %10s" % ("power by unit, mW", "clock", "flops", "logic", "cells", "SRAMs"))
    for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        parts = by_unit[unit]
        print("%-20s %10.3f %10.3f %10.3f %10.3f %10.3f" % (unit, parts["clock cells"], parts["flops"], parts["logic"],
                                                           parts["clock cells"] + parts["flops"] + parts["logic"],
                                                           parts["sram"]))

    # by clock tree level
    print()
    print("%-8s %-6s %-8s %8s %10s %12s %10s" % ("clock", "level", "kind", "cells", "power mW", "rises/cycle",
                                                 "behind gate"))
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, record in records.items():
        if record["kind"] not in ("buffer", "gate"):
            continue
        key = (record["clock"], record["level"], record["kind"])
        levels[key][0] += 1
        levels[key][1] += power[name]
        levels[key][2] += rises(record["in"]) / cycles
        levels[key][3] += record["gate"] is not None
    for key in sorted(levels):
        count, value, activity, gated = levels[key]
        print("%-8s %-6d %-8s %8d %10.3f %12.3f %10d" % (key[0], key[1], key[2], count, value, activity / count, gated))

    ungated = [name for name, record in records.items() if record["kind"] in ("buffer", "gate")
               and record["gate"] is None]
    print()
    print("ungated part of the trees (buffers up to the first gates, and those gates): %d cells, %.3f mW"
          % (len(ungated), sum(power[name] for name in ungated)))

    # gates: flops behind each, how often open, and the flops clocked without a change of data
    flops_behind = collections.defaultdict(list)
    buffers_behind = collections.Counter()
    buffer_power_behind = collections.Counter()
    for name, record in records.items():
        if record["kind"] == "flop":
            flops_behind[record["gate"]].append(name)
        elif record["kind"] == "buffer" and record["gate"] is not None:
            buffers_behind[record["gate"]] += 1
            buffer_power_behind[record["gate"]] += power[name]
    gates = [name for name, record in records.items() if record["kind"] == "gate"]
    rows = []
    for gate in gates:
        flops = flops_behind.get(gate, [])
        edges = sum(rises(records[flop]["in"]) for flop in flops)
        changes = sum(toggles.get(design.net(flop, "QN"), 0) for flop in flops)
        rows.append({"gate": gate, "unit": owner(gate), "level": records[gate]["level"], "flops": len(flops),
                     "buffers": buffers_behind[gate], "open": rises(records[gate]["out"]) / cycles,
                     "clocked": rises(records[gate]["in"]) / cycles,
                     "idle_edges": edges - changes, "edges": edges,
                     "power": power[gate] + buffer_power_behind[gate] + sum(power.get(flop, 0.0) for flop in flops)})

    sizes = collections.Counter()
    for row in rows:
        bucket = "1" if row["flops"] <= 1 else "2-4" if row["flops"] <= 4 else "5-8" if row["flops"] <= 8 else \
            "9-16" if row["flops"] <= 16 else "17-32" if row["flops"] <= 32 else "33+"
        sizes[bucket] += 1
    print()
    print("gates by flops directly behind: " + ", ".join("%s: %d" % (bucket, sizes[bucket])
                                                       for bucket in ("1", "2-4", "5-8", "9-16", "17-32", "33+")))
    print("gates with a buffer behind: %d of %d, %d buffers, %.3f mW"
          % (sum(1 for row in rows if row["buffers"]), len(rows), sum(buffers_behind.values()),
             sum(buffer_power_behind.values())))

    print()
    print("%-22s %6s %8s %9s %11s %12s %12s" % ("gates by unit", "gates", "flops", "buffers", "open share",
                                                "flop edges", "idle edges"))
    by_gate_unit = collections.defaultdict(list)
    for row in rows:
        by_gate_unit[row["unit"]].append(row)
    for unit in sorted(by_gate_unit):
        group = by_gate_unit[unit]
        clocked = [row for row in group if row["clocked"] > 0]
        open_share = (sum(row["open"] for row in clocked) / sum(row["clocked"] for row in clocked)) if clocked else 0.0
        print("%-22s %6d %8d %9d %11.3f %12.0f %12.0f" % (unit, len(group), sum(row["flops"] for row in group),
                                                         sum(row["buffers"] for row in group), open_share,
                                                         sum(row["edges"] for row in group),
                                                         sum(row["idle_edges"] for row in group)))

    flops = [name for name, record in records.items() if record["kind"] == "flop"]
    edges = sum(rises(records[flop]["in"]) for flop in flops)
    changes = sum(toggles.get(design.net(flop, "QN"), 0) for flop in flops)
    direct = [flop for flop in flops if records[flop]["gate"] is None]
    print()
    print("flops %d, %d behind no gate; clock edges at flops %.0f (%.1f a cycle), data changes %.0f, "
          "edges without a change %.0f (%.1f%%)" % (len(flops), len(direct), edges, edges / cycles, changes,
                                                   edges - changes, 100.0 * (edges - changes) / max(edges, 1)))

    if arguments.gates_out:
        with open(arguments.gates_out, "w") as out:
            out.write("gate\tunit\tlevel\tflops\tbuffers\topen_per_cycle\tclocked_per_cycle\tflop_edges\t"
                      "idle_edges\tpower_mw\n")
            for row in sorted(rows, key=lambda row: -row["power"]):
                out.write("%s\t%s\t%d\t%d\t%d\t%.4f\t%.4f\t%.0f\t%.0f\t%.4f\n" % (
                    row["gate"], row["unit"], row["level"], row["flops"], row["buffers"], row["open"],
                    row["clocked"], row["edges"], row["idle_edges"], row["power"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
