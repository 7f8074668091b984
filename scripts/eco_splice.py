#!/usr/bin/env python3
"""Put the changed nets' wiring from the router's session into the patched DEF, and leave all else as it is."""

import argparse
import sys

import def_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the patched layout, changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the router's session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line, name first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]
    head, entries, tail = def_nets.split(args.patched)
    routed = dict(def_nets.split(args.routed)[1])

    spliced = []
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"{args.routed} lacks the changed nets {missing}")
    for name, entry in entries:
        if name in changed:
            new = routed[name]
            if def_nets.terminals(new) != def_nets.terminals(entry):
                sys.exit(f"{name}: the router's session has other pins than the patched layout")
            if len(def_nets.terminals(new)) > 1 and "+ ROUTED" not in new:
                sys.exit(f"{name}: not routed")
            print(f"net {name} pins {len(def_nets.terminals(new))} layers {' '.join(sorted(def_nets.layers(new))) or 'none'}")
            entry = new
        spliced.append(entry)

    with open(args.out, "w") as handle:
        handle.write(head + "".join(spliced) + tail)
    print(f"spliced {len(changed)} nets into {args.out}")


if __name__ == "__main__":
    main()
