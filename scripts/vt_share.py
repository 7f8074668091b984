#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF.

usage: vt_share.py NETLIST.v|DESIGN.def [--max PERCENT]

Fill, tap and decap cells and macros are left out of the count.
"""

import argparse
import collections
import re
import sys

from netlist_reader import NetlistError, read_design

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--max", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        design = read_design(arguments.design)
    except (OSError, NetlistError) as error:
        print("ERROR cannot read %s: %s" % (arguments.design, error))
        return 2

    counts = collections.Counter()
    macros = collections.Counter()
    for master in design.cells.values():
        match = FLAVOUR.search(master)
        if not match:
            macros[master] += 1
        elif not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        print("ERROR no standard cell in %s" % arguments.design)
        return 2

    for flavour in ("R", "L", "SL", "SRAM"):
        if counts[flavour] or flavour != "SRAM":
            print("%-5s %6d %6.2f%%" % (NAMES[flavour], counts[flavour], 100.0 * counts[flavour] / total))
    print("cells %d" % total)
    for master, count in sorted(macros.items()):
        print("not counted %s %d" % (master, count))
    share = 100.0 * counts["SL"] / total
    print("FIGURE slvt_cell_pct %.2f" % share)

    if share > arguments.max:
        print("FAIL slvt_cell_pct %.2f > %g" % (share, arguments.max))
        return 1
    print("PASS slvt_cell_pct %.2f <= %g" % (share, arguments.max))
    return 0


if __name__ == "__main__":
    sys.exit(main())
