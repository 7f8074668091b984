#!/usr/bin/env python3
"""Put the changed nets' wiring from the router's session into the patched DEF, and leave all else as it is."""

import argparse
import re
import sys

import def_nets

POINT = re.compile(r"\( (\S+) (\S+)(?: (\d+))? \)")


def inside(statement, anchor):
    """A branch's wire that lies along the piece of the net on which its pin was drawn only doubles that piece."""
    match = re.fullmatch(r"\s*NEW (\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*", statement)
    if not match or match.group(1) != anchor[0]:
        return False
    x1, y1 = int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(4) == "*" else int(match.group(4))
    y2 = y1 if match.group(5) == "*" else int(match.group(5))
    layer, left, bottom, right, top = anchor
    return all(left <= x <= right for x in (x1, x2)) and all(bottom <= y <= top for y in (y1, y2))


def unterminated(entry):
    if not entry.endswith(" ;\n"):
        raise ValueError(f"a net entry that does not end in ' ;': {entry[-40:]!r}")
    return entry[:-3]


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
    parser.add_argument("--branches", required=True,
                        help="nets that keep their wiring, each with the temporary net that routed its new pins")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]
    branches = {}
    anchors = {}
    with open(args.branches) as handle:
        for line in handle:
            if line.strip():
                name, branch, layer, *box = line.split()
                branches[name] = branch
                anchors[name] = (layer, *map(int, box))
    head, entries, tail = def_nets.split(args.patched)
    routed = dict(def_nets.split(args.routed)[1])

    spliced = []
    encoded = []
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"{args.routed} lacks the changed nets {missing}")
    for name, entry in entries:
        if name in branches:
            branch = routed[branches[name]]
            pins = [pin for pin in def_nets.terminals(branch) if pin[0] != "PIN"]
            if not pins or not set(pins) <= set(def_nets.terminals(entry)) or "+ ROUTED" not in branch:
                sys.exit(f"{name}: the branch {branches[name]} is not routed to pins of the net")
            if "+ ROUTED" not in entry:
                sys.exit(f"{name}: kept no wiring for its branch")
            # The writer leaves a space after each RECT ( ... ), and the finish stage's DEF must match this one byte
            # for byte, so only the indent and the closing " ;" are taken off.
            statements = ("NEW " + unterminated(branch).split("+ ROUTED ", 1)[1]).split("\n")
            kept = [statement.lstrip() for statement in statements if not inside(statement, anchors[name])]
            new = unterminated(entry) + "".join("\n      " + statement for statement in kept) + " ;\n"
            print(f"net {name} branch {branches[name]} to {len(pins)} pins, layers {' '.join(sorted(def_nets.layers(branch)))}")
            entry = new
            encoded += wiring(name, new)
        elif name in changed:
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
