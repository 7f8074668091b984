#!/usr/bin/env python3
"""Standard-cell power of the sort, idle and quarter-load runs, and the two ratios.

usage: power_ratio.py window RUN.log PREFIX [--min-cycles N]
       power_ratio.py ratios SORT.json IDLE.json QUARTER.json [--windows SORT.log IDLE.log QUARTER.log]
                             [--sort-max MW] [--idle-max PERCENT] [--quarter-max PERCENT]

window prints the simulator plusargs for the run's power window, from its FIGURE PREFIX_from_ns and
PREFIX_to_ns lines, and fails unless the run passed and the window holds at least N core cycles. ratios reads
the power reports (sta's JSON), splits the standard-cell power into clock network, sequential, combinational
and leakage, and gives the SRAMs apart. The sort figure and the ratios count the standard cells alone. With --windows it also reads
the logs of the window runs, which must all hold the same number of core cycles.
"""

import argparse
import json
import re
import sys

RUNS = ("sort", "idle", "quarter")
DYNAMIC_GROUPS = (("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"))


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
    period = re.search(r"^test \S+, seed \d+, period ([0-9.]+) ns$", text, re.M)
    if not period or float(period.group(1)) <= 0:
        print("ERROR %s: the run gives no clock period" % arguments.log, file=sys.stderr)
        return 2
    cycles = (end - start) / float(period.group(1))
    if cycles < arguments.min_cycles:
        print("ERROR %s: the window from %g to %g ns holds %.0f cycles, fewer than %d"
              % (arguments.log, start, end, cycles, arguments.min_cycles), file=sys.stderr)
        return 2
    print("+window_from_ns=%.3f +window_to_ns=%.3f" % (start, end))
    return 0


def power_split_mw(path):
    groups = json.load(open(path))
    split = {name: 1e3 * (groups[group]["internal"] + groups[group]["switching"]) for name, group in DYNAMIC_GROUPS}
    split["leakage"] = 1e3 * sum(groups[group]["leakage"] for _, group in DYNAMIC_GROUPS)
    split["cells"] = 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])
    split["sram"] = 1e3 * groups["Macro"]["total"]

    # sta rounds every figure to three digits, so the parts may miss the total by a little
    parts = sum(split[name] for name in ("clock", "sequential", "combinational", "leakage"))
    if abs(parts - split["cells"]) > 0.02 * split["cells"] + 1e-3:
        raise ValueError("clock, sequential, combinational and leakage add up to %.3f mW, the total less the SRAMs "
                         "is %.3f mW" % (parts, split["cells"]))
    return split


def window_cycles(path):
    text = open(path).read()
    found = re.search(r"^activity from ([0-9.]+) to ([0-9.]+) ns, (\d+) core cycles, in ", text, re.M)
    if not found:
        raise ValueError("no activity window line")
    return float(found.group(1)), float(found.group(2)), int(found.group(3))


def ratios(arguments):
    powers = {}
    for name, path in zip(RUNS, (arguments.sort, arguments.idle, arguments.quarter)):
        try:
            powers[name] = power_split_mw(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print("ERROR cannot read the %s power from %s: %s" % (name, path, error))
            return 2
    if powers["sort"]["cells"] <= 0:
        print("ERROR the sort run has no power")
        return 2

    failed = False
    if arguments.windows:
        windows = {}
        for name, path in zip(RUNS, arguments.windows):
            try:
                windows[name] = window_cycles(path)
            except (OSError, ValueError) as error:
                print("ERROR cannot read the %s window from %s: %s" % (name, path, error))
                return 2
            start, end, cycles = windows[name]
            print("window %-8s %10.3f to %10.3f ns, %d core cycles" % (name, start, end, cycles))
        lengths = {cycles for _, _, cycles in windows.values()}
        if len(lengths) != 1 or min(lengths) < arguments.min_cycles:
            print("FAIL the windows hold %s core cycles, not one length of at least %d"
                  % (", ".join(str(cycles) for _, _, cycles in windows.values()), arguments.min_cycles))
            failed = True

    print("%-10s %8s %11s %14s %8s %8s %8s" % ("power mW", "clock", "sequential", "combinational", "leakage",
                                                "cells", "SRAM"))
    for name in RUNS:
        split = powers[name]
        print("%-10s %8.3f %11.3f %14.3f %8.3f %8.3f %8.3f" % (name, split["clock"], split["sequential"],
                                                               split["combinational"], split["leakage"],
                                                               split["cells"], split["sram"]))
    for name in RUNS:
        print("FIGURE cell_power_%s_mw %.4f" % (name, powers[name]["cells"]))
        print("FIGURE sram_power_%s_mw %.4f" % (name, powers[name]["sram"]))

    if powers["sort"]["cells"] > arguments.sort_max:
        print("FAIL sort_cell_power_mw %.3f > %g" % (powers["sort"]["cells"], arguments.sort_max))
        failed = True
    else:
        print("PASS sort_cell_power_mw %.3f <= %g" % (powers["sort"]["cells"], arguments.sort_max))
    for name, limit in (("idle", arguments.idle_max), ("quarter", arguments.quarter_max)):
        share = 100.0 * powers[name]["cells"] / powers["sort"]["cells"]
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
    window_parser.add_argument("--min-cycles", type=int, default=1000)
    ratios_parser = commands.add_parser("ratios")
    ratios_parser.add_argument("sort")
    ratios_parser.add_argument("idle")
    ratios_parser.add_argument("quarter")
    ratios_parser.add_argument("--windows", nargs=3, metavar="LOG")
    ratios_parser.add_argument("--min-cycles", type=int, default=1000)
    ratios_parser.add_argument("--sort-max", type=float, default=14.96)
    ratios_parser.add_argument("--idle-max", type=float, default=15.0)
    ratios_parser.add_argument("--quarter-max", type=float, default=40.0)
    arguments = parser.parse_args()
    return window(arguments) if arguments.command == "window" else ratios(arguments)


if __name__ == "__main__":
    sys.exit(main())
