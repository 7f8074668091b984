"""The metal-only patch that turns the base layout's netlist into the new one, on spare cells only."""

import argparse
import fnmatch
import itertools
import json
import math
import os
import subprocess
import sys
import time

import diff_points
import logic
import spare_timing

WIDTH = 8192

# Logic depth stands in for an input's arrival, which the netlist alone can't give. Added wire only breaks ties.
LEVEL_PS = 20.0
WIRE_PS_PER_UM = 0.05


# tie cells

def tie_value(design, cells, instance):
    cell = cells.get(design.cells.get(instance))
    if cell is None or cell.inputs or len(cell.outputs) != 1:
        return None
    pin, function = next(iter(cell.outputs.items()))
    if function not in ("0", "1"):
        return None
    return pin, int(function)


def tie_moves(base, new, cells):
    """Nets that a tie cell of the other value drives in the new netlist, where both ties lie in the base."""
    moves = []
    for net, members in sorted(new.members.items()):
        ties = [(instance, pin) for instance, pin in members if tie_value(new, cells, instance)]
        loads = [member for member in members if member not in ties]
        if len(ties) != 1 or not (loads or net in new.ports) or net not in base.members:
            continue
        new_tie, new_pin = ties[0]
        base_ties = [(instance, pin) for instance, pin in base.members[net] if tie_value(base, cells, instance)]
        if len(base_ties) != 1 or base_ties[0][0] == new_tie:
            continue
        base_tie, base_pin = base_ties[0]
        if tie_value(base, cells, base_tie)[1] == tie_value(new, cells, new_tie)[1]:
            continue
        if new_tie not in base.cells or tie_value(base, cells, new_tie) is None:
            raise logic.LogicError("net %s takes tie %s, which the base lacks" % (net, new_tie))
        moves.append({"net": net, "from": (base_tie, base_pin), "to": (new_tie, new_pin),
                      "open": base.pins.get(new_tie, {}).get(new_pin)})
    return moves


def reconnect(design, instance, pin, net):
    old = design.pins.setdefault(instance, {}).pop(pin, None)
    if old is not None:
        design.members[old].remove((instance, pin))
    if net is not None:
        design.pins[instance][pin] = net
        design.members.setdefault(net, []).append((instance, pin))


# spares

class Spare:
    def __init__(self, name, master, place, ties):
        self.name = name
        self.master = master
        self.place = place
        self.ties = ties


def read_spares(design, cells, pattern):
    """The base's spare gates whose outputs drive nothing."""
    spares = []
    for name, master in sorted(design.cells.items()):
        if not fnmatch.fnmatchcase(name, pattern) or master not in cells:
            continue
        cell = cells[master]
        if cell.is_flop or not cell.inputs:
            continue
        pins = design.pins.get(name, {})
        if any(len(design.members.get(pins[pin], [])) > 1 for pin in cell.outputs if pin in pins):
            continue
        spares.append(Spare(name, master, design.places[name], {pin: pins.get(pin) for pin in cell.inputs}))
    return spares


