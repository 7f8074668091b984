#!/usr/bin/env python3
"""Write metal-only patches (JSON) as Tcl list lines for the layout tool, which has no JSON reader.

Each patch is applied in turn: its disconnects, then its new nets, then its connects. A later patch (a timing repair
on spare buffers, say) may so rewire what an earlier one connected.
"""

import argparse
import json
import sys

FIELDS = {"disconnect": ("inst", "pin"), "connect": ("inst", "pin", "net")}


def word(text):
    if not isinstance(text, str) or not text or any(c in text for c in "{}\\\n \t"):
        raise ValueError(f"name {text!r} can't go into a Tcl list")
    return "{" + text + "}"


def lines(path):
    with open(path) as handle:
        patch = json.load(handle)
    unknown = set(patch) - {"disconnect", "connect", "new_nets", "spares_used"}
    if unknown:
        sys.exit(f"{path}: unknown keys {sorted(unknown)}")
    for kind in FIELDS:
        for item in patch.get(kind, []):
            if set(item) != set(FIELDS[kind]):
                sys.exit(f"{path}: a {kind} entry needs exactly {FIELDS[kind]}, not {sorted(item)}")
    if not patch.get("connect") and not patch.get("disconnect"):
        sys.exit(f"{path}: the patch changes nothing")

    out = [f"disconnect {word(item['inst'])} {word(item['pin'])}" for item in patch.get("disconnect", [])]
    out += [f"new_net {word(name)}" for name in patch.get("new_nets", [])]
    out += [f"connect {word(item['inst'])} {word(item['pin'])} {word(item['net'])}" for item in patch.get("connect", [])]
    out += [f"spare {word(name)}" for name in patch.get("spares_used", [])]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()
    for path in args.patches:
        print("\n".join(lines(path)))


if __name__ == "__main__":
    main()
