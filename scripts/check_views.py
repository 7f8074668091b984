#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import glob
import gzip
import os
import re
import sys
import tkinter
import tomllib
from pathlib import Path

failures = []


def verdict(passed, text):
    print(("PASS " if passed else "FAIL ") + text)
    if not passed:
        failures.append(text)


def note(text):
    print("note: " + text)


def same(a, b, tolerance=0.0005):
    return abs(a - b) <= tolerance


def rect_text(rect):
    return "(%.3f %.3f) (%.3f %.3f)" % rect


# layout settings

# A derivative's settings are read over the base's in the order given, and only the files named.
def read_settings(paths):
    tcl = tkinter.Tcl()
    tcl.eval("unset -nocomplain ::env(FLOW_VARIANT)")
    for path in paths:
        tcl.eval("source {%s}" % os.path.abspath(path))
    settings = {name: tcl.eval("set %s" % name) for name in ("pin_layer_horizontal", "pin_layer_vertical", "signal_layers")}
    for name in ("west_ports", "east_ports", "grid_layers", "macro_masters", "asynchronous_ports"):
        settings[name] = tcl.splitlist(tcl.eval("set %s" % name))
    settings["scan_chain_count"] = int(tcl.eval("set scan_chain_count"))
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# DEF of the final layout

DEF_ORIENTATION = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pin(tokens, scale):
    pin = {"name": tokens[1], "net": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    layers = []
    position = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "NET":
            pin["net"] = tokens[index + 1]
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "PORT":
            if position:
                pin["shapes"] += place_shapes(layers, position, scale)
            layers, position = [], None
        elif token == "LAYER":
            numbers = [t for t in tokens[index + 2:index + 10] if t not in ("(", ")")]
            layers.append((tokens[index + 1], [int(n) for n in numbers[:4]]))
        elif token in ("PLACED", "FIXED", "COVER"):
            position = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        index += 1
    if position:
        pin["shapes"] += place_shapes(layers, position, scale)
    return pin


def place_shapes(layers, position, scale):
    x0, y0, orientation = position
    shapes = []
    for layer, (x1, y1, x2, y2) in layers:
        corners = [DEF_ORIENTATION[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
        xs = sorted(x0 + x for x, _ in corners)
        ys = sorted(y0 + y for _, y in corners)
        shapes.append((layer, (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
    return shapes


def special_stripes(statement, scale):
    # straight two-point wires, which is all the straps are
    stripes = []
    segments = re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]
    for segment in segments:
        tokens = segment.split()
        if len(tokens) < 2 or not tokens[1].isdigit():
            continue
        layer, width = tokens[0], int(tokens[1])
        segment = segment.replace(";", " ").strip()
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        if len(points) != 2 or not segment.endswith(")"):
            continue
        (xa, ya), (xb, yb) = points
        xa, ya = int(xa), int(ya)
        xb = xa if xb == "*" else int(xb)
        yb = ya if yb == "*" else int(yb)
        half = width / 2
        if xa == xb:
            rect = (xa - half, min(ya, yb), xa + half, max(ya, yb))
        elif ya == yb:
            rect = (min(xa, xb), ya - half, max(xa, xb), ya + half)
        else:
            continue
        stripes.append((layer, tuple(v / scale for v in rect)))
    return stripes


def read_def(path):
    layout = {"pins": {}, "stripes": {}, "net_loads": {}}
    scale = 1000.0
    section = None
    statement = []
    net_header = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    layout["design"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout["die"] = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
                elif stripped.split(" ")[0] in ("PINS", "SPECIALNETS", "NETS"):
                    section = stripped.split(" ")[0]
                    statement = []
                continue
            if stripped == "END " + section:
                if net_header is not None:
                    record_net(layout, net_header)
                    net_header = None
                section = None
                continue
            if section == "NETS":
                # a net's connections run up to its first '+' or ';'
                if stripped.startswith("- "):
                    if net_header is not None:
                        record_net(layout, net_header)
                    net_header = stripped
                elif net_header is not None and stripped.startswith("("):
                    net_header += " " + stripped
                elif net_header is not None:
                    record_net(layout, net_header)
                    net_header = None
                if net_header is not None and ("+" in net_header or net_header.endswith(";")):
                    record_net(layout, net_header)
                    net_header = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            if section == "PINS":
                pin = def_pin(text.replace(";", " ").split(), scale)
                layout["pins"][pin["name"]] = pin
            elif section == "SPECIALNETS":
                name = text.split()[1]
                layout["stripes"][name] = special_stripes(text, scale)
    layout["scale"] = scale
    return layout


def record_net(layout, header):
    header = header.split("+")[0].split(";")[0]
    name = header.split()[1]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)
    layout["net_loads"][name] = sum(1 for owner, _ in connections if owner != "PIN")


# LEF abstract

def read_lef(path, design):
    tokens = re.findall(r"[^\s;]+|;", Path(path).read_text())
    macro = {"pins": {}, "obstructions": {}}
    index = 0
    inside = False
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            inside = tokens[index + 1] == design
            index += 2
            continue
        if not inside:
            index += 1
            continue
        if token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 4
        elif token == "PIN":
            name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
            layer = None
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif tokens[index] == "USE":
                    pin["use"] = tokens[index + 1]
                elif tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                elif tokens[index] == "RECT":
                    pin["shapes"].append((layer, tuple(float(v) for v in tokens[index + 1:index + 5])))
                    index += 4
                index += 1
            macro["pins"][name] = pin
            index += 2
        elif token == "OBS":
            index += 1
            layer = None
            while tokens[index] != "END":
                if tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                    index += 1
                elif tokens[index] == "RECT":
                    rect = tuple(float(v) for v in tokens[index + 1:index + 5])
                    macro["obstructions"].setdefault(layer, []).append(rect)
                    index += 4
                index += 1
            index += 1
        elif token == "END" and tokens[index + 1] == design:
            break
        else:
            index += 1
    return macro


def covered(rects, area):
    # union of rectangles against the area, on the grid of their own edges
    xs = sorted({area[0], area[2]} | {v for r in rects for v in (r[0], r[2]) if area[0] < v < area[2]})
    ys = sorted({area[1], area[3]} | {v for r in rects for v in (r[1], r[3]) if area[1] < v < area[3]})
    for x_low, x_high in zip(xs, xs[1:]):
        for y_low, y_high in zip(ys, ys[1:]):
            x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\s+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if t.strip() and not t.startswith("/*") and t != "\\\n"]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        if tokens[index + 1] == ":":
            stack[-1].attributes[name] = unquote(tokens[index + 2])
            index += 3
            continue
        if tokens[index + 1] != "(":
            raise ValueError("unexpected Liberty token %s after %s" % (tokens[index + 1], name))
        index += 2
        args = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(unquote(tokens[index]))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, []).append(args)
    return root.groups[0]


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        return parse_liberty(source.read())


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.all("pin"):
                pins[member.args[0]] = member
    return pins


def interpolate(axis, values, x):
    # linear inside the table, held at its ends
    if len(axis) == 1:
        return values[0]
    x = min(max(x, axis[0]), axis[-1])
    i = min(bisect.bisect_right(axis, x) - 1, len(axis) - 2)
    share = (x - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + share * (values[i + 1] - values[i])


def lookup(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    axes = []
    for n in (1, 2):
        variable = template.attributes.get("variable_%d" % n) if template else None
        if variable is None:
            break
        index = table.attributes.get("index_%d" % n) or template.attributes.get("index_%d" % n)
        axes.append((variable, [float(v) for v in index[0][0].split(",")]))
    rows = [[float(v) for v in row.split(",")] for row in table.attributes["values"][0]]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[axes[0][0]])
    across = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], across, point[axes[0][0]])


def arcs(pin, kind):
    return [group for group in pin.all("timing") if group.attributes.get("timing_type") == kind]


def table_values(arc, names, templates, point):
    return [lookup(table, templates, point) for table in arc.groups if table.kind in names]


# constraints

def read_constraints(path, ports):
    constraints = {"clocks": {}, "uncertainty": {}, "input": {}, "output": {}, "case": {}, "load": {}, "driver": {},
                   "derate": {}, "exceptions": []}
    tcl = tkinter.Tcl()

    def objects(kind, patterns):
        found = []
        for pattern in tcl.splitlist(patterns):
            if kind == "port":
                exact = [pattern] if pattern in ports else []
                wildcard = glob.escape(pattern).replace("[*]", "*").replace("[?]", "?")
                found += exact or [name for name in ports if fnmatch.fnmatchcase(name, wildcard)]
            else:
                found.append(pattern)
        return " ".join("{%s:%s}" % (kind, name) for name in found)

    def names(values, kind):
        result = []
        for value in values:
            for item in tcl.splitlist(value):
                if item.startswith(kind + ":"):
                    result.append(item[len(kind) + 1:])
        return result

    def options(args, flags, valued):
        found, rest = {}, []
        index = 0
        while index < len(args):
            if args[index] in valued:
                found[args[index]] = args[index + 1]
                index += 2
                continue
            if args[index] in flags:
                found[args[index]] = True
            elif args[index].startswith("-"):
                raise ValueError("%s: option %s is not understood by the views check" % (path, args[index]))
            else:
                rest.append(args[index])
            index += 1
        return found, rest

    def get_ports(*args):
        return objects("port", " ".join(a for a in args if not a.startswith("-")))

    def all_inputs():
        return " ".join("{port:%s}" % name for name, direction in ports.items() if direction == "INPUT")

    def all_outputs():
        return " ".join("{port:%s}" % name for name, direction in ports.items() if direction == "OUTPUT")

    def create_clock(*args):
        found, rest = options(args, [], ["-name", "-period", "-waveform"])
        sources = names(rest, "port")
        constraints["clocks"][found.get("-name", sources[0])] = {"period": float(found["-period"]), "ports": sources}
        return ""

    def set_clock_uncertainty(*args):
        found, rest = options(args, ["-setup", "-hold"], [])
        value = float(rest[0])
        for check in ("-setup", "-hold"):
            if check in found or ("-setup" not in found and "-hold" not in found):
                constraints["uncertainty"][check[1:]] = value
        return ""

    def port_delay(direction):
        def command(*args):
            found, rest = options(args, ["-max", "-min", "-add_delay"], ["-clock", "-reference_pin"])
            value = float(rest[0])
            for port in names(rest[1:], "port"):
                entry = constraints[direction].setdefault(port, {})
                entry["clock"] = found["-clock"]
                for bound in ("max", "min"):
                    if "-" + bound in found or ("-max" not in found and "-min" not in found):
                        entry[bound] = value
            return ""
        return command

    def set_case_analysis(value, *objects_):
        for port in names(objects_, "port"):
            constraints["case"][port] = value
        return ""

    def set_load(value, *objects_):
        for port in names(objects_, "port"):
            constraints["load"][port] = float(value)
        return ""

    def set_driving_cell(*args):
        found, rest = options(args, [], ["-lib_cell", "-pin"])
        for port in names(rest, "port"):
            constraints["driver"][port] = (found["-lib_cell"], found.get("-pin"))
        return ""

    def set_timing_derate(*args):
        found, rest = options(args, ["-early", "-late", "-cell_delay", "-net_delay"], [])
        if len(rest) == 1:
            for timing in ("-early", "-late"):
                for kind in ("-cell_delay", "-net_delay"):
                    if timing in found and kind in found:
                        constraints["derate"][(timing[1:], kind[1:])] = float(rest[0])
        return ""

    def exception(kind):
        def command(*args):
            found, rest = options(args, ["-setup", "-hold", "-ignore_clock_latency"], ["-from", "-to", "-through"])
            constraints["exceptions"].append({
                "kind": kind, "hold_only": "-hold" in found, "setup_only": "-setup" in found,
                "from_ports": names([found.get("-from", "")], "port"), "to_ports": names([found.get("-to", "")], "port"),
                "to": found.get("-to", ""), "through": found.get("-through", ""),
                "value": float(rest[0]) if rest else None})
            return ""
        return command

    commands = {
        "get_ports": get_ports,
        "get_pins": lambda *args: objects("pin", " ".join(a for a in args if not a.startswith("-"))),
        "get_cells": lambda *args: objects("cell", " ".join(a for a in args if not a.startswith("-"))),
        "get_lib_cells": lambda *args: objects("lib_cell", " ".join(a for a in args if not a.startswith("-"))),
        "get_clocks": lambda *args: objects("clock", " ".join(a for a in args if not a.startswith("-"))),
        "all_clocks": lambda: " ".join("{clock:%s}" % name for name in constraints["clocks"]),
        "all_inputs": all_inputs,
        "all_outputs": all_outputs,
        "create_clock": create_clock,
        "set_clock_uncertainty": set_clock_uncertainty,
        "set_propagated_clock": lambda *args: "",
        "set_input_delay": port_delay("input"),
        "set_output_delay": port_delay("output"),
        "set_case_analysis": set_case_analysis,
        "set_load": set_load,
        "set_driving_cell": set_driving_cell,
        "set_timing_derate": set_timing_derate,
        "set_max_delay": exception("max_delay"),
        "set_min_delay": exception("min_delay"),
        "set_false_path": exception("false_path"),
        "set_multicycle_path": exception("multicycle"),
    }
    tcl.eval("proc unknown {args} { error \"not a constraint command the views check knows: $args\" }")
    for name, command in commands.items():
        tcl.createcommand(name, command)
    tcl.eval("source {%s}" % path)
    return constraints


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    sides = []
    if same(x1, die[0]):
        sides.append("west")
    if same(x2, die[2]):
        sides.append("east")
    if same(y1, die[1]):
        sides.append("south")
    if same(y2, die[3]):
        sides.append("north")
    return sides


def expected_side(name, settings):
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["west_ports"]):
        return "west"
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["east_ports"]):
        return "east"
    return "south"


