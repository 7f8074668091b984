#!/usr/bin/env python3
"""usage: congestion_map.py REPORT [--tile UM] [--die WIDTH HEIGHT]

Edges over the adjusted capacity in global route's congestion report, and the tracks over it in each tile."""
import argparse
import collections
import re
import sys

ENTRY = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
COMMENT = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"^\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer .*$")


def read_report(path):
    entries = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if match := ENTRY.match(line):
                current = {"direction": match.group(1)}
                entries.append(current)
            elif line.startswith("\tsrcs:") and current is not None:
                continue
            elif (match := COMMENT.match(line)) and current is not None:
                current["over"] = int(match.group(3))
            elif (match := BOX.match(line)) and current is not None:
                x0, y0, x1, y1 = map(float, match.groups())
                current["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif line.strip():
                sys.exit(f"{path}:{number}: line not understood: {line!r}")
    for entry in entries:
        if "over" not in entry or "centre" not in entry:
            sys.exit(f"{path}: an entry lacks its comment or bbox line")
    return entries


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=20.0)
    parser.add_argument("--die", type=float, nargs=2, default=(210.384, 115.020))
    args = parser.parse_args()
    entries = read_report(args.report)
    tracks = sum(entry["over"] for entry in entries)
    horizontal = sum(entry["over"] for entry in entries if entry["direction"] == "Horizontal")
    print(f"edges over the adjusted capacity {len(entries)}")
    print(f"tracks over {tracks}, horizontal {100.0 * horizontal / tracks if tracks else 0.0:.1f}%")
    tiles = collections.Counter()
    for entry in entries:
        x, y = entry["centre"]
        tiles[int(x // args.tile), int(y // args.tile)] += entry["over"]
    columns = int(args.die[0] // args.tile) + 1
    rows = int(args.die[1] // args.tile) + 1
    for row in reversed(range(rows)):
        print(f"{int(row * args.tile):4d} " + "".join(f"{tiles[column, row]:5d}" for column in range(columns)))
    print("     " + "".join(f"{int(column * args.tile):5d}" for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
