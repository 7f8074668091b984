#!/usr/bin/env python3

import argparse
import math
import re
import sys


def read_def(path, layer):
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                found = stripe.search(line)
                if not found or found.group(1) != layer:
                    continue
                x1, y1 = int(found.group(3)), int(found.group(4))
                x2 = x1 if found.group(5) == "*" else int(found.group(5))
                y2 = y1 if found.group(6) == "*" else int(found.group(6))
                if x1 != x2:
                    sys.exit(f"error: {net} has a {layer} strap that is not vertical at x {x1}")
                straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    if units is None or die is None:
        sys.exit(f"error: {path} has no UNITS or DIEAREA")
    return units, die, straps


def sites(low, high, pitch, phase):
    # positions phase + k * pitch that lie inside [low, high]
    first = math.ceil((low - phase) / pitch)
    last = math.floor((high - phase) / pitch)
    return [phase + k * pitch for k in range(first, last + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file, args.layer)
    x_low, y_low, x_high, y_high = (value / units for value in die)
    x_centre = (x_low + x_high) / 2
    y_centre = (y_low + y_high) / 2
    half = args.pitch / 2

    # a VDD column at the die centre, VSS columns half a pitch either side
    phases = {args.power: x_centre, args.ground: x_centre + half}
    rows = sites(y_low, y_high, args.pitch, y_centre)

    lines = [f"# feed points written by scripts/bump_sites.py from {args.def_file}"]
    for net, phase in phases.items():
        if net not in straps:
            sys.exit(f"error: {net} has no {args.layer} straps in {args.def_file}")
        points = []
        for x in sites(x_low, x_high, args.pitch, phase):
            for y in rows:
                target = round(x * units)
                strap = min(straps[net], key=lambda shape: abs(shape[0] - target))
                if abs(strap[0] - target) > args.pitch * units / 4:
                    sys.exit(f"error: no {net} strap near the site at {x:.3f} um")
                if not strap[1] <= round(y * units) <= strap[2]:
                    sys.exit(f"error: the {net} strap at {strap[0] / units} um does not reach {y:.3f} um")
                points.append(f'["{args.layer}", {strap[0] / units:.3f}, {y:.3f}]')
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
