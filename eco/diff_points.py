"""Registers, outputs and macro inputs whose next-state function differs between two gate-level netlists."""

import argparse
import fnmatch
import sys
import time

import logic


def compare_points(base, new, removed_ports, spare_pattern):
    """Points of both models: name -> (kind, base clock, base literal, new clock, new literal)."""
    points = {}
    spares = {name for name, instance in base.registers.items() if fnmatch.fnmatchcase(instance, spare_pattern)}
    for register in sorted(set(base.registers) - spares | set(new.registers)):
        if register not in base.registers or register not in new.registers:
            points["reg:" + register] = ("only_" + ("new" if register in new.registers else "base"), None, None, None,
                                         None)
            continue
        base_clock, base_literal = base.next_state(register)
        new_clock, new_literal = new.next_state(register)
        points["reg:" + register] = ("register", base_clock, base_literal, new_clock, new_literal)
    for port, direction in sorted(new.design.ports.items()):
        if direction != "output" or any(port == p or port.startswith(p + "[") for p in removed_ports):
            continue
        if port not in base.design.ports:
            points["out:" + port] = ("only_new", None, None, None, None)
            continue
        base_literal = base.net(base.design.port_nets.get(port, port))
        new_literal = new.net(new.design.port_nets.get(port, port))
        points["out:" + port] = ("output", None, base_literal, None, new_literal)
    base_boxes = base.box_inputs()
    new_boxes = new.box_inputs()
    for name in sorted(set(base_boxes) | set(new_boxes)):
        if name not in base_boxes or name not in new_boxes:
            points[name] = ("only_" + ("new" if name in new_boxes else "base"), None, None, None, None)
            continue
        base_clock, base_literal = base_boxes[name]
        new_clock, new_literal = new_boxes[name]
        points[name] = ("macro", base_clock, base_literal, new_clock, new_literal)
    return points


def differences(aig, points, work_dir, width=4096, seed=1):
    """Verdict for each point: same or differs, and how it was decided."""
    verdicts = {}
    values = aig.simulate(logic.random_patterns(aig.input_names, width, seed), width)
    to_prove = []
    for name, (kind, base_clock, base_literal, new_clock, new_literal) in points.items():
        if kind.startswith("only_"):
            verdicts[name] = ("differs", kind)
        elif base_clock != new_clock:
            verdicts[name] = ("differs", "clock %s against %s" % (base_clock, new_clock))
        elif base_literal == new_literal:
            verdicts[name] = ("same", "structure")
        elif values[base_literal] != values[new_literal]:
            witness = (values[base_literal] ^ values[new_literal]) & -(values[base_literal] ^ values[new_literal])
            verdicts[name] = ("differs", "simulation pattern %d" % (witness.bit_length() - 1))
        else:
            to_prove.append(name)
    miters = [aig.XOR(points[name][2], points[name][4]) for name in to_prove]
    shown = set(logic.prove_zero(aig, miters, work_dir))
    for index, name in enumerate(to_prove):
        verdicts[name] = ("differs", "proof") if index in shown else ("same", "proof")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base layout's DEF or netlist")
    parser.add_argument("--new", required=True, help="the netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs that are not compared")
    parser.add_argument("--spare-pattern", default="spare_*", help="the base's spare cells, whose flops are no points")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    cells = logic.read_liberty(args.liberty)
    constants = {name: int(value) for name, value in (item.split("=") for item in args.hold)}
    aig = logic.Aig()
    try:
        base = logic.Model(logic.read_netlist(args.base), cells, aig, constants)
        new = logic.Model(logic.read_netlist(args.new), cells, aig, constants)
        points = compare_points(base, new, args.remove_port, args.spare_pattern)
        verdicts = differences(aig, points, logic.work_folder(args.work))
    except (logic.LogicError, logic.NetlistError) as error:
        logic.fail(str(error))

    counts = {}
    with open(args.out, "w") as handle:
        handle.write("point\tverdict\thow\n")
        for name in sorted(verdicts):
            verdict, how = verdicts[name]
            counts[(name.split(":")[0], verdict)] = counts.get((name.split(":")[0], verdict), 0) + 1
            handle.write("%s\t%s\t%s\n" % (name, verdict, how))
    for (kind, verdict), count in sorted(counts.items()):
        print("%-7s %-8s %d" % (kind, verdict, count))
    for name in sorted(verdicts):
        if verdicts[name][0] == "differs":
            print("differs %s (%s)" % (name, verdicts[name][1]))
    print("%d points in %.0f s, %d AIG nodes" % (len(verdicts), time.time() - started, len(aig.left)))


if __name__ == "__main__":
    sys.exit(main())