# checks

def check_abstract(lef, layout, settings, config):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    verdict(same(lef["size"][0], width) and same(lef["size"][1], height),
            "LEF size %.3f x %.3f um, DEF die %.3f x %.3f um" % (lef["size"] + (width, height)))

    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    verdict(lef_signals == def_signals, "%d signal pins in the LEF, %d ports in the DEF%s" % (
        len(lef_signals), len(def_signals),
        "" if lef_signals == def_signals else ", differing in " + " ".join(sorted(lef_signals ^ def_signals)[:10])))

    # each port on its edge and layer, as the layout has it
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "south": settings["pin_layer_vertical"]}
    problems = []
    sides = {}
    for name in sorted(lef_signals & def_signals):
        lef_pin, def_pin_ = lef["pins"][name], layout["pins"][name]
        side = expected_side(name, settings)
        sides.setdefault(side, []).append(name)
        if lef_pin["direction"] != def_pin_["direction"]:
            problems.append("%s is %s in the LEF and %s in the DEF" % (name, lef_pin["direction"], def_pin_["direction"]))
        if len(lef_pin["shapes"]) != 1 or len(def_pin_["shapes"]) != 1:
            problems.append("%s has %d LEF and %d DEF shapes" % (name, len(lef_pin["shapes"]), len(def_pin_["shapes"])))
            continue
        (lef_layer, lef_rect), (def_layer, def_rect) = lef_pin["shapes"][0], def_pin_["shapes"][0]
        if lef_layer != layers[side] or def_layer != layers[side]:
            problems.append("%s on %s in the LEF and %s in the DEF, not %s" % (name, lef_layer, def_layer, layers[side]))
        if side not in edge_of(lef_rect, (0, 0, width, height)):
            problems.append("%s at %s is off the %s edge in the LEF" % (name, rect_text(lef_rect), side))
        if side not in edge_of(def_rect, die):
            problems.append("%s at %s is off the %s edge in the DEF" % (name, rect_text(def_rect), side))
        shifted = (def_rect[0] - die[0], def_rect[1] - die[1], def_rect[2] - die[0], def_rect[3] - die[1])
        if not all(same(a, b) for a, b in zip(lef_rect, shifted)):
            problems.append("%s at %s in the LEF and %s in the DEF" % (name, rect_text(lef_rect), rect_text(shifted)))
    for problem in problems[:20]:
        print("  " + problem)
    summary = ", ".join("%s %d on %s" % (side, len(sides.get(side, [])), layers[side]) for side in ("west", "east", "south"))
    verdict(not problems, "signal pins on the edge and layer of the DEF (%s)%s" % (
        summary, "" if not problems else ", %d faults" % len(problems)))

    # obstructions
    top_signal = max(layer_number(name) for name in re.findall(r"M\d+", settings["signal_layers"]))
    for number in range(1, top_signal + 1):
        layer = "M%d" % number
        rects = lef["obstructions"].get(layer, [])
        verdict(bool(rects) and covered(rects, (0, 0, width, height)),
                "obstruction on %s covers the whole block (%d rectangles)" % (layer, len(rects)))

    # supplies
    grid_layers = settings["grid_layers"]
    feed_layer = max(grid_layers, key=layer_number)
    sources = config.get("power", {}).get("sources", {})
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(rail)
        if pin is None:
            verdict(False, "supply pin %s in the LEF" % rail)
            continue
        layers_used = sorted({layer for layer, _ in pin["shapes"]})
        def_shapes = sorted(rect for layer, rect in layout["pins"].get(rail, {"shapes": []})["shapes"] if layer == feed_layer)
        lef_shapes = sorted(rect for layer, rect in pin["shapes"] if layer == feed_layer)
        stripes = sorted(rect for layer, rect in layout["stripes"].get(rail, []) if layer == feed_layer)
        verdict(pin["use"] == use and set(layers_used) <= set(grid_layers) and feed_layer in layers_used,
                "%s is a %s pin on %s only (grid layers %s)" % (rail, pin["use"], " ".join(layers_used), " ".join(grid_layers)))
        verdict(len(lef_shapes) == len(def_shapes) == len(stripes) > 0
                and all(all(same(a, b, 0.001) for a, b in zip(r, s)) for r, s in zip(lef_shapes, def_shapes))
                and all(all(same(a, b, 0.001) for a, b in zip(r, s)) for r, s in zip(lef_shapes, stripes)),
                "%s: %d pin shapes on %s, equal to the DEF's %d pin shapes and %d straps" % (
                    rail, len(lef_shapes), feed_layer, len(def_shapes), len(stripes)))
        for layer in grid_layers:
            if layer == feed_layer:
                continue
            count = sum(1 for stripe_layer, _ in layout["stripes"].get(rail, []) if stripe_layer == layer)
            verdict(count > 0 and covered(lef["obstructions"].get(layer, []), (0, 0, width, height)),
                    "%s: %d straps on %s in the DEF, under the LEF's obstruction on %s" % (rail, count, layer, layer))
        points = sources.get(rail, [])
        outside = [p for p in points if not any(
            layer == p[0] and r[0] <= p[1] <= r[2] and r[1] <= p[2] <= r[3] for layer, r in pin["shapes"])]
        verdict(bool(points) and not outside, "%s: %d feed points of the sign-off configuration on its pins%s" % (
            rail, len(points), "" if not outside else ", off them: %s" % outside[:5]))


