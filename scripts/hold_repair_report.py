#!/usr/bin/env python3
"""Hold-repair cells of a routed layout by the stage that added them and the cause of the miss that each serves.

usage: hold_repair_report.py --stage cts=CTS.def,CTS.hold_ends.txt --stage groute=... --stage eco=...
                             --final ECO.def --lef CELLS.lef ... [--power sort=WINDOW.instances.json ...]
                             [--ends-out ENDS.tsv]

Each stage's hold ends are the layout tool's report of every end below the stage's hold margin, written just before
its hold repair, with both clock paths expanded. A hold-repair cell is one whose name the repair gave (hold*), or one of the flow's own on the west inputs
(west_hold*). It
is traced downstream through other hold-repair cells to the ends that it delays, and takes the class of the worst
of them in the reports. A cell whose ends are in no report is classed by its ends' pins alone.
"""

import argparse
import collections
import re
import statistics
import sys

from netlist_reader import NetlistError, read_def, unescape_def

CLASSES = ("SRAM input", "scan shift", "west port", "east port", "test port", "APB port", "reset", "crossing",
           "register to register")
WEST_PORTS = re.compile(r"^rr_")
EAST_PORTS = re.compile(r"^st\d_")
TEST_PORTS = re.compile(r"^(scan_in|scan_out|scan_en|test_mode)")
RESET_PORTS = ("rst_n", "presetn")
ROW = re.compile(r"^\s*(-?\d+\.\d)?\s+(-?\d+\.\d)\s+(?:([v^])\s+)?(.+?)\s*$")
OUTPUT_PINS = ("Y", "YN", "QN", "Q", "CON", "SN", "GCLK")


def rows_of(lines):
    rows = []
    for line in lines:
        match = ROW.match(line)
        if match:
            delta, time, _, text = match.groups()
            rows.append((float(delta) if delta else None, float(time), text))
    return rows


def pin_of(text):
    return text.split(" (")[0]


def port_class(name):
    if WEST_PORTS.match(name):
        return "west port"
    if EAST_PORTS.match(name):
        return "east port"
    if TEST_PORTS.match(name):
        return "test port"
    if name in RESET_PORTS:
        return "reset"
    return "APB port"


def parse_ends(path):
    """Every end of one report, with its slack and the parts of its hold check."""
    text = open(path).read()
    ends = []
    for block in text.split("Startpoint: ")[1:]:
        head, found, body = block.partition(" Delay   Time   Description")
        if not found:
            raise NetlistError("%s: a path without its table" % path)
        start = head.split()[0]
        clocks = re.findall(r"clocked by (\S+?)\)", head)
        end = re.search(r"Endpoint: (\S+)", head).group(1)
        corner = re.search(r"Corner: (\S+)", head).group(1)
        lines = body.splitlines()
        arrival_index = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required_index = next(i for i, line in enumerate(lines) if line.strip().endswith("data required time"))
        data = rows_of(lines[:arrival_index])
        capture = rows_of(lines[arrival_index + 1:required_index])
        arrival = float(lines[arrival_index].split()[0])
        required = float(lines[required_index].split()[0])
        slack = next(float(line.split()[0]) for line in lines[required_index:] if "slack" in line)

        # launch: the start's clock pin, or the reference pin ahead of an input's external delay
        from_port = any(row[2] == "input external delay" for row in data)
        if from_port:
            index = next(i for i, row in enumerate(data) if row[2] == "input external delay")
            launch = data[index - 1][1]
            launch_delay = data[index][0]
            data_start = data[index][1]
        else:
            index = next(i for i, row in enumerate(data) if pin_of(row[2]).startswith(start + "/"))
            launch = data[index][1]
            launch_delay = data[index + 1][0]
            data_start = data[index + 1][1]
        end_pin = pin_of(data[-1][2])

        # capture: the end's clock pin, then uncertainty, pessimism removal and the hold time or external delay
        parts = {"clock uncertainty": 0.0, "clock reconvergence pessimism": 0.0, "library hold time": 0.0,
                 "output external delay": 0.0}
        clock_rows = []
        for delta, time, row_text in capture:
            if row_text in parts:
                parts[row_text] = delta
            elif "/" in row_text or row_text.endswith("(in)"):
                clock_rows.append(time)
        capture_clock = clock_rows[-1] if clock_rows else 0.0
        to_port = "/" not in end_pin and end_pin == end
        ends.append({
            "corner": corner, "start": start, "end": end, "end_pin": end_pin, "slack": slack,
            "start_clock": clocks[0] if clocks else "", "end_clock": clocks[1] if len(clocks) > 1 else "",
            "from_port": from_port, "to_port": to_port, "launch": launch, "launch_delay": launch_delay,
            "data": arrival - data_start, "capture": capture_clock,
            "uncertainty": parts["clock uncertainty"], "pessimism": parts["clock reconvergence pessimism"],
            "requirement": parts["library hold time"] - parts["output external delay"], "arrival": arrival,
            "required": required,
        })
    return ends


