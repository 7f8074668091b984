#!/usr/bin/env python3
"""Put the changed nets' wiring from the router's session into the patched DEF, and leave all else as it is."""

import argparse
import re
import sys

import def_nets

POINT = re.compile(r"\( (\S+) (\S+)(?: (\d+))? \)")


def wiring(name, entry):
    """The net's routing as Tcl list lines for the layout tool's wire encoder: path, point, via and rect."""
    lines = [f"net {{{name}}}"]
    routing = entry.split("+ ROUTED", 1)
    if len(routing) == 1:
        return lines
    for statement in re.split(r"\n\s+NEW ", "ROUTED" + routing[1].rstrip().rstrip(";")):
        words = statement.split(None, 2)
        if words[0] == "ROUTED":
            words = words[1:]
        layer, rest = words[0], " ".join(words[1:])
        if re.search(r"\b(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL)\b|\+", rest):
            raise ValueError(f"{name}: wiring that the splice does not take: {statement.strip()}")
        lines.append(f"path {layer}")
        x = y = None
        position = 0
        for token in re.finditer(r"\( [^)]* \)|RECT \( [^)]* \)|\S+", rest):
            text = token.group(0)
            if text.startswith("RECT"):
                lines.append("rect " + " ".join(text[len("RECT ( "):-2].split()))
            elif text.startswith("("):
                match = POINT.fullmatch(text)
                x = match.group(1) if match.group(1) != "*" else x
                y = match.group(2) if match.group(2) != "*" else y
                lines.append(f"point {x} {y}" + (f" {match.group(3)}" if match.group(3) else ""))
            elif re.fullmatch(r"VIA\d\d", text):
                lines.append(f"via {text}")
            else:
                raise ValueError(f"{name}: unknown routing word {text}")
            position = token.end()
        if rest[position:].strip():
            raise ValueError(f"{name}: routing left unread: {rest[position:]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the patched layout, changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the router's session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line, name first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wiring", required=True, help="the changed nets' routing for the layout tool")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]
    head, entries, tail = def_nets.split(args.patched)
    routed = dict(def_nets.split(args.routed)[1])

    spliced = []
    encoded = []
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
            encoded += wiring(name, new)
        spliced.append(entry)

    with open(args.out, "w") as handle:
        handle.write(head + "".join(spliced) + tail)
    with open(args.wiring, "w") as handle:
        handle.write("\n".join(encoded) + "\n")
    print(f"spliced {len(changed)} nets into {args.out}")


if __name__ == "__main__":
    main()