def genlib_expression(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return "CONST%d" % tree[1]
    if kind == "not":
        return "!(%s)" % genlib_expression(tree[1])
    a, b = genlib_expression(tree[1]), genlib_expression(tree[2])
    if kind == "and":
        return "(%s*%s)" % (a, b)
    if kind == "or":
        return "(%s+%s)" % (a, b)
    return "((%s*!(%s))+(!(%s)*%s))" % (a, b, a, b)


def spare_kinds(spares, cells):
    """One library gate for each function among the free spares, named by its first master; buffers are left out."""
    kinds = {}
    for spare in spares:
        cell = cells[spare.master]
        if len(cell.outputs) != 1:
            continue
        output, function = next(iter(cell.outputs.items()))
        tree = logic.parse_cached(function)
        if tree == ("pin", cell.inputs[0]) and len(cell.inputs) == 1:
            continue
        key = (output, tuple(cell.inputs), truth_table(tree, cell.inputs))
        kinds.setdefault(key, []).append(spare)
    return kinds


def truth_table(tree, inputs):
    bits = 0
    for row in range(1 << len(inputs)):
        aig = logic.Aig()
        values = {pin: (row >> i) & 1 for i, pin in enumerate(inputs)}
        if aig.build(tree, values):
            bits |= 1 << row
    return bits


# support search

def popcount(value):
    return value.bit_count()


def split_blocks(blocks, signature, mask):
    conflict = 0
    mixed = []
    for on, off in blocks:
        for part in (signature, signature ^ mask):
            a, b = on & part, off & part
            if a and b:
                conflict += popcount(a) * popcount(b)
                mixed.append((a, b))
    return conflict, mixed


def supports(pool, on, off, mask, max_size, beam):
    """Small sets of pool nets of which the target is a function on the patterns, fewest nets first."""
    if not (on and off):
        return [()]
    level = [((), [(on, off)])]
    for _ in range(max_size):
        scored = {}
        for chosen, blocks in level:
            for index, item in enumerate(pool):
                key = tuple(sorted(chosen + (index,)))
                if index in chosen or key in scored:
                    continue
                conflict, mixed = split_blocks(blocks, item["signature"], mask)
                scored[key] = (conflict, sum(pool[i]["distance"] for i in key), mixed)
        ranked = sorted(scored.items(), key=lambda entry: entry[1][:2])
        found = [key for key, value in ranked if value[0] == 0]
        if found:
            return found[:beam]
        level = [(key, value[2]) for key, value in ranked[:beam]]
    return []


def care_table(items, on, off, mask):
    """On-set and off-set minterms of the target over the support nets, as seen on the patterns."""
    onset, offset = set(), set()
    for row in range(1 << len(items)):
        block = mask
        for i, item in enumerate(items):
            block &= item["signature"] if (row >> i) & 1 else item["signature"] ^ mask
            if not block:
                break
        if block & on:
            onset.add(row)
        if block & off:
            offset.add(row)
    return onset, offset


def prime_cover(onset, dontcare):
    """A small sum of products for onset, free on dontcare (Quine and McCluskey, then a greedy cover)."""
    terms = {(row, 0) for row in onset | dontcare}
    primes = set()
    while terms:
        merged = set()
        used = set()
        ordered = sorted(terms)
        for a, b in itertools.combinations(ordered, 2):
            if a[1] == b[1] and popcount(a[0] ^ b[0]) == 1:
                merged.add((a[0] & b[0], a[1] | (a[0] ^ b[0])))
                used.update((a, b))
        primes |= terms - used
        terms = merged
    cover = []
    left = set(onset)
    while left:
        best = max(primes, key=lambda p: (len([r for r in left if r & ~p[1] == p[0]]), popcount(p[1])))
        covered = {r for r in left if r & ~best[1] == best[0]}
        if not covered:
            raise logic.LogicError("no cover")
        cover.append(best)
        left -= covered
    return cover


def blif_of_cover(cover, size, inverted):
    lines = [".model g", ".inputs " + " ".join("x%d" % i for i in range(size)), ".outputs y"]
    lines.append(".names %s %s" % (" ".join("x%d" % i for i in range(size)), "t" if inverted else "y"))
    for value, free in cover:
        lines.append("".join("-" if (free >> i) & 1 else str((value >> i) & 1) for i in range(size)) + " 1")
    if not cover:
        lines[-1] = ".names %s" % ("t" if inverted else "y")
    if inverted:
        lines += [".names t y", "0 1"]
    lines.append(".end")
    return "\n".join(lines) + "\n"


ABC_SCRIPTS = ["strash; map -a", "strash; dc2; map -a", "strash; dch; map -a", "strash; dch; amap",
               "strash; balance; rewrite; refactor; balance; rewrite -z; refactor -z; balance; map -a"]


def map_function(onset, offset, size, genlib, work_dir):
    """The fewest spare gates found for a function of size inputs: gates as (master, {pin: signal}, output)."""
    everything = set(range(1 << size))
    best = None
    for inverted in (False, True):
        cared = offset if inverted else onset
        dontcare = everything - onset - offset
        cover = prime_cover(cared, dontcare)
        path = os.path.join(work_dir, "g%d.blif" % inverted)
        with open(path, "w") as handle:
            handle.write(blif_of_cover(cover, size, inverted))
        for script in ABC_SCRIPTS:
            mapped = os.path.join(work_dir, "mapped.blif")
            command = "read_genlib %s; read_blif %s; %s; write_blif %s" % (genlib, path, script, mapped)
            run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=120)
            if run.returncode != 0 or not os.path.exists(mapped):
                raise logic.LogicError("ABC could not map a patch function:\n" + (run.stdout + run.stderr)[-2000:])
            gates = read_mapped(mapped)
            os.remove(mapped)
            if best is None or len(gates[0]) < len(best[0]):
                best = gates
    return best


