#!/usr/bin/env python3
"""Compare a revision's DEF with its base: the nets whose wiring changed, and the layers on which it changed."""

import argparse
import collections
import re
import sys
import tomllib

import def_nets

LAYERS = [f"{kind}{number}" for number in range(1, 10) for kind in "MV"][:-1]


def pieces(entry):
    """Each wiring line of a net with the layers that it draws on, as a multiset."""
    found = collections.Counter()
    for line in entry.splitlines():
        line = line.strip().rstrip(" ;")
        if line.startswith("+ ROUTED"):
            line = "NEW" + line[len("+ ROUTED"):]
        if line.startswith("NEW "):
            found[(line, frozenset(def_nets.layers(line)))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--frozen", nargs="*", default=[], help="sign-off configurations whose [frozen] layers must not change")
    parser.add_argument("--layer", nargs="*", default=[], help="further layers that must not change")
    args = parser.parse_args()

    frozen = {layer: "the command line" for layer in args.layer}
    for path in args.frozen:
        with open(path, "rb") as handle:
            layers = tomllib.load(handle).get("frozen", {}).get("layers")
        if not layers:
            sys.exit(f"{path}: no [frozen] layers")
        unknown = sorted(set(layers) - set(LAYERS))
        if unknown:
            sys.exit(f"{path}: unknown frozen layers {unknown}")
        for layer in layers:
            frozen.setdefault(layer, path)

    base_head, base_entries, base_tail = def_nets.split(args.base)
    eco_head, eco_entries, eco_tail = def_nets.split(args.eco)
    outside = []
    if re.sub(r"^NETS \d+ ;$", "", base_head, flags=re.M) != re.sub(r"^NETS \d+ ;$", "", eco_head, flags=re.M):
        outside.append("the sections ahead of NETS (components, pins, special nets)")
    if base_tail != eco_tail:
        outside.append("the text after NETS")
    for part in outside:
        print(f"differs: {part}")

    base = dict(base_entries)
    eco = dict(eco_entries)
    changed_layers = collections.Counter()
    for name in sorted(set(base) | set(eco)):
        old, new = base.get(name, ""), eco.get(name, "")
        if old == new:
            continue
        removed = pieces(old) - pieces(new)
        added = pieces(new) - pieces(old)
        layers = set()
        for _, drawn in list(removed) + list(added):
            layers |= drawn
        pins = "same pins" if def_nets.terminals(old) == def_nets.terminals(new) else "pins changed"
        print(f"net {name}: {pins}, {sum(removed.values())} pieces removed, {sum(added.values())} added, "
              f"layers {' '.join(layer for layer in LAYERS if layer in layers) or 'none'}")
        changed_layers.update(layers)

    print("changed layers: " + (" ".join(layer for layer in LAYERS if layer in changed_layers) or "none"))
    print("unchanged layers: " + " ".join(layer for layer in LAYERS if layer not in changed_layers))
    broken = [layer for layer in LAYERS if layer in frozen and layer in changed_layers]
    for layer in broken:
        print(f"frozen layer changed: {layer} ({frozen[layer]})")
    if frozen and not broken:
        print("frozen layers unchanged: " + " ".join(layer for layer in LAYERS if layer in frozen))
    if outside or broken:
        sys.exit(1)


if __name__ == "__main__":
    main()
