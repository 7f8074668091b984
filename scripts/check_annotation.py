#!/usr/bin/env python3
"""Drivers without parasitics after the views' extraction.

usage: check_annotation.py LIST [LIST ...]

Each LIST is written by write_annotation_list (check_annotation.tcl) in a corner session of the views. A driver
may lack parasitics only where its net has no wire because nothing loads it: an output pin on no net, or a net
with no load pin and no output port. Any other unannotated or partially annotated driver fails the check.
"""

import argparse
import collections
import sys

CLASSES = ("output on no net", "net without a load")


def read_list(path):
    counts = {}
    drivers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("unannotated", "partial"):
                counts[fields[0]] = int(fields[1])
            elif len(fields) == 6 and fields[0] in ("driver", "partial"):
                kind, pin, master, net, loads, wire = fields
                drivers.append((kind, pin, master, net, int(loads), wire == "1"))
            else:
                raise ValueError("line %d: %s" % (number, line.strip()))
    for key in ("unannotated", "partial"):
        if key not in counts:
            raise ValueError("no %s count" % key)
        listed = sum(1 for driver in drivers if (driver[0] == "driver") == (key == "unannotated"))
        if listed != counts[key]:
            raise ValueError("%d %s drivers counted, %d listed" % (counts[key], key, listed))
    return drivers


def classify(kind, net, loads, wire):
    if kind != "driver":
        return None
    if net == "-":
        return CLASSES[0]
    if loads == 0 and not wire:
        return CLASSES[1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.lists:
        try:
            drivers = read_list(path)
        except (OSError, ValueError) as error:
            print("ERROR cannot read %s: %s" % (path, error))
            return 2

        classes = collections.Counter()
        pins = collections.defaultdict(collections.Counter)
        misses = []
        for kind, pin, master, net, loads, wire in drivers:
            found = classify(kind, net, loads, wire)
            if found is None:
                misses.append((kind, pin, master, net, loads, wire))
                continue
            classes[found] += 1
            pins[found]["%s/%s" % (master, pin.rsplit("/", 1)[-1].split("[")[0])] += 1

        print(path)
        for name in CLASSES:
            detail = ", ".join("%s %d" % item for item in sorted(pins[name].items()))
            print("  %-18s %4d  %s" % (name, classes[name], detail))
        for kind, pin, master, net, loads, wire in misses:
            state = "partly annotated" if kind == "partial" else "unannotated"
            print("MISS %s %s (%s) drives net %s with %d loads and %s" %
                  (state, pin, master, net, loads, "a wire" if wire else "no wire"))
        print("FIGURE unannotated_drivers %d" % len(drivers))
        if misses:
            print("FAIL %s: %d of %d drivers without parasitics have a load or a wire" %
                  (path, len(misses), len(drivers)))
            failed = True
        else:
            print("PASS %s: every driver without parasitics has no load" % path)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