def end_class(end, macros):
    if end["start_clock"] and end["end_clock"] and end["start_clock"] != end["end_clock"]:
        return "crossing"
    if end["from_port"]:
        return port_class(end["start"])
    if end["to_port"]:
        return port_class(end["end"])
    if end["end_pin"].rsplit("/", 1)[0] in macros:
        return "SRAM input"
    if end["end_pin"].endswith("/SI"):
        return "scan shift"
    if "reset" in end["start"]:
        return "reset"
    return "register to register"


def read_components(path):
    cells = {}
    with open(path) as handle:
        inside = False
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                break
            if inside:
                statement += words
                if statement[-1] == ";":
                    if statement[0] == "-":
                        cells[unescape_def(statement[1])] = statement[2]
                    statement = []
    if not cells:
        raise NetlistError("no COMPONENTS in %s" % path)
    return cells


def read_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_power(path):
    import json
    report = json.loads(open(path).read().replace("\\", ""))
    return {entry["name"]: entry["total"] * 1e3 for entry in report}


def is_hold_cell(name, master):
    return name.startswith(("hold", "west_hold")) and master.startswith("BUF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, help="NAME=STAGE.def,HOLD_ENDS.txt")
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", action="append", default=[], help="WINDOW=INSTANCES.json")
    parser.add_argument("--ends-out")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.final)
        stages = []
        for entry in arguments.stage:
            name, files = entry.split("=", 1)
            layout, report = files.split(",")
            stages.append((name, read_components(layout), parse_ends(report)))
        powers = [(entry.split("=", 1)[0], read_power(entry.split("=", 1)[1])) for entry in arguments.power]
    except (NetlistError, OSError, StopIteration, AttributeError, ValueError) as error:
        print("ERROR %s" % (error or "a report line that could not be read"))
        return 1
    areas = read_areas(arguments.lef)
    macros = {name for name, master in design.cells.items() if master.startswith("fake")}

    # worst miss of each end in each stage's report, over its scenes
    worst = {}
    for stage, _, ends in stages:
        for end in ends:
            end["class"] = end_class(end, macros)
            key = (stage, end["end_pin"])
            if key not in worst or end["slack"] < worst[key]["slack"]:
                worst[key] = end

    # stage of each hold-repair cell of the final layout
    final_cells = {name: master for name, master in design.cells.items() if is_hold_cell(name, master)}
    added = {}
    for stage, cells, _ in stages:
        for name, master in cells.items():
            if is_hold_cell(name, master) and name not in added:
                added[name] = stage
    removed = collections.Counter(added[name] for name in added if name not in final_cells)
    missing = [name for name in final_cells if name not in added]
    if missing:
        print("ERROR %d hold cells of the final layout are in no stage's layout, such as %s" % (len(missing), missing[0]))
        return 1

    # ends that each cell delays, through logic up to a few cells deep
    output_ports = collections.defaultdict(list)
    for port, port_net in design.port_nets.items():
        if design.ports[port] == "output":
            output_ports[port_net].append(port)
    endpoint_masters = ("SDF", "DFF", "DHL", "DLL", "ICG", "fake")

    def loads(cell, depth=0):
        found = []
        for pin, net in design.pins.get(cell, {}).items():
            if pin not in OUTPUT_PINS:
                continue
            found += output_ports.get(net, [])
            for load, load_pin in design.members.get(net, []):
                if load == cell or load_pin in OUTPUT_PINS:
                    continue
                if design.cells.get(load, "").startswith(endpoint_masters):
                    found.append("%s/%s" % (load, load_pin))
                elif depth < 6:
                    found += loads(load, depth + 1)
        return found

    table = collections.defaultdict(lambda: collections.Counter())
    area = collections.defaultdict(float)
    power = collections.defaultdict(lambda: collections.defaultdict(float))
    unmatched = 0
    for cell, master in final_cells.items():
        stage = added[cell]
        ends = set(loads(cell))
        matches = [worst[(name, pin)] for pin in ends for name, _, _ in stages if (name, pin) in worst]
        if matches:
            kind = min(matches, key=lambda end: end["slack"])["class"]
        else:
            unmatched += 1
            pin = min(ends) if ends else ""
            owner = pin.rsplit("/", 1)[0]
            if "/" not in pin:
                kind = port_class(pin)
            elif owner in macros:
                kind = "SRAM input"
            elif pin.endswith("/SI"):
                kind = "scan shift"
            else:
                kind = "register to register"
        table[kind][stage] += 1
        area[kind] += areas.get(master, 0.0)
        for window, values in powers:
            power[kind][window] += values.get(cell, 0.0)

    stage_names = [name for name, _, _ in stages]
    windows = [window for window, _ in powers]
    print("hold-repair cells of %s by class and the stage that added them" % arguments.final)
    header = "%-22s" % "class" + "".join("%8s" % name for name in stage_names) + "%8s%10s" % ("all", "um2")
    header += "".join("%12s" % ("%s mW" % window) for window in windows)
    print(header)
    totals = collections.Counter()
    for kind in CLASSES:
        if kind not in table:
            continue
        line = "%-22s" % kind + "".join("%8d" % table[kind][name] for name in stage_names)
        line += "%8d%10.1f" % (sum(table[kind].values()), area[kind])
        line += "".join("%12.4f" % power[kind][window] for window in windows)
        print(line)
        totals.update(table[kind])
    line = "%-22s" % "all" + "".join("%8d" % totals[name] for name in stage_names)
    line += "%8d%10.1f" % (sum(totals.values()), sum(area.values()))
    line += "".join("%12.4f" % sum(power[kind][window] for kind in power) for window in windows)
    print(line)
    print("added by a stage and removed later: " + ", ".join("%s %d" % (name, removed[name]) for name in stage_names))
    print("cells whose ends are in no report, classed by their pins: %d" % unmatched)
    print("masters: " + ", ".join("%s %d" % item for item in sorted(collections.Counter(final_cells.values()).items())))

    # misses before each repair, by class: count, slack and the median parts of the check
    print()
    print("ends below the margin before each stage's repair, by class (ps; medians, worst slack)")
    print("%-8s %-22s %6s %8s %8s %8s %8s %8s %8s %8s %8s" % ("stage", "class", "ends", "worst", "slack", "launch",
                                                             "clk-q", "data", "capture", "crpr", "hold"))
    for stage in stage_names:
        by_class = collections.defaultdict(list)
        for (name, _), end in worst.items():
            if name == stage:
                by_class[end["class"]].append(end)
        for kind in CLASSES:
            ends = by_class.get(kind)
            if not ends:
                continue
            median = lambda key: statistics.median(end[key] for end in ends)
            print("%-8s %-22s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" % (
                stage, kind, len(ends), min(end["slack"] for end in ends), median("slack"), median("launch"),
                median("launch_delay"), median("data"), median("capture"), median("pessimism"), median("requirement")))

    if arguments.ends_out:
        with open(arguments.ends_out, "w") as out:
            keys = ("corner", "class", "start", "end_pin", "slack", "launch", "launch_delay", "data", "capture",
                    "uncertainty", "pessimism", "requirement")
            out.write("stage\t" + "\t".join(keys) + "\n")
            for (stage, _), end in sorted(worst.items(), key=lambda item: (item[0][0], item[1]["slack"])):
                out.write(stage + "\t" + "\t".join(str(end[key]) for key in keys) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