def model_name(mode, corner):
    return "kookaburra_%s" % corner if mode == "func" else "kookaburra_%s_%s" % (mode, corner)


def check_timing_models(mode, models, constraints, layout, lef, settings, kit, bounds):
    ports = {name: pin["direction"] for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    clocks = {port: name for name, clock in constraints["clocks"].items() for port in clock["ports"]}
    loads = {name: layout["net_loads"].get(layout["pins"][name]["net"]) for name in ports}
    unconnected = {name for name, count in loads.items() if count == 0}
    constant = constraints["case"]
    # a hold exception that names an inner pin does not reach the model, so only one on the port alone counts here
    hold_free = {port for exception in constraints["exceptions"] if exception["hold_only"] and exception["kind"] == "false_path"
                 and not exception["to"] and not exception["through"] for port in exception["from_ports"]}
    # ports bounded by a set_max_delay of their own into an inner pin, the resets into their synchronizers
    bounded = {port: exception["value"] for exception in constraints["exceptions"]
               if exception["kind"] == "max_delay" and exception["to"] for port in exception["from_ports"]}
    derate_late = constraints["derate"].get(("late", "cell_delay"), 1.0)
    derate_early = constraints["derate"].get(("early", "cell_delay"), 1.0)
    setup_uncertainty = constraints["uncertainty"].get("setup", 0.0)
    hold_uncertainty = constraints["uncertainty"].get("hold", 0.0)
    reference = {}

    for corner, path in models.items():
        label = "%s %s" % (mode, corner)
        library = read_liberty(path)
        verdict(library.args[:1] == [model_name(mode, corner)], "%s: library %s in %s" % (
            label, " ".join(library.args), path))
        cells = library.all("cell")
        verdict(len(cells) == 1 and cells[0].args[0] == layout["design"], "%s: %s holds the cell %s" % (
            label, path, " ".join(cell.args[0] for cell in cells)))
        if not cells:
            continue
        cell = cells[0]
        templates = {group.args[0]: group for group in library.groups if group.kind.endswith("template")}

        # the corner of the kit's own libraries
        kit_path = sorted(glob.glob("%s/lib/NLDM/asap7sc7p5t_INVBUF_RVT_%s_nldm_*.lib*" % (kit, corner.upper())))
        if not kit_path:
            verdict(False, "%s: no kit library of the corner under %s" % (label, kit))
            continue
        kit_library = read_liberty(kit_path[0])
        corner_keys = ("nom_voltage", "nom_temperature", "time_unit")
        model_values = [library.attributes.get(key) for key in corner_keys]
        kit_values = [kit_library.attributes.get(key) for key in corner_keys]
        verdict(all(m is not None and k is not None and (m == k or same(float(m), float(k)))
                    for m, k in zip(model_values[:2], kit_values[:2])) and model_values[2] == kit_values[2],
                "%s: %s V, %s C, time unit %s, as the kit's %s library" % (
                    label, model_values[0], model_values[1], model_values[2], corner.upper()))
        capacitance_unit = library.attributes.get("capacitive_load_unit", [["?", "?"]])[0]
        verdict(capacitance_unit == ["1", "fF"] or capacitance_unit == ["1", "ff"],
                "%s: capacitance in %s %s, as the constraints" % (label, *capacitance_unit))

        # every port with its arcs
        pins = liberty_pins(cell)
        supplies = {group.args[0] for group in cell.all("pg_pin")}
        lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        verdict(supplies == lef_supplies, "%s: supply pins %s, LEF %s" % (
            label, " ".join(sorted(supplies)), " ".join(sorted(lef_supplies))))
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        verdict(not missing and not extra, "%s: %d of %d ports in the model%s%s" % (
            label, len(set(ports) & set(pins)), len(ports),
            "" if not missing else ", missing " + " ".join(missing[:10]),
            "" if not extra else ", not in the layout " + " ".join(extra[:10])))

        def drive_transition(port):
            # the transition that the constraints' driving cell gives at the port
            lib_cell, driver_pin = constraints["driver"].get(port, (None, None))
            if lib_cell is None:
                return 0.0
            driver = next((group for group in kit_library.all("cell") if group.args[0] == lib_cell), None)
            if driver is None:
                raise ValueError("driving cell %s is not in %s" % (lib_cell, kit_path[0]))
            output = next(group for group in driver.all("pin") if group.args[0] == (driver_pin or "Y"))
            kit_templates = {g.args[0]: g for g in kit_library.groups if g.kind.endswith("template")}
            load = float(pins[port].attributes.get("capacitance", 0.0)) if port in pins else 0.0
            first = kit_templates[output.all("timing")[0].all("rise_transition")[0].args[0]]
            start = float(first.attributes["index_1"][0][0].split(",")[0])
            values = []
            for arc in output.all("timing"):
                values += table_values(arc, ("rise_transition", "fall_transition"), kit_templates,
                                       {"input_net_transition": start, "total_output_net_capacitance": load})
            return max(values)

        problems = []
        skipped = []
        margins = {}
        port_margins = {}
        latency = {}
        for clock_port, clock in clocks.items():
            pin = pins.get(clock_port)
            if pin is None:
                continue
            transition = drive_transition(clock_port)
            point_clock = {"input_net_transition": transition}
            trees = {kind: arcs(pin, kind) for kind in ("min_clock_tree_path", "max_clock_tree_path")}
            periods = arcs(pin, "minimum_period")
            if pin.attributes.get("clock") != "true" or not trees["min_clock_tree_path"] or not trees["max_clock_tree_path"]:
                problems.append("%s is not a clock pin with its clock tree arcs" % clock_port)
                continue
            early = min(v for arc in trees["min_clock_tree_path"] for v in table_values(arc, ("cell_rise",), templates, point_clock))
            late = max(v for arc in trees["max_clock_tree_path"] for v in table_values(arc, ("cell_rise",), templates, point_clock))
            latency[clock] = (early, late, transition)
            period = constraints["clocks"][clock]["period"]
            minimum = max((v for arc in periods for v in table_values(arc, ("rise_constraint", "fall_constraint"), templates, {})),
                          default=None)
            verdict(minimum is not None and minimum <= period,
                    "%s: %s minimum period %s ps within its period of %.0f ps, insertion %.1f to %.1f ps at %.1f ps" % (
                        label, clock, "none" if minimum is None else "%.2f" % minimum, period, early, late, transition))
            reference.setdefault(("latency", clock), {})[corner] = late

        # ports that the mode holds at a constant have no arc, and no arc starts from them
        related_anywhere = {arc.attributes.get("related_pin") for pin in pins.values() for arc in pin.all("timing")}
        held = sorted(port for port in constant if port in ports)
        faulty = [port for port in held if port not in pins or pins[port].all("timing") or port in related_anywhere]
        if held:
            verdict(not faulty, "%s: %s, held at %s by case analysis, are pins without arcs, and no arc starts from them%s" % (
                label, " and ".join(held), " and ".join(sorted({str(constant[port]) for port in held})),
                "" if not faulty else ", not so for " + " ".join(faulty)))

        for port, direction in sorted(ports.items()):
            pin = pins.get(port)
            if pin is None or port in clocks or port in constant:
                continue
            timing = pin.all("timing")
            if port in unconnected:
                if timing:
                    problems.append("%s has no load in the layout but has arcs" % port)
                skipped.append(port)
                continue
            delay = constraints["input" if direction == "INPUT" else "output"].get(port)
            if delay is None:
                problems.append("%s has no port budget in the constraints" % port)
                continue
            clock = delay["clock"]
            clock_port = constraints["clocks"][clock]["ports"][0]
            if clock not in latency:
                problems.append("%s is timed against %s, which has no clock pin in the model" % (port, clock))
                continue
            early, late, clock_transition = latency[clock]
            related = {arc.attributes.get("related_pin") for arc in timing}
            period = constraints["clocks"][clock]["period"]
            group = "%s %s on %s" % (expected_side(port, settings), "inputs" if direction == "INPUT" else "outputs", clock)
            if direction == "INPUT":
                setup = arcs(pin, "setup_rising")
                hold = arcs(pin, "hold_rising") + arcs(pin, "hold_falling")
                point = {"related_pin_transition": clock_transition, "constrained_pin_transition": drive_transition(port)}
                if port in bounded:
                    # a reset into its synchronizer: the setup figure is the delay into it, within the bound, and no hold
                    figure = max((v for arc in setup for v in table_values(arc, ("rise_constraint", "fall_constraint"), templates, point)),
                                 default=None)
                    verdict(figure is not None and not hold and related == {clock_port} and figure + delay.get("max", 0.0) <= bounded[port],
                            "%s: %s setup %s ps against %s, within its bound of %.0f ps into the synchronizer, %d hold arcs" % (
                                label, port, "none" if figure is None else "%.1f" % figure, clock_port, bounded[port], len(hold)))
                    bounds[(mode, corner, port)] = lambda slew, setup=setup, templates=templates, transition=clock_transition: max(
                        v for arc in setup for v in table_values(arc, ("rise_constraint", "fall_constraint"), templates,
                                                                 {"related_pin_transition": transition, "constrained_pin_transition": slew}))
                    continue
                if not setup or not hold or related != {clock_port}:
                    problems.append("%s lacks setup and hold against %s (has %s)" % (
                        port, clock_port, " ".join(sorted(a.attributes.get("timing_type", "?") for a in timing)) or "none"))
                    continue
                setup_time = max(v for arc in setup for v in table_values(arc, ("rise_constraint", "fall_constraint"), templates, point))
                hold_time = max(v for arc in hold for v in table_values(arc, ("rise_constraint", "fall_constraint"), templates, point))
                setup_margin = period - setup_uncertainty - (late + delay.get("max", 0.0) + setup_time)
                margins.setdefault((group, "setup"), []).append((setup_margin, port, setup_time))
                port_margins.setdefault(port, {})["setup"] = setup_margin
                if port in hold_free:
                    continue
                hold_margin = early + delay.get("min", 0.0) - hold_time - hold_uncertainty
                margins.setdefault((group, "hold"), []).append((hold_margin, port, hold_time))
                port_margins.setdefault(port, {})["hold"] = hold_margin
            else:
                outputs = arcs(pin, "rising_edge")
                through = [arc for arc in timing if arc.attributes.get("timing_type", "combinational") == "combinational"]
                sources = {arc.attributes.get("related_pin") for arc in through}
                if not outputs or related - sources != {clock_port}:
                    problems.append("%s lacks a clock-to-output arc from %s" % (port, clock_port))
                    continue
                load = constraints["load"].get(port, 0.0) + float(pin.attributes.get("capacitance", 0.0))
                point = {"input_net_transition": clock_transition, "total_output_net_capacitance": load}
                early_arcs = [arc for arc in outputs if "sdf_cond" in arc.attributes] or outputs
                late_arcs = [arc for arc in outputs if "sdf_cond" not in arc.attributes] or outputs
                late_delay = max(v for arc in late_arcs for v in table_values(arc, ("cell_rise", "cell_fall"), templates, point))
                early_delay = min(v for arc in early_arcs for v in table_values(arc, ("cell_rise", "cell_fall"), templates, point))
                # the model's delays carry no derate, so the constraints' cell derates go on here as a timer would put them
                setup_margin = period - setup_uncertainty + early - delay.get("max", 0.0) - late_delay * derate_late
                hold_margin = early_delay * derate_early - late - hold_uncertainty + delay.get("min", 0.0)
                margins.setdefault((group, "max delay"), []).append((setup_margin, port, late_delay))
                margins.setdefault((group, "min delay"), []).append((hold_margin, port, early_delay))
                port_margins.setdefault(port, {}).update({"max delay": setup_margin, "min delay": hold_margin})
                reference.setdefault(("output", port), {})[corner] = late_delay

                # paths straight through the unit, from an input budgeted on the same clock
                for source in sorted(sources):
                    budget = constraints["input"].get(source)
                    if budget is None or budget["clock"] != clock:
                        problems.append("%s has a path from %s, which has no budget on %s" % (port, source, clock))
                        continue
                    point = {"input_net_transition": drive_transition(source), "total_output_net_capacitance": load}
                    value = max(v for arc in through if arc.attributes.get("related_pin") == source
                                for v in table_values(arc, ("cell_rise", "cell_fall"), templates, point))
                    margin = period - setup_uncertainty - budget.get("max", 0.0) - value * derate_late - delay.get("max", 0.0)
                    margins.setdefault(("%s to %s" % (source, group), "through"), []).append((margin, port, value))

        for problem in problems[:20]:
            print("  %s: %s" % (label, problem))
        verdict(not problems, "%s: every timed port has its arcs against its clock%s" % (
            label, "" if not problems else ", %d faults" % len(problems)))
        if skipped:
            note("%s: no arcs at %s, as expected, since nothing in the layout reads them" % (label, " ".join(skipped)))

        # scan ports, chain 0 on pclk and the others on clk
        scan_faults = []
        for chain in range(settings["scan_chain_count"]):
            clock_port = "pclk" if chain == 0 else "clk"
            for port, kinds in (("scan_in[%d]" % chain, ("setup_rising", "hold_rising")), ("scan_out[%d]" % chain, ("rising_edge",))):
                pin = pins.get(port)
                budget = constraints["input" if port.startswith("scan_in") else "output"].get(port, {})
                found = {(arc.attributes.get("related_pin"), arc.attributes.get("timing_type")) for arc in pin.all("timing")} if pin else set()
                if budget.get("clock") is None or constraints["clocks"][budget["clock"]]["ports"] != [clock_port] \
                        or not all((clock_port, kind) in found for kind in kinds) or port not in port_margins:
                    scan_faults.append(port)
        worst = {kind: min((values[kind], port) for port, values in port_margins.items() if port.startswith("scan_") and kind in values)
                 for kind in ("setup", "hold", "max delay", "min delay")
                 if any(port.startswith("scan_") and kind in values for port, values in port_margins.items())}
        periods = sorted({constraints["clocks"][name]["period"] for name in constraints["clocks"]})
        verdict(not scan_faults and len(worst) == 4 and all(value >= 0 for value, _ in worst.values()),
                "%s: scan_in and scan_out of %d chains on their clocks (0 on pclk, the others on clk) at %s ps, worst margins %s%s" % (
                    label, settings["scan_chain_count"], " and ".join("%.0f" % p for p in periods),
                    ", ".join("%s %.1f ps at %s" % (kind, value, port) for kind, (value, port) in worst.items()),
                    "" if not scan_faults else ", faults at " + " ".join(scan_faults)))

        # port budgets
        for group, kind in sorted(margins):
            worst_port = min(margins[(group, kind)])
            verdict(worst_port[0] >= 0, "%s: %s, %s: %d ports, worst margin %.1f ps at %s (arc %.1f ps)" % (
                label, group, kind, len(margins[(group, kind)]), worst_port[0], worst_port[1], worst_port[2]))

    # each corner its own figures
    order = [corner for corner in ("ss", "tt", "ff") if corner in models]
    if len(order) > 1:
        out_of_order = [key[1] for key, values in reference.items() if len(values) == len(order)
                        and not all(values[a] > values[b] for a, b in zip(order, order[1:]))]
        outputs = [key for key in reference if key[0] == "output"]
        verdict(bool(outputs) and not out_of_order, "%s: clock-to-output and insertion fall from %s in every one of %d arcs%s" % (
            mode, " > ".join(c.upper() for c in order), len(reference), "" if not out_of_order else
            ", not in " + " ".join(out_of_order[:10])))
        sample = next((key for key in sorted(reference) if key[0] == "output"), None)
        if sample:
            note("%s e.g. %s: %s ps" % (mode, sample[1], " / ".join("%.1f" % reference[sample][c] for c in order)))
    return bounded


# hand-off constraints

MACHINE_PATH = re.compile(r'(?:^|[\s{"\[=])(?:/|~/)[^\s}"\]]*', re.M)


def check_handoff(mode, path):
    text = Path(path).read_text()
    sourced = [line.strip() for line in text.splitlines() if re.match(r"\s*source\b", line)]
    paths = [match.strip(" {\"[=") for match in MACHINE_PATH.findall(text)]
    verdict(not sourced and not paths, "%s: %s sources no file and names no path%s" % (
        mode, path, "" if not sourced and not paths else ", has " + " ".join((sourced + paths)[:5])))
    references = len(re.findall(r"-reference_pin \[get_pins ", text))
    verdict(references > 0 and "at_mean_arrival" not in text and "mean_clock_arrival" not in text,
            "%s: %d port budgets name their reference register, and none is left to work out" % (mode, references))


# timing of the hand-off views against the final stage

def read_final_timing(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\w+)_(ss|tt|ff) (setup|hold) (\S+)", line.strip())
        if match:
            mode, corner, kind, value = match.groups()
            figures[(mode, corner, kind)] = None if value == "none" else float(value)
    return figures


def read_views_timing(path):
    figures, resets = {}, {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"views timing (setup|hold) (\S+)", line.strip())
        if match:
            figures[match.group(1)] = None if match.group(2) == "none" else float(match.group(2))
        match = re.fullmatch(r"reset bound (\S+) (\S+) internal (\S+) slack (\S+) slew (\S+)", line.strip())
        if match:
            resets[match.group(1)] = tuple(float(match.group(n)) for n in (3, 4, 5))
    return figures, resets


def check_views_timing(reference_path, logs, bounds, bounded, tolerance=1.0):
    final = read_final_timing(reference_path) if reference_path and Path(reference_path).is_file() else {}
    verdict(bool(final), "final stage report %s with %d figures" % (reference_path, len(final)))
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            log = logs.get((mode, corner))
            figures, resets = read_views_timing(log) if log and Path(log).is_file() else ({}, {})
            for kind in ("setup", "hold"):
                ours, theirs = final.get((mode, corner, kind)), figures.get(kind)
                verdict(ours is not None and theirs is not None and abs(ours - theirs) <= tolerance,
                        "%s %s %s: final stage %s ps, hand-off views %s ps" % (
                            mode, corner.upper(), kind, "missing" if ours is None else "%.1f" % ours,
                            "missing" if theirs is None else "%.2f" % theirs))
            # the model's setup figure at the transition that the hand-off session gives the port
            for port, bound in sorted(bounded.get(mode, {}).items()):
                internal, slack, slew = resets.get(port, (None, None, None))
                model = bounds.get((mode, corner, port))
                figure = model(slew) if model and slew is not None else None
                verdict(figure is not None and internal is not None and abs(figure - internal) <= tolerance
                        and internal <= bound and slack >= 0,
                        "%s %s %s into its synchronizer at %s ps: model %s ps, hand-off views %s ps, bound %.0f ps" % (
                            mode, corner.upper(), port, "?" if slew is None else "%.1f" % slew,
                            "missing" if figure is None else "%.2f" % figure,
                            "missing" if internal is None else "%.2f" % internal, bound))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="[MODE:]CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--handoff", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--timing", action="append", default=[], metavar="MODE:CORNER=LOG")
    parser.add_argument("--final-timing")
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--kit", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layout = read_def(args.def_path)
    lef = read_lef(args.lef, layout["design"])
    config = tomllib.load(open(args.config, "rb"))
    sdc = dict(entry.split("=", 1) for entry in args.sdc)
    models = {}
    for entry in args.lib:
        key, path = entry.split("=", 1)
        mode, corner = key.split(":", 1) if ":" in key else ("func", key)
        models.setdefault(mode, {})[corner] = path
    logs = {}
    for entry in args.timing:
        key, path = entry.split("=", 1)
        logs[tuple(key.split(":", 1))] = path

    for mode in sdc:
        for corner in ("ss", "tt", "ff"):
            path = models.get(mode, {}).get(corner)
            verdict(path is not None and Path(path).is_file(),
                    "%s timing model at %s: %s" % (mode, corner.upper(), path or "not given"))
        models[mode] = {corner: path for corner, path in models.get(mode, {}).items() if Path(path).is_file()}

    ports = {name: pin["direction"] for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unknown = sorted(name for name in ports if layout["net_loads"].get(layout["pins"][name]["net"]) is None)
    verdict(not unknown, "%d port nets found in the DEF%s" % (
        len(ports) - len(unknown), "" if not unknown else ", not " + " ".join(unknown[:10])))
    constraints = {mode: read_constraints(path, ports) for mode, path in sdc.items()}

    print("abstract %s against %s" % (args.lef, args.def_path))
    if "size" not in lef:
        verdict(False, "no macro %s in %s" % (layout["design"], args.lef))
    else:
        check_abstract(lef, layout, settings, config)

    bounds, bounded = {}, {}
    for mode, path in sdc.items():
        print("%s timing models against %s" % (mode, path))
        bounded[mode] = check_timing_models(mode, models[mode], constraints[mode], layout, lef, settings, args.kit, bounds)
        header = "/* %s:" % " and ".join(bounded[mode])
        for corner, model in models[mode].items():
            if bounded[mode]:
                first = Path(model).read_text().split("\n", 1)[0]
                verdict(first.startswith(header), "%s %s: first line of the model says how its reset arcs were set: %s" % (
                    mode, corner, first[:100]))

    print("hand-off constraints")
    handoff = dict(entry.split("=", 1) for entry in args.handoff)
    for mode in sdc:
        path = handoff.get(mode)
        if path is None or not Path(path).is_file():
            verdict(False, "%s: hand-off constraints %s" % (mode, path or "not given"))
            continue
        check_handoff(mode, path)

    print("timing of the hand-off views against %s" % args.final_timing)
    check_views_timing(args.final_timing, logs, bounds, bounded)

    # what the models leave out
    for mode, path in sdc.items():
        for exception in constraints[mode]["exceptions"]:
            # the reset ports' exceptions reach the models by flow/views.mk, as checked above
            if (exception["to"] or exception["through"]) and not set(exception["from_ports"]) & set(settings["asynchronous_ports"]):
                note("%s: the models leave out %s -from %s -to %s" % (
                    mode, exception["kind"] + (" -hold" if exception["hold_only"] else ""),
                    " ".join(exception["from_ports"]) or "(clock or pins)",
                    exception["to"].replace("pin:", "").replace("clock:", "")))
    single = [macro for macro in settings["macro_masters"]
              if not glob.glob("%s/lib/NLDM/%s_*.lib*" % (args.kit, macro))]
    if single:
        note("%s have one typical view, read at every corner, so paths through them are estimates" % ", ".join(single))

    print("VIEWS CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
