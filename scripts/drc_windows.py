#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off DRC run drew, and how many all the runs drew together.

usage: drc_windows.py --die WIDTH HEIGHT [--def DEF --macro NAME=WIDTH,HEIGHT ...] FOLDER [FOLDER ...]

Sign-off runs the kit's deck on a draw of the die's 10 um windows, one GDS a window (FOLDER/window*.gds), and
--seed draws others. The windows tile the die in a grid of ceil(WIDTH / 10) by ceil(HEIGHT / 10), and each GDS
holds the shapes of its window and a halo. A window is placed by the layers that it clips: the tile that the centres
of their extents fall on, by majority. A folder without window files, a GDS that can't be read, or a window whose
layers name no tile, is an error. This is a report of coverage, not a check: sign-off's drc check judges each run.
With --def, the windows not drawn are counted by what they hold: mostly (over half) a macro named by --macro, on
the die's edge, or other.
"""

import argparse
import collections
import glob
import math
import os
import sys

import re

import klayout.db as db

# a layer whose extent is at most this wide was clipped to the window and its halo
CLIPPED_UM = 11.0


def window_tile(path, pitch_x, pitch_y, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox()
        width, height = box.width() * layout.dbu, box.height() * layout.dbu
        if width > CLIPPED_UM or height > CLIPPED_UM:
            continue
        x = (box.left + box.right) / 2 * layout.dbu
        y = (box.bottom + box.top) / 2 * layout.dbu
        votes[(min(int(x // pitch_x), columns - 1), min(int(y // pitch_y), rows - 1))] += 1
    if not votes:
        raise ValueError("%s: no clipped layer places the window" % path)
    return votes.most_common(1)[0][0]


def macro_boxes(path, sizes):
    boxes = []
    unit = None
    with open(path) as handle:
        for line in handle:
            if unit is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    unit = float(found.group(1))
                continue
            found = re.match(r"\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found and found.group(1) in sizes:
                width, height = sizes[found.group(1)]
                if found.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(found.group(2)) / unit, int(found.group(3)) / unit
                boxes.append((x, y, x + width, y + height))
    if unit is None:
        raise ValueError("%s: no UNITS line" % path)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=WIDTH,HEIGHT")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()

    width, height = arguments.die
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    pitch_x, pitch_y = width / columns, height / rows
    seen = set()
    for folder in arguments.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print("ERROR %s: no window files" % folder)
            return 2
        try:
            tiles = [window_tile(path, pitch_x, pitch_y, columns, rows) for path in files]
        except (OSError, RuntimeError, ValueError) as error:
            print("ERROR %s" % error)
            return 2
        new = set(tiles) - seen
        seen |= set(tiles)
        print("%s: %d windows, %d distinct, %d not drawn before, %d of %d so far"
              % (folder, len(tiles), len(set(tiles)), len(new), len(seen), columns * rows))
    missing = sorted(set((x, y) for x in range(columns) for y in range(rows)) - seen)
    print("FIGURE drc_windows_drawn %d of %d" % (len(seen), columns * rows))
    if missing:
        print("not drawn: " + " ".join("(%d,%d)" % tile for tile in missing))
    if arguments.def_file:
        sizes = {}
        for item in arguments.macro:
            name, size = item.split("=")
            sizes[name] = tuple(float(value) for value in size.split(","))
        try:
            boxes = macro_boxes(arguments.def_file, sizes)
        except (OSError, ValueError) as error:
            print("ERROR %s" % error)
            return 2
        if not boxes:
            print("ERROR %s: no macro of %s placed" % (arguments.def_file, ", ".join(sorted(sizes))))
            return 2
        classes = collections.Counter()
        for x, y in missing:
            left, bottom, right, top = x * pitch_x, y * pitch_y, (x + 1) * pitch_x, (y + 1) * pitch_y
            covered = sum(max(0, min(right, box[2]) - max(left, box[0])) * max(0, min(top, box[3]) - max(bottom, box[1]))
                          for box in boxes)
            if covered > 0.5 * pitch_x * pitch_y:
                classes["mostly over a macro"] += 1
            elif x in (0, columns - 1) or y in (0, rows - 1):
                classes["on the die's edge"] += 1
            else:
                classes["other"] += 1
        print("not drawn, by content: " + ", ".join("%s %d" % (name, classes[name])
              for name in ("mostly over a macro", "on the die's edge", "other")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
