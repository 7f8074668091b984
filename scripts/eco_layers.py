#!/usr/bin/env python3
"""Compare a revision's DEF with its base: the nets whose wiring changed, and the layers on which it changed."""

import argparse
import collections
import re
import sys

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
    args = parser.parse_args()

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
    if outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
