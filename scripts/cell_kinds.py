#!/usr/bin/env python3
"""Cells and area of a routed layout by kind: logic, flops, clock tree, hold repair, other repair, spares, taps and
fill.

usage: cell_kinds.py --def LAYOUT.def --lef CELLS.lef ... [--lef MACRO.lef ...]

Synthesis names its cells _N_ or by the RTL's hierarchy (u_...), and the layout tool names what it adds by the step
that added it: clkbuf and sram_clock for the clock tree, hold and west_hold for hold repair, and other prefixes for
its other repairs (port buffers, rebuffering, remapped logic). The spares stage names its cells spare_*, flops and
clock gates among them. Other clock gates count with the clock tree, and the SRAMs apart.
"""

import argparse
import collections
import re
import sys

KINDS = ("logic", "flops", "clock tree", "hold repair", "other repair", "spares", "taps and fill", "SRAMs")


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("fake"):
        return "SRAMs"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flops"
    if master.startswith("ICG") or name.startswith(("clkbuf", "sram_clock")):
        return "clock tree"
    if name.startswith(("hold", "west_hold")):
        return "hold repair"
    if name.startswith(("_", "u_")):
        return "logic"
    return "other repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    areas = {}
    for path in arguments.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])

    counts = collections.Counter()
    area = collections.defaultdict(float)
    unknown = set()
    inside = False
    statement = []
    for line in open(arguments.layout):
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
            name, master = statement[1].replace("\\", ""), statement[2]
            kind = kind_of(name, master)
            counts[kind] += 1
            if master not in areas:
                unknown.add(master)
            area[kind] += areas.get(master, 0.0)
        statement = []
    if not counts:
        print("ERROR no COMPONENTS in %s" % arguments.layout)
        return 1
    if unknown:
        print("ERROR no LEF size for %s" % ", ".join(sorted(unknown)))
        return 1

    print("%-16s %9s %12s" % ("kind", "cells", "area um2"))
    for kind in KINDS:
        print("%-16s %9d %12.1f" % (kind, counts[kind], area[kind]))
    standard = [kind for kind in KINDS if kind not in ("taps and fill", "SRAMs")]
    print("%-16s %9d %12.1f" % ("standard cells", sum(counts[kind] for kind in standard),
                                 sum(area[kind] for kind in standard)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
