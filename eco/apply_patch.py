"""Apply a metal-only patch (JSON) to a flat Verilog netlist, as the layout tool applies it to the database."""

import argparse
import fnmatch
import json
import re
import sys

import logic

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_\[\]]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
VECTOR = re.compile(r"^\s*(?:input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(\S+)\s*$")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")


class PatchError(Exception):
    pass


def verilog_name(name, vectors):
    if SIMPLE.match(name):
        return name
    bit = BIT.match(name)
    if bit and bit.group(1) in vectors:
        return name
    return "\\" + name + " "


def plain_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("patch")
    parser.add_argument("out")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--drop-spares", metavar="PATTERN",
                        help="take off the spares that the patch leaves unused, where they feed only scan inputs")
    parser.add_argument("--scan-pins", nargs="*", default=["SI"])
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out"])
    args = parser.parse_args()

    cells = logic.read_liberty(args.liberty)

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.patch) as handle:
        patch = json.load(handle)

    head, _, rest = text.partition(";")
    body, _, tail = rest.rpartition("endmodule")
    statements = body.split(";")

    vectors = set()
    nets = set()
    instances = {}
    declared = 0
    for index, statement in enumerate(statements):
        vector = VECTOR.match(statement)
        if vector:
            vectors.add(vector.group(3))
            declared = index
            continue
        words = statement.split()
        if words and words[0] in ("input", "output", "inout", "wire"):
            declared = index
            nets.update(plain_name(word.rstrip(",")) for word in words[1:] if not word.startswith("["))
            continue
        match = INSTANCE.match(statement)
        if match:
            pins = {pin: plain_name(net) for pin, net in CONNECTION.findall(match.group(3))}
            instances[plain_name(match.group(2))] = {"master": match.group(1), "pins": pins, "index": index}

    try:
        opened = set()
        for item in patch["disconnect"]:
            cell = instances.get(item["inst"])
            if cell is None:
                raise PatchError("no instance %s" % item["inst"])
            if item["pin"] not in cell["pins"]:
                raise PatchError("%s/%s is not connected" % (item["inst"], item["pin"]))
            del cell["pins"][item["pin"]]
            opened.add((item["inst"], item["pin"]))
            cell["changed"] = True
        for name in patch["new_nets"]:
            if name in nets:
                raise PatchError("new net %s already exists" % name)
            nets.add(name)
        for item in patch["connect"]:
            cell = instances.get(item["inst"])
            if cell is None:
                raise PatchError("no instance %s" % item["inst"])
            if item["pin"] in cell["pins"]:
                raise PatchError("%s/%s is still connected" % (item["inst"], item["pin"]))
            if item["net"] not in nets and BIT.match(item["net"]) is None:
                raise PatchError("no net %s" % item["net"])
            cell["pins"][item["pin"]] = item["net"]
            opened.discard((item["inst"], item["pin"]))
            cell["changed"] = True
        inputs = sorted("%s/%s" % (name, pin) for name, pin in opened if pin in cells[instances[name]["master"]].inputs)
        if inputs:
            raise PatchError("inputs left open: %s" % ", ".join(inputs))
        dropped = set()
        if args.drop_spares:
            dropped = {name for name in instances
                       if fnmatch.fnmatchcase(name, args.drop_spares) and name not in patch["spares_used"]}
            check_unused(instances, dropped, cells, args.scan_pins, args.scan_ports)
            opened = set()
            for name in dropped:
                library = cells[instances[name]["master"]]
                opened.update(net for pin, net in instances[name]["pins"].items() if pin in library.outputs)
                statements[instances[name]["index"]] = ""
                del instances[name]

            # the scan inputs that they drove are held low, since the proof refuses a net without a driver
            for cell in instances.values():
                for pin, net in cell["pins"].items():
                    if net in opened:
                        cell["pins"][pin] = "1'b0"
                        cell["changed"] = True
    except PatchError as error:
        print("FAIL " + str(error))
        return 1

    def instance_text(name, cell):
        connections = ",\n    ".join(".%s(%s)" % (pin, net if net.startswith("1'b") else verilog_name(net, vectors))
                                     for pin, net in sorted(cell["pins"].items()))
        return "\n %s %s (%s)" % (cell["master"], verilog_name(name, vectors), connections)

    for name, cell in instances.items():
        if cell.get("changed"):
            statements[cell["index"]] = instance_text(name, cell)
    wires = ["\n wire %s" % verilog_name(name, vectors) for name in patch["new_nets"]]
    statements = statements[: declared + 1] + wires + statements[declared + 1 :]
    statements = [statement for statement in statements if statement != ""]

    with open(args.out, "w") as handle:
        handle.write(head + ";" + ";".join(statements) + "endmodule" + tail)
    print("%d disconnects, %d connects, %d new nets, %d spares used, %d unused taken off" % (
        len(patch["disconnect"]), len(patch["connect"]), len(patch["new_nets"]), len(patch["spares_used"]),
        len(dropped)))
    return 0


def check_unused(instances, dropped, cells, scan_pins, scan_ports):
    """Unused spares may drive, through buffers and inverters, only other unused spares, scan inputs and scan outputs."""
    loads = {}
    for name, cell in instances.items():
        library = cells[cell["master"]]
        for pin, net in cell["pins"].items():
            if pin in library.inputs or pin.split("[")[0] in library.inputs:
                loads.setdefault(net, []).append((name, pin))
    for name in sorted(dropped):
        library = cells[instances[name]["master"]]
        nets = [net for pin, net in instances[name]["pins"].items() if pin in library.outputs]
        while nets:
            net = nets.pop()
            bit = BIT.match(net)
            if net in scan_ports or (bit and bit.group(1) in scan_ports):
                continue
            for load, load_pin in loads.get(net, []):
                if load in dropped or load_pin in scan_pins:
                    continue
                load_cell = cells[instances[load]["master"]]
                if len(load_cell.inputs) == 1 and len(load_cell.outputs) == 1 and not load_cell.is_flop:
                    nets += [n for p, n in instances[load]["pins"].items() if p in load_cell.outputs]
                    continue
                raise PatchError("unused spare %s drives %s/%s" % (name, load, load_pin))


if __name__ == "__main__":
    sys.exit(main())
