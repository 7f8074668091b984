"""A timing repair of a metal-only patch, on spare cells and metal alone, from the failing paths of its layout.

The repair moves gates of the patch to other free spares of their master, or puts a free spare buffer on a net that a
gate of the patch drives. Each candidate is ranked by the slack that it leaves on every input of the patch: the slack
measured through the input's spare pin, less the change of the estimated delay from that input to the register
(spare_timing). No cell is added, removed, moved or resized.
"""

import argparse
import json
import re
import sys

import find_patch
import logic
import spare_timing

SCENE = re.compile(r"^(func|shift)_(ss|ff) (setup|hold) (\S+)$")
PATH = re.compile(r"^(\S+) (\S+) ((?:func|shift)_(?:ss|ff)) setup (\S+) hold (\S+)$")


def read_timing(path):
    scenes, pins = {}, {}
    section = "scenes"
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "patched paths":
                section = "paths"
                continue
            if section == "scenes":
                match = SCENE.match(line)
                if match:
                    scenes[(match.group(1) + "_" + match.group(2), match.group(3))] = float(match.group(4))
            elif line.strip():
                match = PATH.match(line)
                if not match:
                    sys.exit(f"{path}: unread line in the patched paths: {line}")
                pin = logic.unescape(match.group(2))
                for kind, value in (("setup", match.group(4)), ("hold", match.group(5))):
                    if value != "none":
                        pins.setdefault((pin, kind), []).append(float(value))
    if not scenes or section != "paths":
        sys.exit(f"{path}: no scene slacks or no patched paths")
    return scenes, {key: min(values) for key, values in pins.items()}


def apply(design, patch):
    for item in patch.get("disconnect", []):
        find_patch.reconnect(design, item["inst"], item["pin"], None)
    for item in patch.get("connect", []):
        find_patch.reconnect(design, item["inst"], item["pin"], item["net"])


