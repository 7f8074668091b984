#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_KEYWORDS = {"NEW", "+", ";", "(", ")", "MASK", "RECT", "VIRTUAL", "DO"}


class MergeError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed design")
    parser.add_argument("--top", required=True, help="top cell, the DEF's design name")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit")
    parser.add_argument("--lyp", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], required=True, help="cell layouts")
    parser.add_argument("--abstract", action="append", default=[],
                        help="macro that has no layout and goes into the GDS as the outline and obstructions of its LEF")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def layer_table(lyp):
    """The kit's layers, and (name, purpose) to (layer, datatype) for those that are named."""
    layers = set()
    table = {}
    for properties in ElementTree.parse(lyp).iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", properties.findtext("source") or "")
        if not match:
            continue
        number = (int(match.group(1)), int(match.group(2)))
        layers.add(number)
        name = (properties.findtext("name") or "").split()
        if len(name) >= 5 and name[1] == "/":
            table[(name[3], " ".join(name[4:]))] = number
    if not table:
        raise MergeError(f"{lyp}: no named layers")
    return layers, table


def def_tokens(path, masters):
    """Tokens of the NETS and SPECIALNETS sections; COMPONENTS are counted into masters on the way."""
    section = None
    declared = None
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "END" and len(tokens) > 1:
                section = None
            elif tokens[0] == "COMPONENTS" and len(tokens) > 1:
                section = "COMPONENTS"
                declared = int(tokens[1])
            elif tokens[0] in ("NETS", "SPECIALNETS") and len(tokens) > 1 and tokens[1].isdigit():
                section = "NETS"
            elif section == "COMPONENTS" and tokens[0] == "-":
                masters[tokens[2]] += 1
            elif section == "NETS":
                yield from tokens
    if declared is None:
        raise MergeError(f"{path}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise MergeError(f"{path}: COMPONENTS declares {declared} but lists {sum(masters.values())}")


def scan_def(path):
    """Components by master, and vias by name in the routing of NETS and SPECIALNETS."""
    masters = collections.Counter()
    vias = collections.Counter()
    tokens = def_tokens(path, masters)
    previous = None
    token = next(tokens, None)
    while token is not None:
        if previous == ")" and token == "MASK":
            next(tokens)
            token = next(tokens, None)
            continue
        if previous == ")" and token not in ROUTING_KEYWORDS:
            # ( x y ) viaName [orient] [DO columns BY rows STEP dx dy]
            name = token
            token = next(tokens, None)
            count = 1
            if token == "DO":
                columns, by, rows = next(tokens), next(tokens), next(tokens)
                if by != "BY":
                    raise MergeError(f"{path}: unreadable array of via {name}")
                count = int(columns) * int(rows)
                token = next(tokens, None)
            vias[name] += count
            previous = name
            continue
        if previous == "+" and token == "VIA":
            # + VIA viaName [orient] ( x y ) ( x y ) ...
            name = next(tokens)
            token = next(tokens, None)
            while token is not None and token not in ("+", ";", "NEW"):
                if token == "(":
                    vias[name] += 1
                token = next(tokens, None)
            previous = None
            continue
        previous = token
        token = next(tokens, None)
    return masters, vias


def read_abstracts(names, lef_files, table, options):
    """Outline and obstructions of the named macros from their LEF, on the kit's boundary and blockage layers."""
    abstracts = db.Layout()
    abstracts.dbu = options.lefdef_config.dbu
    if not names:
        return abstracts
    found = {}
    for lef in lef_files[1:]:
        with open(lef) as stream:
            text = stream.read()
        for name in names:
            if re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$", text, re.MULTILINE):
                found.setdefault(name, lef)
    missing = sorted(set(names) - set(found))
    if missing:
        raise MergeError(f"no LEF defines the abstract macros {', '.join(missing)}")

    # Sign-off counts pin shapes as metal, and the fake SRAMs' pins break the width and spacing rules (M4.W.5,
    # M4.S.2), so the pins stay out. Sign-off then takes each such macro as a black box with its LEF pins.
    lines = ["{0}.OBS : {1}/{2}".format(layer, *number) for (layer, purpose), number in sorted(table.items())
             if purpose == "blockage" and re.fullmatch(r"M\d+", layer)]
    lines.append("BOUNDARY : {0}/{1}".format(*table[("BOUNDARY", "drawing")]))

    config = db.LEFDEFReaderConfiguration()
    config.dbu = abstracts.dbu
    config.lef_files = [lef_files[0]]
    config.paths_relative_to_cwd = True
    config.layer_map = db.LayerMap.from_string("\n".join(lines))
    config.create_other_layers = False
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "BOUNDARY"
    config.produce_via_geometry = False
    reader = db.LoadLayoutOptions()
    reader.lefdef_config = config
    for lef in sorted(set(found.values())):
        abstracts.read(lef, reader)

    for cell in list(abstracts.each_cell()):
        if cell.name not in names:
            abstracts.delete_cell(cell.cell_index())
    for name in names:
        cell = abstracts.cell(name)
        if cell is None or cell.is_empty():
            raise MergeError(f"{found[name]}: the abstract of {name} came out empty")
    return abstracts


def main():
    sys.stdout.reconfigure(line_buffering=True)
    arguments = parse_arguments()
    start = time.time()
    for path in [arguments.def_file, arguments.lyt, arguments.lyp, *arguments.lef, *arguments.gds]:
        if not os.path.isfile(path):
            raise MergeError(f"missing input {path}")
    lef_files = [os.path.abspath(path) for path in arguments.lef]
    known_layers, table = layer_table(arguments.lyp)

    # reader set-up from the kit's technology
    # The LEF paths in the technology count from the DEF's folder, so they are replaced by absolute ones.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    config.produce_placement_blockages = False
    config.produce_regions = False
    prefix = config.via_cellname_prefix

    # cell layouts, then the abstracts
    libraries = []
    layout_sources = {}
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - config.dbu) > 1e-9:
            raise MergeError(f"{path}: database unit {library.dbu}, the technology has {config.dbu}")
        libraries.append(library)
        for cell in library.each_cell():
            layout_sources.setdefault(cell.name, path)
    abstracts = read_abstracts(arguments.abstract, lef_files, table, options)
    for name in arguments.abstract:
        if name in layout_sources:
            raise MergeError(f"{name} has a layout in {layout_sources[name]} and must not be taken as an abstract")
        layout_sources[name] = "LEF abstract"
    config.macro_layouts = libraries + [abstracts]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise MergeError(f"{arguments.def_file}: no cell {arguments.top}")
    print(f"read in {time.time() - start:.1f} s")

    # instances and vias of the top cell
    placed = collections.Counter()
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] += count

    masters, vias = scan_def(arguments.def_file)
    errors = []
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if master not in layout_sources:
            errors.append(f"master {master} ({count} instances) has no layout in any GDS and is no abstract")
        elif cell is None or cell.is_ghost_cell() or cell.is_empty():
            errors.append(f"master {master} ({count} instances) came out empty")
        elif placed[master] != count:
            errors.append(f"master {master}: {count} instances in the DEF, {placed[master]} in the layout")

    # a via with a MASK gets a cell of its own, named after the via and its three masks
    via_cells = collections.Counter()
    for name, count in placed.items():
        if name in masters:
            continue
        via = re.sub(r"_\d+_\d+_\d+$", "", name[len(prefix):]) if name.startswith(prefix) else None
        if via not in vias and name.startswith(prefix):
            via = name[len(prefix):]
        if via not in vias:
            errors.append(f"cell {name} is placed in the layout but not in the DEF")
            continue
        if layout.cell(name).is_empty():
            errors.append(f"via {via} ({count} in the DEF) has no geometry")
        via_cells[via] += count
    for via, count in sorted(vias.items()):
        if via_cells[via] != count:
            errors.append(f"via {via}: {count} in the DEF, {via_cells[via]} in the layout")
    via_total = sum(vias.values())
    layout_vias = sum(via_cells.values())
    print(f"components {sum(masters.values())} of {len(masters)} masters, layout {sum(placed[m] for m in masters)}")
    print(f"vias {via_total} of {len(vias)} kinds in the DEF, layout {layout_vias}")
    for name in arguments.abstract:
        if masters[name]:
            print(f"abstract {name}: {masters[name]} instances, outline and obstructions from its LEF")

    # port pins as drawn metal
    # A port's shape is metal in the database, and without it a label can sit beyond the end of the wire.
    copied = 0
    for (layer, purpose), (number, datatype) in sorted(table.items()):
        if purpose != "pin" or not re.fullmatch(r"M\d+", layer) or (layer, "drawing") not in table:
            continue
        source = layout.find_layer(number, datatype)
        if source is None:
            continue
        target = layout.layer(*table[(layer, "drawing")])
        for shape in top.shapes(source).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(target).insert(shape)
            copied += 1
    print(f"port pin shapes copied to drawing layers {copied}")

    # hierarchy and layers of the written file
    written = {top.cell_index()} | set(top.called_cells())
    for index in written:
        cell = layout.cell(index)
        for layer_index in layout.layer_indexes():
            if cell.shapes(layer_index).is_empty():
                continue
            info = layout.get_info(layer_index)
            if (info.layer, info.datatype) not in known_layers:
                errors.append(f"cell {cell.name} has shapes on {info}, which the kit's layer table lacks")

    if errors:
        for error in errors:
            print(f"ERROR {error}", file=sys.stderr)
        raise MergeError(f"{len(errors)} faults, no GDS written")

    save = technology.save_layout_options
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    temporary = arguments.out + ".partial"
    layout.write(temporary, save)

    # the file as written, read back
    check = db.Layout()
    check.read(temporary)
    tops = [cell.name for cell in check.top_cells()]
    if tops != [arguments.top]:
        raise MergeError(f"{temporary}: top cells {tops}, expected {arguments.top}")
    instances = sum(instance.na * instance.nb if instance.is_regular_array() else 1
                    for instance in check.top_cell().each_inst())
    if instances != sum(placed.values()):
        raise MergeError(f"{temporary}: {instances} instances in the top cell, {sum(placed.values())} were placed")
    os.replace(temporary, arguments.out)
    print(f"wrote {arguments.out}: {len(written)} cells in {time.time() - start:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (MergeError, RuntimeError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(1)
