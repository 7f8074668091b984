"""Entries of a DEF's NETS section, as the layout tool writes them: one net a statement, from '- NAME' to ' ;'."""

import re

ROUTE_LAYER = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (\S+)")
VIA_NAME = re.compile(r"\) VIA(\d)(\d)(?: [NSEWF]+)?$")


def split(path):
    """Return the text before NETS, the entries in order as (name, text), and the text from END NETS on."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise ValueError(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    entries = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    if sum(len(entry) for _, entry in entries) != len(body):
        raise ValueError(f"{path}: NETS section has text outside its entries")
    return text[:start.end()], entries, text[end.start():]


def terminals(entry):
    """The '( INST PIN )' pairs ahead of the first '+'."""
    head = entry.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def layers(entry):
    """Layers that the entry's wiring draws on: each segment's metal, and both metals and the cut of each via."""
    found = set()
    for line in entry.splitlines():
        line = line.rstrip(" ;")
        match = ROUTE_LAYER.search(line)
        if not match:
            continue
        via = VIA_NAME.search(line)
        if via:
            low, high = via.groups()
            found |= {f"M{low}", f"V{low}", f"M{high}"}
        elif re.search(r"\) [A-Za-z]\w*(?: [NSEWF]+)?$", line):
            raise ValueError(f"a via that is not VIAmn: {line.strip()}")
        else:
            found.add(match.group(1))
    return found