def read_mapped(path):
    gates = []
    output = None
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == ".gate":
            pins = dict(word.split("=", 1) for word in words[2:])
            master = words[1]
            out = [pin for pin in pins if pins[pin] not in ("",)][-1]
            signal = pins.pop(out)
            gates.append((master, pins, signal))
        elif words[0] == ".names":
            if len(words) == 3:
                output = ("alias", words[1], words[2])
            elif len(words) == 2:
                output = ("const", words[1])
    return gates, output


# placement

def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def place_of_net(design, model, net, fallback):
    driver = model.driver.get(net)
    if driver and driver[0] in design.places:
        return design.places[driver[0]]
    return fallback


# patch of one register

def data_pin(model, instance):
    """The flop's pin that its next state follows while the held inputs keep it in functional mode."""
    cell = model.cell_of(instance)
    tree = logic.parse_cached(cell.next_state)
    pins = sorted(logic.expression_pins(tree))
    fixed = {}
    for pin in pins:
        literal = model.net(model.design.pins[instance][pin])
        if literal in (0, 1):
            fixed[pin] = literal
    free = [pin for pin in pins if pin not in fixed]
    for pin in free:
        follows = True
        for row in range(1 << len(free)):
            values = dict(fixed)
            values.update({p: (row >> i) & 1 for i, p in enumerate(free)})
            if (logic.Aig().build(tree, values) ^ logic.stored_inversion(cell)) != values[pin]:
                follows = False
                break
        if follows:
            return pin
    raise logic.LogicError("%s: no pin that the next state follows" % instance)


def fanin_nets(model, net, depth):
    seen = {net: 0}
    frontier = [net]
    for level in range(1, depth + 1):
        following = []
        for current in frontier:
            for source in model.fanin(current):
                if source not in seen:
                    seen[source] = level
                    following.append(source)
        frontier = following
    return seen


def build_pool(base, new, register, values, mask, args):
    design = base.design
    instance = base.registers[register]
    home = design.places[instance]
    d_net = design.pins[instance][data_pin(base, instance)]
    new_instance = new.registers[register]
    new_d = new.design.pins[new_instance][data_pin(new, new_instance)]

    by_signature = {}
    for net, literal in base.literal.items():
        if literal in (0, 1) or net.startswith("<const"):
            continue
        signature = values[literal]
        key = min(signature, signature ^ mask)
        by_signature.setdefault(key, []).append(net)

    wanted = dict.fromkeys(fanin_nets(base, d_net, args.depth))
    for net in fanin_nets(new, new_d, args.depth):
        signature = values[new.net(net)]
        for match in by_signature.get(min(signature, signature ^ mask), []):
            wanted[match] = None
    local = sorted((distance(design.places[d[0]], home), net) for net, d in base.driver.items()
                   if net in base.literal and d[0] in design.places)
    for _, net in local[: args.local]:
        wanted[net] = None

    pool = {}
    for net in wanted:
        literal = base.net(net)
        if literal in (0, 1):
            continue
        signature = values[literal]
        item = {"net": net, "literal": literal, "signature": signature,
                "distance": distance(place_of_net(design, base, net, home), home) / design.units}
        key = min(signature, signature ^ mask)
        if key not in pool or item["distance"] < pool[key]["distance"]:
            pool[key] = item
    return d_net, sorted(pool.values(), key=lambda item: item["distance"])


