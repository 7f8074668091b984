#!/usr/bin/env python3
"""Share of flip-flops clocked through a clock gate.

usage: clock_gate_share.py NETLIST.v|DESIGN.def [--min PERCENT]

Each flop's clock pin is traced back through buffers and inverters. It counts as gated when the trace ends on
an ICG's GCLK, and as free when it ends on a clock port. Any other end (a logic gate, an undriven net) is listed,
and the check fails.
"""

import argparse
import collections
import re
import sys

from netlist_reader import NetlistError, read_design

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}


def driver(design, net):
    for port, port_net in design.port_nets.items():
        if port_net == net and design.ports[port] == "input":
            return ("port", port)
    for cell, pin in design.members.get(net, []):
        if pin in OUTPUT_PINS:
            return (cell, pin)
    return None


def trace(design, net, known):
    path = []
    end = None
    while end is None:
        if net in known:
            end = known[net]
            break
        path.append(net)
        source = driver(design, net)
        if source is None:
            end = ("undriven", net)
        elif source[0] == "port":
            end = ("free", source[1])
        else:
            cell, pin = source
            master = design.cells[cell]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                end = ("gated", cell)
            elif REPEATER.match(master) and pin == "Y":
                net = design.net(cell, "A")
                if net is None:
                    end = ("undriven", cell + "/A")
            else:
                end = ("other", "%s (%s)" % (cell, master))
        if len(path) > 200:
            end = ("loop", net)
    for visited in path:
        known[visited] = end
    return end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--min", type=float, default=90.0, help="least gated share in percent")
    arguments = parser.parse_args()

    try:
        design = read_design(arguments.design)
    except (OSError, NetlistError) as error:
        print("ERROR cannot read %s: %s" % (arguments.design, error))
        return 2

    flops = sorted(cell for cell, master in design.cells.items() if FLOP.match(master))
    if not flops:
        print("ERROR no flip-flop in %s" % arguments.design)
        return 2

    known = {}
    ends = collections.Counter()
    roots = collections.Counter()
    odd = []
    for flop in flops:
        clock = design.net(flop, "CLK")
        kind, where = trace(design, clock, known) if clock else ("undriven", flop + "/CLK")
        ends[kind] += 1
        if kind == "free":
            roots[where] += 1
        elif kind != "gated":
            odd.append("%s: clock ends %s at %s" % (flop, kind, where))

    gates = sum(1 for master in design.cells.values() if CLOCK_GATE.match(master))
    share = 100.0 * ends["gated"] / len(flops)
    print("flops %d" % len(flops))
    print("clock gates %d" % gates)
    print("flops behind a gate %d" % ends["gated"])
    for root, count in sorted(roots.items()):
        print("flops on %s without a gate %d" % (root, count))
    for line in odd[:20]:
        print("ERROR %s" % line)
    if len(odd) > 20:
        print("ERROR and %d more flops whose clock could not be traced" % (len(odd) - 20))
    print("FIGURE clock_gated_flop_pct %.2f" % share)

    if odd:
        print("FAIL clock_gated_flop_pct: %d flops not traced to a gate or a clock port" % len(odd))
        return 2
    if share < arguments.min:
        print("FAIL clock_gated_flop_pct %.2f < %g" % (share, arguments.min))
        return 1
    print("PASS clock_gated_flop_pct %.2f >= %g" % (share, arguments.min))
    return 0


if __name__ == "__main__":
    sys.exit(main())
