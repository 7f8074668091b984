#!/usr/bin/env python3
"""Delay, area and energy of the cells that hold repair may use, from the kit's Liberty and LEF.

usage: hold_cell_table.py --platform ASAP7_PLATFORM_DIR [--slew PS] [--load FF]

Delays are the mean of rise and fall from A to Y at the given input slew and load, at SS and FF. The energy of a
toggle is the cell's internal energy at TT (mean of rise and fall) and the charge of its input pin, 0.5 C V^2 at
0.70 V, and the leakage is the cell's mean at TT. Cells whose names hold xp are barred from layout for their pin access, and are listed for comparison.
"""

import argparse
import glob
import gzip
import re
import sys

CELLS = ("BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
SUPPLY_V = 0.70


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table(block, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        raise ValueError("no %s table" % name)
    body = match.group(1)
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))]
    return index_1, index_2, rows


def lookup(data, x, y):
    index_1, index_2, rows = data

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(index_1, x)
    j = bracket(index_2, y)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = rows[i][j] * (1 - ty) + rows[i][j + 1] * ty
    high = rows[i + 1][j] * (1 - ty) + rows[i + 1][j + 1] * ty
    return low * (1 - tx) + high * tx


def cell_block(text, cell):
    start = text.find("cell (%s)" % cell)
    if start < 0:
        raise ValueError("no cell %s" % cell)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise ValueError("cell %s is cut off" % cell)


def library(platform, flavour, corner):
    path = glob.glob("%s/lib/NLDM/asap7sc7p5t_INVBUF_%s_%s_nldm_*.lib*" % (platform, flavour, corner))
    if len(path) != 1:
        raise ValueError("no single INVBUF library for %s %s" % (flavour, corner))
    opener = gzip.open if path[0].endswith(".gz") else open
    with opener(path[0], "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slew", type=float, default=10.0)
    parser.add_argument("--load", type=float, default=1.0)
    arguments = parser.parse_args()

    try:
        areas = {}
        for tag, _ in FLAVOURS:
            lef = glob.glob("%s/lef/asap7sc7p5t_28_%s_1x_*.lef" % (arguments.platform, tag))
            macro = None
            for line in open(lef[0]):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])

        print("cells for hold repair at an input slew of %.0f ps and a load of %.1f fF" % (arguments.slew, arguments.load))
        print("%-22s %8s %8s %8s %10s %10s %10s %10s" % ("cell", "FF ps", "SS ps", "um2", "FF ps/um2", "fJ/toggle",
                                                         "FF ps/fJ", "leak nW"))
        for tag, flavour in FLAVOURS:
            texts = {corner: library(arguments.platform, flavour, corner) for corner in ("FF", "SS", "TT")}
            for base in CELLS:
                cell = "%s_ASAP7_75t_%s" % (base, tag)
                delays = {}
                for corner in ("FF", "SS"):
                    block = cell_block(texts[corner], cell)
                    rise = lookup(table(block, "cell_rise"), arguments.slew, arguments.load)
                    fall = lookup(table(block, "cell_fall"), arguments.slew, arguments.load)
                    delays[corner] = (rise + fall) / 2
                block = cell_block(texts["TT"], cell)
                internal = (lookup(table(block, "rise_power"), arguments.slew, arguments.load)
                            + lookup(table(block, "fall_power"), arguments.slew, arguments.load)) / 2
                capacitance = numbers(re.search(r"pin \(A\).*?capacitance\s*:\s*([^;]*);", block, re.S).group(1))[0]
                energy = internal + 0.5 * capacitance * SUPPLY_V ** 2
                leakage = numbers(re.search(r"leakage_power \(\) \{\s*value : ([^;]*);\s*related_pg_pin : VDD;", block).group(1))[0]
                area = areas[cell]
                print("%-22s %8.1f %8.1f %8.4f %10.1f %10.3f %10.1f %10.3f" % (
                    cell, delays["FF"], delays["SS"], area, delays["FF"] / area, energy, delays["FF"] / energy,
                    leakage / 1000.0))
    except (ValueError, IndexError, AttributeError, OSError) as error:
        print("ERROR %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