def patch_register(base, new, register, genlib, args, work_dir, log):
    aig = base.aig
    instance = base.registers[register]
    base_clock, _ = base.next_state(register)
    new_clock, target = new.next_state(register)
    if base_clock != new_clock:
        raise logic.LogicError("%s: the new netlist clocks it otherwise" % register)
    _, _, enable = base.clock(instance, base.cell_of(instance).clocked_on.strip())
    own = aig.input("reg:" + register)
    held = aig.AND(enable ^ 1, aig.XOR(target, own))
    if logic.prove_zero(aig, [held], work_dir):
        raise logic.LogicError("%s: the new function changes it where its clock gate is off" % register)

    values = aig.simulate(logic.random_patterns(aig.input_names, WIDTH, args.seed), WIDTH)
    mask = (1 << WIDTH) - 1
    care = values[enable]
    on, off = values[target] & care, (values[target] ^ mask) & care
    d_net, pool = build_pool(base, new, register, values, mask, args)
    log.append("%s: %d candidate nets, %d of %d patterns in the clock gate's care" %
               (register, len(pool), popcount(care), WIDTH))

    best = None
    for chosen in supports(pool, on, off, mask, args.max_support, args.beam):
        items = [pool[i] for i in chosen]
        onset, offset = care_table(items, on, off, mask)
        if not items:
            gates, output = [], ("const", "y")
        else:
            gates, output = map_function(onset, offset, len(items), genlib, work_dir)
        signals = {"x%d" % i: item["net"] for i, item in enumerate(items)}
        literal = build_mapped(aig, base, gates, output, signals)
        if logic.prove_zero(aig, [aig.AND(enable, aig.XOR(literal, target))], work_dir):
            log.append("  support %s: the proof fails" % ", ".join(item["net"] for item in items))
            continue
        wire = sum(item["distance"] for item in items)
        log.append("  support %s: %d gates, proved" % (", ".join(item["net"] for item in items), len(gates)))
        if best is None or (len(gates), wire) < (len(best[1]), best[3]):
            best = (items, gates, output, wire)
    if best is None:
        raise logic.LogicError("%s: no patch found over %d candidate nets" % (register, len(pool)))
    items, gates, output, _ = best
    return {"register": register, "instance": instance, "pin": data_pin(base, instance), "old_net": d_net,
            "support": [item["net"] for item in items], "gates": gates, "output": output}


def build_mapped(aig, base, gates, output, signals):
    literals = {name: base.net(net) for name, net in signals.items()}
    for master, pins, signal in gates:
        cell = base.cells[master]
        out = next(iter(cell.outputs))
        literals[signal] = aig.build(logic.parse_cached(cell.outputs[out]), {p: literals[s] for p, s in pins.items()})
    if output and output[0] == "alias":
        return literals[output[1]]
    if output and output[0] == "const":
        raise logic.LogicError("a constant patch needs a tie, which is not written")
    return literals["y"]


# spares by place

def logic_levels(model, nets):
    """Cells between each net and the registers, inputs and macros that start its cone."""
    level = {}
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            inputs = model.fanin(current)
            missing = [n for n in inputs if n not in level]
            if missing:
                stack.extend(missing)
                continue
            level[current] = 1 + max((level[n] for n in inputs), default=-1)
            stack.pop()
    return {net: level[net] for net in nets}


