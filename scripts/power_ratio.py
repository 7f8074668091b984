#!/usr/bin/env python3
"""Standard-cell power of the sort, idle and quarter-load runs, and the two ratios.

usage: power_ratio.py window RUN.log PREFIX
       power_ratio.py ratios SORT.json IDLE.json QUARTER.json [--idle-max PERCENT] [--quarter-max PERCENT]

window prints the simulator plusargs for the run's power window, from its FIGURE PREFIX_from_ns and
PREFIX_to_ns lines, and fails unless the run passed. ratios reads the power reports (sta's JSON) and leaves
the SRAMs and pads out, so each power is that of the standard cells alone.
"""

import argparse
import json
import re
import sys


def window(arguments):
    try:
        text = open(arguments.log).read()
    except OSError as error:
        print("ERROR cannot read %s: %s" % (arguments.log, error), file=sys.stderr)
        return 2
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        print("ERROR %s: the run did not pass" % arguments.log, file=sys.stderr)
        return 2
    try:
        start = float(figures[arguments.prefix + "_from_ns"])
        end = float(figures[arguments.prefix + "_to_ns"])
    except (KeyError, ValueError):
        print("ERROR %s: no FIGURE %s_from_ns and %s_to_ns" % (arguments.log, arguments.prefix, arguments.prefix),
              file=sys.stderr)
        return 2
    if end <= start:
        print("ERROR %s: empty window %g to %g ns" % (arguments.log, start, end), file=sys.stderr)
        return 2
    print("+window_from_ns=%.3f +window_to_ns=%.3f" % (start, end))
    return 0


def cell_power_mw(path):
    groups = json.load(open(path))
    total = groups["Total"]["total"]
    return 1e3 * (total - groups["Macro"]["total"] - groups["Pad"]["total"])


def ratios(arguments):
    powers = {}
    for name, path in (("sort", arguments.sort), ("idle", arguments.idle), ("quarter", arguments.quarter)):
        try:
            powers[name] = cell_power_mw(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print("ERROR cannot read the %s power from %s: %s" % (name, path, error))
            return 2
        print("FIGURE cell_power_%s_mw %.4f" % (name, powers[name]))
    if powers["sort"] <= 0:
        print("ERROR the sort run has no power")
        return 2

    failed = False
    for name, limit in (("idle", arguments.idle_max), ("quarter", arguments.quarter_max)):
        share = 100.0 * powers[name] / powers["sort"]
        print("FIGURE %s_power_ratio_pct %.2f" % (name, share))
        if share > limit:
            print("FAIL %s_power_ratio_pct %.2f > %g" % (name, share, limit))
            failed = True
        else:
            print("PASS %s_power_ratio_pct %.2f <= %g" % (name, share, limit))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("window")
    window_parser.add_argument("log")
    window_parser.add_argument("prefix")
    ratios_parser = commands.add_parser("ratios")
    ratios_parser.add_argument("sort")
    ratios_parser.add_argument("idle")
    ratios_parser.add_argument("quarter")
    ratios_parser.add_argument("--idle-max", type=float, default=15.0)
    ratios_parser.add_argument("--quarter-max", type=float, default=40.0)
    arguments = parser.parse_args()
    return window(arguments) if arguments.command == "window" else ratios(arguments)


if __name__ == "__main__":
    sys.exit(main())
