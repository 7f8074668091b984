#!/usr/bin/env python3
"""Holds the spare cells and revision ties of a later layout to those of the spares stage.

usage: check_spares.py --placed SPARES.def --layout FINAL.def [--reach UM] [--patch PATCH.json ...]

Every spare (spare_*) and revision tie of the spares stage must still be there with its master, place and
orientation, held (FIRM in the database, which a DEF writes as FIXED). Each gate's inputs and each flop's data input
stay on the group's low tie, every gate and tie output stays open, a flop's scan enable is on scan_en and its clock
comes from the region's spare clock gate that the spares stage gave it, through the tree's buffers. Each region gate
has its enable on spare_reset, its test enable on scan_en and its clock on the unit clock that the spares stage gave
it. Buffers that repair put on scan_en, clk or spare_reset are followed back to their source. Each revision bit's
two ties abut in one row. With --reach, every flop of the layout must lie within UM (Manhattan, from its origin to
the box of its nearest group's origins). Prints a MISS line for each fault and exits 1 if there is one.

On a metal-only revision, each pin that the patches (applied in the order given) rewire must be on the net that the
last of them gives it, or open where it was disconnected, and every other pin stays as above.
"""

import argparse
import json
import re
import sys

from netlist_reader import NetlistError, read_def

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}
REVISION = re.compile(r"^u_registers\.u_apb\.u_revision\.g_bit\[(\d)\]\.u_(high|low)$")
# TIEHIx1 and TIELOx1 are 0.162 um wide, at 1,000 DEF units to the um
TIE_WIDTH = 162
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+?)(?:_(\d+))?$")
REGION_GATE = re.compile(r"^spare_[a-z]+_icg$")
FLOP = ("SDF", "DFF")


def placements(path, flops=None):
    """Master, place, orientation and status of every spare and revision tie in a DEF, and the origin of every
    other flop into flops."""
    found = {}
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if inside and words[:2] == ["END", "COMPONENTS"]:
            break
        if not inside:
            continue
        statement += words
        if statement[-1] != ";":
            continue
        if statement[0] == "-":
            name = statement[1].replace("\\", "")
            if name.startswith("spare_") or REVISION.match(name):
                status = place = orient = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        status = word
                        place = (int(statement[index + 2]), int(statement[index + 3]))
                        orient = statement[index + 5]
                found[name] = {"master": statement[2], "status": status, "place": place, "orient": orient}
            elif flops is not None and statement[2].startswith(FLOP):
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                        flops[name] = (int(statement[index + 2]), int(statement[index + 3]))
        statement = []
    return found


def source(design, net, through=("BUF", "INV")):
    """The port or driving cell of a net, through the buffers and inverters that repair inserted, with a ! for an
    odd count of inverters."""
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        for port, port_net in design.port_nets.items():
            if port_net == net and design.ports.get(port) == "input":
                return "!" + port if inverted else port
        drivers = [(cell, pin) for cell, pin in design.members.get(net, []) if pin in OUTPUT_PINS]
        if len(drivers) != 1:
            return None
        cell, _ = drivers[0]
        master = design.cells[cell]
        if not master.startswith(through) or cell.startswith("spare_"):
            return "!" + cell if inverted else cell
        inverted ^= master.startswith("INV")
        net = design.net(cell, "A")
    return None


def reach(groups, final, flops):
    """Distance in DEF units from each flop to its nearest and second nearest group, with the nearest's name."""
    boxes = {}
    for group, members in groups.items():
        places = [final[name]["place"] for name, _ in members if final.get(name, {}).get("place")]
        if places:
            boxes[group] = (min(x for x, _ in places), min(y for _, y in places),
                            max(x for x, _ in places), max(y for _, y in places))
    distances = {}
    for name, (x, y) in flops.items():
        nearest = []
        for group, (x0, y0, x1, y1) in boxes.items():
            nearest.append((max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1), group))
        nearest.sort()
        distances[name] = (nearest[0], nearest[1] if len(nearest) > 1 else (float("inf"), None))
    return distances