def assign_spares(base, patch, kinds, taken, levels):
    """Each gate on a free spare of its function, for the earliest estimated arrival at the register.

    An input's arrival is its logic depth in the base plus its delay through the patch (spare_timing), so the gate that
    the deepest input passes through is drawn to the line from that input's source to the register. Added wire breaks
    ties. The gates are first put nearest their loads and sources, from the register outwards, and then moved one at a
    time to the spare that lowers the cost most, until none moves.
    """
    design = base.design
    scale = 1.0 / design.units
    home = design.places[patch["instance"]]
    kind_of = {members[0].master: key for key, members in kinds.items()}
    gates = patch["gates"]
    signals = {"x%d" % i: net for i, net in enumerate(patch["support"])}
    existing = {}
    for name, net in signals.items():
        existing[name] = [design.places[cell] for cell, _ in design.members.get(net, []) if cell in design.places]
    if not gates:
        return {}, 0.0, {}
    model = spare_timing.Patch(
        gates, {name: [(x * scale, y * scale) for x, y in points] for name, points in existing.items()},
        {"y": [(home[0] * scale, home[1] * scale)]})

    def estimate(chosen):
        places = {index: (spare.place[0] * scale, spare.place[1] * scale) for index, spare in chosen.items()}
        arrivals = {name: LEVEL_PS * levels[signals[name]] + delay for name, delay in model.delays(places).items()}
        return arrivals, model.wire(places)

    def cost(chosen):
        arrivals, wire = estimate(chosen)
        return max(arrivals.values(), default=0.0) + WIRE_PS_PER_UM * wire

    loads = {}
    for index, (master, inputs, signal) in enumerate(gates):
        for source in inputs.values():
            loads.setdefault(source, []).append(index)
    chosen = {}
    used = set(taken)
    for index in reversed(range(len(gates))):
        master, inputs, signal = gates[index]
        points = [chosen[load].place for load in loads.get(signal, [])]
        if signal == "y" or not points:
            points.append(home)
        points += [place_of_net(design, base, signals[s], home) for s in inputs.values() if s in signals]
        target = centroid(points)
        free = [spare for spare in kinds[kind_of[master]] if spare.name not in used]
        if not free:
            raise logic.LogicError("no free spare left of the kind of %s" % master)
        chosen[index] = min(free, key=lambda spare: (distance(spare.place, target), spare.name))
        used.add(chosen[index].name)

    for _ in range(10):
        moved = False
        for index, (master, _, _) in enumerate(gates):
            best = cost(chosen)
            for spare in kinds[kind_of[master]]:
                if spare.name in used:
                    continue
                trial = dict(chosen)
                trial[index] = spare
                if cost(trial) < best - 1e-6:
                    used.discard(chosen[index].name)
                    used.add(spare.name)
                    chosen, best, moved = trial, cost(trial), True
        if not moved:
            break
    taken.update(spare.name for spare in chosen.values())
    arrivals, wire = estimate(chosen)
    return chosen, wire, {signals[name]: arrival for name, arrival in arrivals.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base layout's DEF")
    parser.add_argument("--new", required=True, help="the netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--spare-pattern", default="spare_*")
    parser.add_argument("--net-prefix", default="eco_net")
    parser.add_argument("--depth", type=int, default=8, help="levels of fan-in searched for candidate nets")
    parser.add_argument("--local", type=int, default=400, help="nets driven nearest the register that are also tried")
    parser.add_argument("--max-support", type=int, default=8)
    parser.add_argument("--beam", type=int, default=24)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    started = time.time()
    work_dir = logic.work_folder(args.work)
    cells = logic.read_liberty(args.liberty)
    constants = {name: int(value) for name, value in (item.split("=") for item in args.hold)}
    log = []
    try:
        base_design = logic.read_netlist(args.base)
        new_design = logic.read_netlist(args.new)
        moves = tie_moves(base_design, new_design, cells)
        # the two ties swap nets, so that none is left without pins
        for move in moves:
            reconnect(base_design, *move["from"], None)
            reconnect(base_design, *move["to"], move["net"])
            if move["open"] is not None:
                reconnect(base_design, *move["from"], move["open"])
            log.append("tie: %s from %s/%s to %s/%s" % (move["net"], *move["from"], *move["to"]))

        aig = logic.Aig()
        base = logic.Model(base_design, cells, aig, constants)
        new = logic.Model(new_design, cells, aig, constants)
        points = diff_points.compare_points(base, new, args.remove_port, args.spare_pattern)
        verdicts = diff_points.differences(aig, points, work_dir)
        changed = sorted(name for name, (verdict, _) in verdicts.items() if verdict == "differs")
        log.append("points: %d, changed after the tie moves: %s" % (len(verdicts), ", ".join(changed) or "none"))
        if any(not name.startswith("reg:") for name in changed):
            raise logic.LogicError("changed points that are not registers: %s" % ", ".join(changed))

        spares = read_spares(base_design, cells, args.spare_pattern)
        kinds = spare_kinds(spares, cells)
        genlib = os.path.join(work_dir, "spares.genlib")
        with open(genlib, "w") as handle:
            # the buffer is priced out, since no spare buffer is taken for logic
            handle.write("GATE ZERO 1 Y=CONST0;\nGATE ONE 1 Y=CONST1;\nGATE BUF 100 Y=A;\nPIN * NONINV 1 999 1 0 1 0\n")
            for (output, inputs, _), members in sorted(kinds.items(), key=lambda kv: kv[1][0].master):
                cell = cells[members[0].master]
                expression = genlib_expression(logic.parse_cached(cell.outputs[output]))
                handle.write("GATE %s 1 %s=%s;\n" % (cell.name, output, expression))
                handle.write("PIN * UNKNOWN 1 999 1 0 1 0\n")
        log.append("free spares: %d of %d kinds (%s)" % (len(spares), len(kinds), ", ".join(
            "%s %d" % (members[0].master, len(members)) for members in kinds.values())))

        patches = [patch_register(base, new, name[4:], genlib, args, work_dir, log) for name in changed]
    except (logic.LogicError, logic.NetlistError) as error:
        print("\n".join(log))
        logic.fail(str(error))

    result = {"disconnect": [], "connect": [], "new_nets": [], "spares_used": []}
    for move in moves:
        result["disconnect"].append({"inst": move["from"][0], "pin": move["from"][1]})
        if move["open"] is not None:
            result["disconnect"].append({"inst": move["to"][0], "pin": move["to"][1]})
        result["connect"].append({"inst": move["to"][0], "pin": move["to"][1], "net": move["net"]})
        if move["open"] is not None:
            result["connect"].append({"inst": move["from"][0], "pin": move["from"][1], "net": move["open"]})

    taken = set()
    lines = []
    for patch in patches:
        levels = logic_levels(base, patch["support"])
        chosen, wire, arrivals = assign_spares(base, patch, kinds, taken, levels)
        signals = {"x%d" % i: net for i, net in enumerate(patch["support"])}
        for index, (master, pins, signal) in enumerate(patch["gates"]):
            if signal != "y":
                signals[signal] = "%s%d" % (args.net_prefix, len(result["new_nets"]))
                result["new_nets"].append(signals[signal])
        if patch["gates"]:
            signals["y"] = "%s%d" % (args.net_prefix, len(result["new_nets"]))
            result["new_nets"].append(signals["y"])
        for net in result["new_nets"]:
            if net in base_design.members:
                logic.fail("new net %s is a net of the base" % net)
        result["disconnect"].append({"inst": patch["instance"], "pin": patch["pin"]})
        data_net = signals[patch["output"][1]] if patch["output"] and patch["output"][0] == "alias" else signals["y"]
        for index, (master, pins, signal) in enumerate(patch["gates"]):
            spare = chosen[index]
            cell = cells[spare.master]
            out = next(iter(cell.outputs))
            result["spares_used"].append(spare.name)
            for pin, source in sorted(pins.items()):
                if spare.ties.get(pin) is not None:
                    result["disconnect"].append({"inst": spare.name, "pin": pin})
                result["connect"].append({"inst": spare.name, "pin": pin, "net": signals[source]})
            if base_design.pins.get(spare.name, {}).get(out) is not None:
                result["disconnect"].append({"inst": spare.name, "pin": out})
            result["connect"].append({"inst": spare.name, "pin": out, "net": signals[signal]})
            inputs = ", ".join("%s=%s" % (pin, signals[source]) for pin, source in sorted(pins.items()))
            lines.append("| %s | %s | %s | %s | (%.2f, %.2f) |" % (
                spare.name, spare.master, inputs, signals[signal],
                spare.place[0] / base_design.units, spare.place[1] / base_design.units))
        result["connect"].append({"inst": patch["instance"], "pin": patch["pin"], "net": data_net})
        home = base_design.places[patch["instance"]]
        log.append("%s at (%.2f, %.2f): %s from %s to %s over %d gates, %.1f um of added wire; support %s" % (
            patch["register"], home[0] / base_design.units, home[1] / base_design.units, patch["pin"], patch["old_net"],
            data_net, len(patch["gates"]), wire, ", ".join(patch["support"])))
        for net, arrival in sorted(arrivals.items(), key=lambda item: -item[1]):
            log.append("  %s: depth %d, estimated arrival %.0f ps at SS" % (net, levels[net], arrival))

    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(log) + "\n\n| spare | master | inputs | output | place (um) |\n" + "\n".join(lines) + "\n")
    print("\n".join(log))
    print("\n".join(lines))
    print("%d disconnects, %d connects, %d new nets, %d spares in %.0f s" % (
        len(result["disconnect"]), len(result["connect"]), len(result["new_nets"]), len(result["spares_used"]),
        time.time() - started))


if __name__ == "__main__":
    sys.exit(main())