def state(design, names):
    return {(name, pin): net for name in names for pin, net in design.pins.get(name, {}).items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--timing", required=True, help="the timing report of the patched layout")
    parser.add_argument("--spare-pattern", default="spare_*")
    parser.add_argument("--net-prefix", default="eco_net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scenes, slacks = read_timing(args.timing)
    holds = sorted(pin for (pin, kind), value in slacks.items() if kind == "hold" and value < 0)
    if holds or any(value < 0 for (_, kind), value in scenes.items() if kind == "hold"):
        sys.exit("hold misses, which no spare move repairs: " + (", ".join(holds) or "outside the patched paths"))
    failing = sorted(pin for (pin, kind), value in slacks.items() if kind == "setup" and value < 0)
    if not failing:
        sys.exit("the setup miss lies on no patched path, so no spare repair applies")
    print("failing patched pins: " + ", ".join("%s %.1f" % (pin, slacks[(pin, "setup")]) for pin in failing))

    cells = logic.read_liberty(args.liberty)
    design = logic.read_def(args.base)
    with open(args.patch) as handle:
        patch = json.load(handle)
    free = {}
    used = set(patch.get("spares_used", []))
    for spare in find_patch.read_spares(design, cells, args.spare_pattern):
        if spare.name not in used:
            free.setdefault(spare.master, []).append(spare)
    ties = {name: dict(design.pins.get(name, {})) for name in used}
    base_members = {net: list(members) for net, members in design.members.items()}
    apply(design, patch)
    before = state(design, design.cells)

    scale = 1.0 / design.units
    place = {name: (x * scale, y * scale) for name, (x, y) in design.places.items()}
    names = sorted(used)
    gates, driven = [], {}
    for name in names:
        cell = cells[design.cells[name]]
        output = next(iter(cell.outputs))
        net = design.pins[name].get(output)
        if net is None:
            sys.exit(f"{name}: the patch leaves its output open")
        gates.append((design.cells[name], {pin: design.pins[name][pin] for pin in cell.inputs}, net))
        driven[net] = name
    sources = {}
    for _, pins, _ in gates:
        for net in pins.values():
            if net not in driven:
                sources[net] = [place[cell] for cell, _ in base_members.get(net, []) if cell in place]
    sinks = {}
    for net in driven:
        for cell, pin in design.members.get(net, []):
            if cell not in used:
                sinks.setdefault(net, []).append(place[cell])
    source_slack = {}
    for name, (_, pins, _) in zip(names, gates):
        for pin, net in pins.items():
            if net in sources and (f"{name}/{pin}", "setup") in slacks:
                source_slack[net] = min(source_slack.get(net, 1e9), slacks[(f"{name}/{pin}", "setup")])
    missing = sorted(set(sources) - set(source_slack))
    if missing:
        sys.exit("no measured slack through the patch from " + ", ".join(missing))

    def evaluate(trial_gates, trial_places):
        model = spare_timing.Patch(trial_gates, sources, sinks)
        delays = model.delays(trial_places)
        return min(source_slack[net] - (delays[net] - start[net]) for net in sources), model.wire(trial_places)

    current = {index: place[name] for index, name in enumerate(names)}
    start = spare_timing.Patch(gates, sources, sinks).delays(current)
    worst_now = min(source_slack.values())

    # gate moves, one at a time while the estimate gains
    assignment = dict(enumerate(names))
    taken = set()
    best = evaluate(gates, current)
    while True:
        step = None
        for index, (master, _, _) in enumerate(gates):
            for spare in free.get(master, []):
                if spare.name in taken:
                    continue
                trial = dict(current)
                trial[index] = place[spare.name]
                score = evaluate(gates, trial)
                if score[0] > best[0] + 0.5 and (step is None or score > step[0]):
                    step = (score, index, spare.name)
        if step is None:
            break
        best, index, name = step
        if assignment[index] != names[index]:
            taken.discard(assignment[index])
        assignment[index] = name
        taken.add(name)
        current[index] = place[name]

    # a spare buffer on a net that a gate of the patch drives, if it gains over the moves alone
    buffered = None
    numbers = [int(net[len(args.net_prefix):]) for net in design.members
               if re.fullmatch(re.escape(args.net_prefix) + r"\d+", net)]
    new_net = "%s%d" % (args.net_prefix, 1 + max(numbers, default=-1))
    for master in sorted(free):
        if not re.match(r"BUFx\d", master):
            continue
        for spare in free[master]:
            for index, (_, _, out) in enumerate(gates):
                trial_gates = [(m, {p: (new_net if n == out else n) for p, n in pins.items()}, o) for m, pins, o in gates]
                trial_gates[index] = gates[index]
                trial_gates.append((master, {"A": out}, new_net))
                trial_sinks = dict(sinks)
                if out in trial_sinks:
                    trial_sinks[new_net] = trial_sinks.pop(out)
                trial_places = dict(current)
                trial_places[len(gates)] = place[spare.name]
                model = spare_timing.Patch(trial_gates, sources, trial_sinks)
                delays = model.delays(trial_places)
                score = (min(source_slack[net] - (delays[net] - start[net]) for net in sources), model.wire(trial_places))
                if score[0] > best[0] + 0.5 and (buffered is None or score > buffered[0]):
                    buffered = (score, spare.name, index, out, new_net)

    if assignment == dict(enumerate(names)) and buffered is None:
        sys.exit("no free spare or spare buffer lowers the estimated delay of the failing paths (worst %.1f ps)" % worst_now)

    # the wiring that the repair leaves, against the patch's
    after = dict(before)
    new_nets = []
    for index, name in enumerate(names):
        target = assignment[index]
        if target == name:
            continue
        for pin, net in list(after.items()):
            if pin[0] == name:
                after[pin] = ties[name].get(pin[1])
        master, pins, out = gates[index]
        for pin, net in pins.items():
            after[(target, pin)] = net
        after[(target, next(iter(cells[master].outputs)))] = out
    if buffered:
        _, spare, index, out, new_net = buffered
        driver = (assignment[index], next(iter(cells[gates[index][0]].outputs)))
        for pin, net in list(after.items()):
            if net == out and pin != driver:
                after[pin] = new_net
        after[(spare, "A")] = out
        after[(spare, next(iter(cells[design.cells[spare]].outputs)))] = new_net
        new_nets.append(new_net)

    repair = {"disconnect": [], "connect": [], "new_nets": new_nets, "spares_used": []}
    for (name, pin), net in sorted(after.items()):
        if before.get((name, pin)) == net:
            continue
        if before.get((name, pin)) is not None:
            repair["disconnect"].append({"inst": name, "pin": pin})
        if net is not None:
            repair["connect"].append({"inst": name, "pin": pin, "net": net})
    repair["spares_used"] = sorted(set(assignment.values()) | ({buffered[1]} if buffered else set()))

    for index, name in enumerate(names):
        if assignment[index] != name:
            print(f"move {name} to {assignment[index]}")
    if buffered:
        print(f"buffer {buffered[1]} on {buffered[3]}, loads on {buffered[4]}")
    final = buffered[0] if buffered else best
    print("worst slack through the patch %.1f ps measured, %.1f ps estimated after the repair" % (worst_now, final[0]))
    with open(args.out, "w") as handle:
        json.dump(repair, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
