#!/usr/bin/env python3
"""Holds units' standard-cell power in one window of make power-breakdown to a limit each.

usage: unit_power.py BREAKDOWN.txt --max UNIT=MW [--max UNIT=MW ...]
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("breakdown")
    parser.add_argument("--max", action="append", required=True, help="UNIT=MW")
    arguments = parser.parse_args()

    cells = {}
    try:
        lines = [line for line in open(arguments.breakdown).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        print("ERROR %s" % error)
        return 2
    if not lines or not lines[0].startswith("window "):
        print("ERROR %s is no power breakdown" % arguments.breakdown)
        return 2
    inside = False
    for line in lines:
        words = line.split()
        if line.startswith("power by unit"):
            inside = True
            continue
        if inside and not words:
            break
        if inside:
            try:
                cells[" ".join(words[:-5])] = float(words[-2])
            except (ValueError, IndexError):
                print("ERROR a line of the unit table that could not be read: %s" % line)
                return 2

    failed = False
    for limit in arguments.max:
        unit, _, value = limit.partition("=")
        if unit not in cells:
            print("ERROR no unit %s in %s" % (unit, arguments.breakdown))
            return 2
        print("FIGURE unit_power_%s_mw %.3f" % (unit, cells[unit]))
        passed = cells[unit] <= float(value)
        failed |= not passed
        print("%s unit_power_%s_mw %.3f <= %s" % ("PASS" if passed else "FAIL", unit, cells[unit], value))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
