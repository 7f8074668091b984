#!/usr/bin/env python3
"""Reads the class tables of scripts/timing_classes.tcl, from the layout tool's parasitics and from sign-off's, and
prints them side by side as reStructuredText: one table of counts and slacks, one of each class's worst path.

    timing_class_table.py --layout L.tsv --signoff S.tsv [--failing-only]
"""
import argparse
import csv
import sys

COLUMNS = ["class", "failing", "worst_ps", "total_ps", "endpoints", "cells", "R", "L", "SL", "cell_ps", "wire_ps",
           "launch_ps", "capture_ps", "skew_ps", "fanout", "start", "end"]


def load(path):
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit("%s: columns %s, expected %s" % (path, reader.fieldnames, COLUMNS))
        rows = {}
        for row in reader:
            for key in COLUMNS[1:15]:
                if row[key] != "":
                    float(row[key])  # an unparsed figure stops the table
            rows[row["class"]] = row
        return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--failing-only", action="store_true",
                        help="only classes that fail in either table")
    args = parser.parse_args()
    layout, signoff = load(args.layout), load(args.signoff)
    names = sorted(set(layout) | set(signoff))
    if args.failing_only:
        names = [name for name in names
                 if any(float(rows[name]["failing"]) > 0 for rows in (layout, signoff) if name in rows)]

    def figure(rows, name, key):
        return rows[name][key] if name in rows else "-"

    counts = []
    for name in names:
        counts.append([name] + [figure(rows, name, key) for rows in (layout, signoff)
                                for key in ("failing", "worst_ps", "total_ps")])
    print(table(["class", "layout: failing", "worst ps", "total ps", "sign-off: failing", "worst ps", "total ps"],
                counts))
    print()
    makeup = []
    for name in names:
        row = signoff.get(name) or layout[name]
        makeup.append([name, row["cells"], "%s/%s/%s" % (row["R"], row["L"], row["SL"]), row["cell_ps"],
                       row["wire_ps"], row["skew_ps"] or "-", row["fanout"],
                       "%s to %s" % (row["start"], row["end"])])
    print(table(["class", "cells", "R/L/SL", "cell ps", "wire ps", "skew ps", "fanout", "worst path"], makeup))
    return 0


if __name__ == "__main__":
    sys.exit(main())
