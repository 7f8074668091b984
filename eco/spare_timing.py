"""A coarse delay estimate of a patch on spare cells, from cell places alone, to rank spares by timing.

Each stage is an intrinsic delay plus the driver's resistance times the wire and pin load that it drives, at the slow
corner. A net of the base that feeds the patch is charged only for the branch to the spare's pin, at the drive of a
typical base cell.
"""

import re

WIRE_FF_PER_UM = 0.173
PIN_FF = 0.6
INTRINSIC_PS = 12.0
X1_PS_PER_FF = 6.4
BASE_PS_PER_FF = 3.2


def drive(master):
    strength = re.search(r"x(\d+)", master.split("_")[0])
    return X1_PS_PER_FF / (int(strength.group(1)) if strength else 1)


def span(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def nearest(point, points):
    return min(abs(point[0] - p[0]) + abs(point[1] - p[1]) for p in points) if points else 0.0


class Patch:
    """Gates on spares between nets of the base (sources) and the pins that the patch drives (sinks).

    gates: (master, {pin: net}, output net) each; sources: {net: [places of its pins in the base]};
    sinks: {net: [places of the pins of the base that the patch's net drives]}; places in micrometres.
    """

    def __init__(self, gates, sources, sinks):
        self.gates = list(gates)
        self.sources = sources
        self.sinks = sinks
        self.loads = {}
        for index, (_, pins, _) in enumerate(self.gates):
            for net in pins.values():
                self.loads.setdefault(net, []).append(index)
        self.order = self.topological()

    def topological(self):
        driven = {out: index for index, (_, _, out) in enumerate(self.gates)}
        order, done = [], set()
        while len(order) < len(self.gates):
            ready = [index for index, (_, pins, _) in enumerate(self.gates) if index not in done
                     and all(driven.get(net) in done or net not in driven for net in pins.values())]
            if not ready:
                raise ValueError("the patch's gates form a loop")
            order += ready
            done.update(ready)
        return order

    def stage(self, index, places):
        master, _, out = self.gates[index]
        points = [places[index]] + [places[load] for load in self.loads.get(out, [])] + self.sinks.get(out, [])
        pins = len(points) - 1
        return INTRINSIC_PS + drive(master) * (WIRE_FF_PER_UM * span(points) + PIN_FF * pins)

    def branch(self, net, places):
        """Wire that a net of the base gains to reach the spares' pins, as length and delay."""
        length = sum(nearest(places[load], self.sources[net]) for load in self.loads.get(net, []))
        pins = len(self.loads.get(net, []))
        return length, BASE_PS_PER_FF * (WIRE_FF_PER_UM * length + PIN_FF * pins)

    def delays(self, places):
        """The delay from each source net through the patch to its sinks, in ps."""
        result = {}
        for source in self.sources:
            arrival = {source: self.branch(source, places)[1]}
            for index in self.order:
                _, pins, out = self.gates[index]
                inputs = [arrival[net] for net in pins.values() if net in arrival]
                if inputs:
                    arrival[out] = max(inputs) + self.stage(index, places)
            reached = [arrival[net] for net in self.sinks if net in arrival]
            result[source] = max(reached) if reached else 0.0
        return result

    def wire(self, places):
        total = sum(self.branch(net, places)[0] for net in self.sources)
        for index, (_, _, out) in enumerate(self.gates):
            points = [places[index]] + [places[load] for load in self.loads.get(out, [])] + self.sinks.get(out, [])
            total += span(points)
        return total