def patched_pins(paths):
    """The net that the patches leave on each pin of a spare that they rewire, None where a pin stays open."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            patch = json.load(handle)
        for item in patch.get("disconnect", []):
            pins[(item["inst"], item["pin"])] = None
        for item in patch.get("connect", []):
            pins[(item["inst"], item["pin"])] = item["net"]
    return {key: net for key, net in pins.items() if key[0].startswith("spare_")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--reach", type=float)
    parser.add_argument("--patch", action="append", default=[])
    arguments = parser.parse_args()

    try:
        placed = placements(arguments.placed)
        flops = {}
        final = placements(arguments.layout, flops)
        design = read_def(arguments.layout)
        placed_design = read_def(arguments.placed)
        patched = patched_pins(arguments.patch)
    except (OSError, NetlistError, IndexError, ValueError, KeyError) as error:
        print("ERROR %s" % error)
        return 2
    if not placed:
        print("ERROR no spare cell in %s" % arguments.placed)
        return 2

    misses = []
    for name, cell in sorted(placed.items()):
        now = final.get(name)
        if now is None:
            misses.append("%s is gone" % name)
            continue
        for key in ("master", "place", "orient"):
            if now[key] != cell[key]:
                misses.append("%s %s %s, was %s" % (name, key, now[key], cell[key]))
        if now["status"] != "FIXED":
            misses.append("%s is %s, not held" % (name, now["status"]))
    for name in sorted(set(final) - set(placed)):
        misses.append("%s was not placed by the spares stage" % name)

    groups = {}
    for name in placed:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append((name, match.group(2)))
    region_gates = sorted(name for name in placed if REGION_GATE.match(name))
    if not region_gates:
        misses.append("the spares stage placed no region clock gate")
    for name in region_gates:
        pins = design.pins.get(name, {})
        rewired = {pin: net for (cell, pin), net in patched.items() if cell == name}
        if source(design, pins.get("SE")) != "scan_en":
            misses.append("%s SE is not on scan_en" % name)
        if "ENA" not in rewired and source(design, pins.get("ENA")) != "spare_reset":
            misses.append("%s ENA is not on spare_reset" % name)
        clock_source = source(placed_design, placed_design.net(name, "CLK"), ("BUF",))
        if clock_source is None or source(design, pins.get("CLK"), ("BUF",)) != clock_source:
            misses.append("%s CLK is no longer on %s" % (name, clock_source))
    for group, members in sorted(groups.items()):
        tie = design.net("spare_g%s_tielo_0" % group, "L")
        if tie is None:
            misses.append("group g%s has no tie net" % group)
            continue
        for name, kind in members:
            if name not in design.cells:
                continue
            pins = design.pins.get(name, {})
            rewired = {pin: net for (cell, pin), net in patched.items() if cell == name}
            if kind == "sdfh":
                wanted = {"D": tie}
                if source(design, pins.get("SE")) != "scan_en":
                    misses.append("%s SE is not on scan_en" % name)
                if pins.get("SI") is None:
                    misses.append("%s SI is open" % name)
                gate = source(placed_design, placed_design.net(name, "CLK"), ("BUF",))
                if gate not in region_gates or source(design, pins.get("CLK"), ("BUF",)) != gate:
                    misses.append("%s CLK does not come from %s" % (name, gate))
            elif kind in ("tielo", "tiehi"):
                wanted = {}
                if kind == "tiehi" and "H" not in rewired and pins.get("H") is not None:
                    misses.append("%s output H is on net %s" % (name, pins["H"]))
            else:
                wanted = {pin: tie for pin in placed_design.pins.get(name, {}) if pin not in OUTPUT_PINS}
                for pin in OUTPUT_PINS & set(pins) - set(rewired):
                    misses.append("%s output %s is on net %s" % (name, pin, pins[pin]))
                if not wanted:
                    misses.append("%s has no input on a net" % name)
            wanted.update(rewired)
            for pin, net in sorted(wanted.items()):
                if pins.get(pin) != net:
                    misses.append("%s %s is on %s, not %s" % (name, pin, pins.get(pin), net))

    if arguments.reach is not None:
        if not flops:
            misses.append("no flop in %s" % arguments.layout)
        else:
            distances = reach(groups, final, flops)
            bound = arguments.reach * 1000
            for name, ((distance, group), _) in sorted(distances.items()):
                if distance > bound:
                    misses.append("flop %s lies %.1f um from group g%s, over %.1f um" % (
                        name, distance / 1000, group, arguments.reach))
            worst = max(distances, key=lambda name: distances[name][0][0])
            print("FIGURE spare_reach_worst_um %.1f" % (distances[worst][0][0] / 1000))
            print("worst flop %s at %.1f um from group g%s" % (worst, distances[worst][0][0] / 1000,
                                                                distances[worst][0][1]))
            # the group whose loss leaves a flop furthest out, for the fault case
            loss = {}
            for (_, group), (second, _) in distances.values():
                loss[group] = max(loss.get(group, 0), second)
            weakest = max(loss, key=loss.get)
            print("weakest group g%s: without it a flop would lie %.1f um from a group" % (
                weakest, loss[weakest] / 1000))

    ties = {}
    for name, cell in final.items():
        match = REVISION.match(name)
        if match:
            ties.setdefault(int(match.group(1)), {})[match.group(2)] = cell
    for bit in range(8):
        pair = ties.get(bit, {})
        if set(pair) != {"high", "low"}:
            misses.append("revision bit %d has ties %s" % (bit, sorted(pair)))
            continue
        high, low = pair["high"]["place"], pair["low"]["place"]
        if high is None or low is None or high[1] != low[1] or abs(high[0] - low[0]) != TIE_WIDTH:
            misses.append("revision bit %d ties at %s and %s do not abut in one row" % (bit, high, low))

    unknown = sorted({cell for cell, _ in patched} - set(placed))
    for name in unknown:
        misses.append("%s is rewired by a patch but is no spare of the spares stage" % name)

    spares = sum(1 for name in final if name.startswith("spare_"))
    print("FIGURE spare_cells %d" % spares)
    print("FIGURE spare_pins_patched %d" % len(patched))
    print("FIGURE spare_groups %d" % len(groups))
    for miss in misses:
        print("MISS %s" % miss)
    print("%s spares: %d cells in %d groups, %d revision ties, %d misses" % (
        "FAIL" if misses else "PASS", spares, len(groups), sum(len(pair) for pair in ties.values()), len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
