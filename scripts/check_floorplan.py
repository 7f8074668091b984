#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py PLACED.def flow/settings.tcl [CHAINS.txt] [--settings flow/NAME.tcl ...]
Exits 1 and lists every miss. With a third argument, the flops of each scan chain are written there in scan order,
one line each with the chain's number. A derivative's settings are read over the base's in the order given, and
its outline, target utilization and macro edges are taken from them.
"""

import argparse
import bisect
import collections
import os
import re
import sys
import tkinter

TARGET_UTILIZATION = 0.53
ASPECT = (1.5, 1.7)
UTILIZATION_ABOVE_TARGET = 0.06
TAP_REACH_UM = 30.0
MIN_CHANNEL_UM = 10.0
SCAN_CHAINS = 8
MACROS = {"fakeram7_256x32": 2, "fakeram7_128x64": 4, "fakeram7_64x256": 1}
ASYNCHRONOUS_PORTS = ("rst_n", "presetn")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# the two stages of a synchronizer stand side by side: their centres lie at most this far apart
SYNCHRONIZER_MAX_UM = 2.0
# each synchronizer module names its stages meta and sync; the first has its bit index, if any, before the suffix
SYNCHRONIZER_STAGE = re.compile(r"^(?P<unit>.+)\.meta(?P<bit>(\\\[\d+\\\])?)\$_DFF")
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27


SETTING_NAMES = ("target_utilization", "aspect_ratio", "signal_layers", "scan_chain_count", "tap_distance",
                 "macro_halo", "core_sites", "core_rows", "core_margin", "core_margin_top", "child_columns", "child_master",
                 "histogram_edge")
SETTING_LISTS = ("grid_layers",)
OUTLINE_NAMES = ("core_sites", "core_rows", "core_margin", "core_margin_top")


# The files are sourced in order by Tcl, as the flow reads them, and the values are taken after each. FLOW_VARIANT is
# cleared first, so that only the files named are read.
def read_settings(paths, platform):
    tcl = tkinter.Tcl()
    tcl.eval("unset -nocomplain ::env(FLOW_VARIANT)")
    tcl.eval("if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) {%s} }" % platform)
    readings = []
    for path in paths:
        tcl.eval("source {%s}" % os.path.abspath(path))
        settings = {}
        for name in SETTING_NAMES + SETTING_LISTS:
            if tcl.eval("info exists %s" % name) == "1":
                value = tcl.eval("set %s" % name)
                settings[name] = list(tcl.splitlist(value)) if name in SETTING_LISTS else value
        readings.append(settings)
    return readings


def read_lef_sizes(paths):
    sizes = {}
    pin_sides = {}
    for path in paths:
        macro = None
        size = None
        xs = []
        in_pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, size, xs = words[1], None, []
            elif words[0] == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
                sizes[macro] = size
            elif words[0] == "PIN":
                in_pin = words[1]
            elif words[0] == "USE" and in_pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                in_pin = None
            elif words[0] == "RECT" and in_pin:
                xs.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == in_pin:
                in_pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if xs and size:
                    pin_sides[macro] = "west" if sum(xs) / len(xs) < size[0] / 2 else "east"
                macro = None
    return sizes, pin_sides


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": collections.defaultdict(list),
              "special": [], "routed_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]
    section = None
    statement = []
    for line in text.splitlines():
        head = re.match(r"\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", line)
        if head:
            section = head.group(1)
            continue
        if re.match(r"\s*END\s+(COMPONENTS|PINS|NETS|SPECIALNETS)", line):
            section = None
            continue
        if section is None:
            words = line.split()
            if words and words[0] == "ROW":
                design["rows"].append((words[1], float(words[3]) / units, float(words[4]) / units, words[5],
                                       int(words[7]), float(words[11]) / units))
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text_of = " ".join(statement)
        statement = []
        words = text_of.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text_of)
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
            design["components"][name] = (words[2], location)
        elif section == "PINS":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text_of)
            net = re.search(r"\+ NET (\S+)", text_of).group(1)
            design["pins"][name] = (net, (float(place.group(2)) / units, float(place.group(3)) / units) if place else None)
        elif section == "NETS":
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text_of):
                design["nets"][name].append((instance, pin))
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", text_of):
                design["routed_layers"].add(layer)
        elif section == "SPECIALNETS":
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", text_of)[1:]:
                wire = re.match(r"\s*(M\d)\s+\d+\s+\+\s+SHAPE\s+(\w+)((?:\s*\([^)]*\))+)\s*(\w*)", segment)
                if wire and wire.group(3).count("(") == 2:
                    design["special"].append((name, wire.group(1), wire.group(2)))
    return design


class Checker:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def box(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("settings_path")
    parser.add_argument("chains_path", nargs="?")
    parser.add_argument("--settings", action="append", default=[], dest="variants")
    args = parser.parse_intermixed_args()
    def_path = args.def_path
    order = []
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    readings = read_settings([args.settings_path] + args.variants, platform)
    base, settings = readings[0], readings[-1]
    # a derivative may take another master for the four child memories
    child_master = settings.get("child_master", "fakeram7_128x64")
    expected_macros = {child_master if master == "fakeram7_128x64" else master: count for master, count in MACROS.items()}
    lefs = [os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef"))
            if name.startswith("asap7sc7p5t_28_") or name.split(".")[0] in expected_macros]
    sizes, pin_sides = read_lef_sizes(lefs)
    design = read_def(def_path)
    check = Checker()

    # settings
    # The base's target utilization is the specification's. A derivative's slot sets its own, which bounds its
    # utilization below.
    check.expect(float(base.get("target_utilization", 0)) == TARGET_UTILIZATION,
                 f"target_utilization is {base.get('target_utilization')}, not {TARGET_UTILIZATION}")
    target = float(settings.get("target_utilization", 0))
    outline_changed = any(settings.get(name) != base.get(name) for name in OUTLINE_NAMES)
    if args.variants:
        print(f"settings of {' '.join(args.variants)} read over {args.settings_path}: target utilization {target}, "
              f"core {settings.get('core_sites')} sites x {settings.get('core_rows')} rows, "
              f"margin {settings.get('core_margin')} um, top margin {settings.get('core_margin_top')} um")
    check.expect(ASPECT[0] <= float(settings.get("aspect_ratio", 0)) <= ASPECT[1], "aspect_ratio is not about 1.6")
    low, _, high = settings.get("signal_layers", "").partition("-")
    check.expect(low in LAYER_ORDER and high == "M7", f"signal layers {settings.get('signal_layers')} do not end at M7")
    check.expect(settings.get("grid_layers") == ["M8", "M9"], f"grid layers are {settings.get('grid_layers')}, not M8 M9")
    check.expect(int(settings.get("scan_chain_count", 0)) == SCAN_CHAINS, "scan_chain_count is not 8")
    check.expect(float(settings.get("tap_distance", 99)) <= TAP_REACH_UM, "tap_distance exceeds 30 um")
    halo = float(settings.get("macro_halo", 0))
    check.expect(halo > 0, "no macro halo is set")

    # die and core
    # A derivative whose settings change the outline is held to that outline exactly, which its slot fixes, and not
    # to the base's aspect ratio.
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if outline_changed:
        check.expect(width > height, f"die is {width:.1f} x {height:.1f} um, without the long side east-west")
        print(f"die aspect {width / height:.2f}, set by the derivative's outline")
    else:
        check.expect(width > height and ASPECT[0] <= width / height <= ASPECT[1],
                     f"die is {width:.1f} x {height:.1f} um, not about 1.6:1 with the long side east-west")
    rows = design["rows"]
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[4] * r[5] for r in rows), max(r[2] for r in rows) + 0.27)
    margin = float(settings.get("core_margin", 0))
    margin_top = float(settings.get("core_margin_top", margin))
    core_top = die[3] - margin_top
    core_bottom = die[1] + margin
    frozen = (2 * margin + int(settings.get("core_sites", 0)) * SITE_WIDTH_UM,
              margin + margin_top + int(settings.get("core_rows", 0)) * ROW_HEIGHT_UM)
    check.expect(abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001,
                 f"die is {width:.3f} x {height:.3f} um, not the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")

    # macros
    macros = {}
    cells = []
    for name, (master, location) in design["components"].items():
        if master in expected_macros:
            macros[name] = (master, location)
        elif location and master in sizes:
            cells.append((name, master, box(location, sizes[master])))
    # synchronizers
    pairs = []
    for name, (master, location) in design["components"].items():
        stage = SYNCHRONIZER_STAGE.match(name)
        if not stage:
            continue
        second = name.replace(".meta", ".sync", 1)
        if not check.expect(second in design["components"], f"synchronizer stage {name} has no second stage {second}"):
            continue
        second_master, second_location = design["components"][second]
        if not check.expect(location and second_location, f"synchronizer {name} is not placed"):
            continue
        first_box = box(location, sizes[master])
        second_box = box(second_location, sizes[second_master])
        distance = (abs((first_box[0] + first_box[2]) - (second_box[0] + second_box[2])) / 2 +
                    abs((first_box[1] + first_box[3]) - (second_box[1] + second_box[3])) / 2)
        pairs.append((distance, name))
        print(f"synchronizer {name} to its second stage: {distance:.2f} um")
    check.expect(pairs, "no synchronizer found")
    if pairs:
        worst = max(pairs)
        check.expect(worst[0] <= SYNCHRONIZER_MAX_UM,
                     f"synchronizer stages of {worst[1]} lie {worst[0]:.2f} um apart, over {SYNCHRONIZER_MAX_UM} um")

    counts = collections.Counter(master for master, _ in macros.values())
    check.expect(counts == collections.Counter(expected_macros), f"macros are {dict(counts)}, not {expected_macros}")
    boxes = {name: box(location, sizes[master]) for name, (master, location) in macros.items() if location}
    channels = {}
    for name, (master, location) in macros.items():
        if not check.expect(location is not None, f"macro {name} is not placed"):
            continue
        this = boxes[name]
        orient = location[2]
        check.expect(orient in ("N", "FN"), f"macro {name} is turned {orient}, so its pins leave their vertical edge")
        # The histogram pair stands on the edge that histogram_edge names. The child SRAMs stand in one row with
        # child_columns of 4, and may be stacked two high otherwise.
        edge = settings.get("histogram_edge", "north") if master == "fakeram7_256x32" else "north"
        stacked = master == settings.get("child_master", "fakeram7_128x64") and int(settings.get("child_columns", 2)) != 4
        if edge == "south":
            check.expect(abs(this[1] - core_bottom) < 0.05, f"macro {name} is not flush with the south edge")
        elif stacked:
            above = [other for other in boxes.values() if other is not this and other[0] < this[2] and this[0] < other[2]
                     and other[1] >= this[3] - 1e-6]
            flush = abs(this[3] - core_top) < 0.05 or any(other[1] - this[3] <= 1.0 for other in above)
            check.expect(flush, f"macro {name} is not flush with the north edge, nor stacked under a macro that is")
        else:
            check.expect(abs(this[3] - core_top) < 0.05, f"macro {name} is not flush with the north edge")
        side = pin_sides[master] if orient == "N" else {"west": "east", "east": "west"}[pin_sides[master]]
        if side == "west":
            edges = [other[2] for other in boxes.values() if other[2] <= this[0] and other[1] < this[3] and this[1] < other[3]]
            gap = this[0] - max(edges + [die[0] + margin])
        else:
            edges = [other[0] for other in boxes.values() if other[0] >= this[2] and other[1] < this[3] and this[1] < other[3]]
            gap = min(edges + [die[2] - margin]) - this[2]
        channels[name] = gap
        check.expect(gap >= MIN_CHANNEL_UM, f"macro {name} faces a channel of {gap:.1f} um on its {side} pin edge")
        halo_box = (this[0] - halo, this[1] - halo, this[2] + halo, this[3] + halo)
        for row in rows:
            row_box = (row[1], row[2], row[1] + row[4] * row[5], row[2] + 0.27)
            check.expect(not overlap(row_box, halo_box), f"row {row[0]} enters the halo of {name}")
        for cell, _, cell_box in cells:
            check.expect(not overlap(cell_box, halo_box), f"cell {cell} lies in the halo of {name}")
    bounds = [name for name, (master, _) in macros.items() if master == "fakeram7_64x256"]
    if bounds and channels:
        check.expect(channels[bounds[0]] >= max(channels.values()) - 1e-6,
                     "the 64x256 SRAM does not have the widest pin channel")

    # utilization
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in cells)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    core_area = (core_top - core_bottom) * (die[2] - die[0] - 2 * margin)
    utilization = (cell_area + macro_area) / core_area
    check.expect(utilization <= target + UTILIZATION_ABOVE_TARGET,
                 f"utilization {utilization:.3f} is over {target + UTILIZATION_ABOVE_TARGET:.2f}")

    # taps
    taps = collections.defaultdict(list)
    for name, master, cell_box in cells:
        if master.startswith("TAPCELL"):
            taps[round(cell_box[1], 3)].append((cell_box[0] + cell_box[2]) / 2)
    for row_y in taps:
        taps[row_y].sort()
    far = 0
    for name, master, cell_box in cells:
        row_taps = taps.get(round(cell_box[1], 3), [])
        centre = (cell_box[0] + cell_box[2]) / 2
        at = bisect.bisect(row_taps, centre)
        nearest = min([abs(centre - row_taps[i]) for i in (at - 1, at) if 0 <= i < len(row_taps)] or [1e9])
        if nearest > TAP_REACH_UM:
            far += 1
    check.expect(far == 0, f"{far} cells lie over {TAP_REACH_UM:.0f} um from a tap in their row")

    # pins
    for pin, (net, place) in design["pins"].items():
        if not check.expect(place is not None, f"pin {pin} is not placed"):
            continue
        x, y = place
        if pin.startswith("rr_"):
            check.expect(abs(x - die[0]) < 1.0, f"pin {pin} is not on the west edge")
        elif re.match(r"st[0-3]_", pin):
            check.expect(abs(x - die[2]) < 1.0, f"pin {pin} is not on the east edge")
        elif pin not in ("VDD", "VSS"):
            check.expect(abs(y - die[1]) < 1.0, f"pin {pin} is not on the south edge")

    # scan chains
    pins_of = collections.defaultdict(dict)
    net_pins = design["nets"]
    for net, members in net_pins.items():
        for instance, pin in members:
            pins_of[instance][pin] = net

    def clock_root(net, depth=0):
        for instance, pin in net_pins.get(net, []):
            if instance == "PIN":
                if pin in ("clk", "pclk"):
                    return pin
        for instance, pin in net_pins.get(net, []):
            if instance != "PIN" and pin in ("Y", "GCLK") and depth < 64:
                master = design["components"][instance][0]
                source = "CLK" if master.startswith("ICG") else "A"
                if source in pins_of[instance]:
                    return clock_root(pins_of[instance][source], depth + 1)
        return None

    # repair may buffer a chain, so a flop's output is followed through buffers and inverters
    def scan_loads(net):
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in net_pins.get(current, []):
                if instance == "PIN":
                    continue
                if pin == "SI" and instance in scan_flops:
                    found.append(instance)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][instance][0]):
                    frontier.append(pins_of[instance].get("Y"))
        return found

    def chain_end(net, port):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in net_pins.get(current, []):
                if instance == "PIN" and pin == port:
                    return True
                if instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][instance][0]):
                    frontier.append(pins_of[instance].get("Y"))
        return False

    # a flop whose data cone reaches a flop of the other clock or an asynchronous reset within three gates
    def first_stage(flop):
        own = clock_root(pins_of[flop].get("CLK"))
        frontier = [pins_of[flop].get("D")]
        seen = set()
        for _ in range(3):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                for instance, pin in net_pins.get(net, []):
                    if instance == "PIN":
                        if pin in ASYNCHRONOUS_PORTS:
                            return True
                        continue
                    if pin not in OUTPUT_PINS:
                        continue
                    if instance in scan_flops:
                        if clock_root(pins_of[instance].get("CLK")) != own:
                            return True
                        continue
                    following.extend(net_of for name, net_of in pins_of[instance].items() if name not in OUTPUT_PINS)
            frontier = following
        return False

    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in design["components"].items() if master.startswith("DFF")]
    check.expect(not plain_flops, f"{len(plain_flops)} flops have no scan (such as {plain_flops[:1]})")
    stitched = set()
    for k in range(SCAN_CHAINS):
        start = design["pins"].get(f"scan_in[{k}]")
        end_pin = f"scan_out[{k}]"
        if not check.expect(start is not None and end_pin in design["pins"], f"scan ports of chain {k} are missing"):
            continue
        net = start[0]
        chain = []
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in stitched or flop in chain:
                check.expect(False, f"chain {k} runs into {flop} a second time")
                break
            chain.append(flop)
            net = pins_of[flop].get("QN")
        ends = chain_end(net, end_pin)
        check.expect(ends, f"chain {k} does not end on {end_pin} after {len(chain)} flops")
        stitched.update(chain)
        clocks = collections.Counter(clock_root(pins_of[flop].get("CLK")) for flop in chain)
        wanted = "pclk" if k == 0 else "clk"
        check.expect(set(clocks) <= {wanted}, f"chain {k} holds flops of {dict(clocks)}, not {wanted} alone")
        if chain:
            check.expect(not first_stage(chain[-1]), f"chain {k} ends on {chain[-1]}, a synchronizer's first stage")
        print(f"chain {k}: {len(chain)} flops, clocks {dict(clocks)}")
        order += [f"{k} {flop}" for flop in chain]
    if args.chains_path:
        with open(args.chains_path, "w") as handle:
            handle.write("".join(line + "\n" for line in order))
    missing = scan_flops - stitched
    check.expect(not missing, f"{len(missing)} scan flops are in no chain (such as {sorted(missing)[:1]})")
    pclk_flops = {flop for flop in scan_flops if clock_root(pins_of[flop].get("CLK")) == "pclk"}
    check.expect(not (pclk_flops & (stitched - pclk_flops)), "pclk flops lie outside chain 0")

    # layers
    signal_top = LAYER_ORDER.index("M7")
    above = [layer for layer in design["routed_layers"] if LAYER_ORDER.index(layer) > signal_top]
    check.expect(not above, f"signal wires on {sorted(above)}")
    stripes = collections.Counter(layer for _, layer, shape in design["special"] if shape == "STRIPE")
    check.expect(set(stripes) == {"M8", "M9"}, f"grid straps lie on {sorted(stripes)}, not M8 and M9")
    rails = {layer for _, layer, shape in design["special"] if shape == "FOLLOWPIN"}
    check.expect(rails == {"M1", "M2"}, f"rails lie on {sorted(rails)}, not M1 and M2")

    print(f"die {width:.1f} x {height:.1f} um, utilization {utilization:.3f}, macros {len(macros)}, "
          f"channels " + ", ".join(f"{channels[n]:.1f}" for n in sorted(channels)))
    for miss in check.misses[:50]:
        print("MISS", miss)
    if len(check.misses) > 50:
        print(f"MISS and {len(check.misses) - 50} more")
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
