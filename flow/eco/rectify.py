"""Rectification points: a smaller patch than the copy of whole cones.

cones.py copies the fan-in cone of each changed register from the ECO's netlist up to the first
nets that the layout also has. Where the ECO's synthesis restructured the logic in front of a
register, that copy is large although the change is small. This module looks instead for one net
N of the layout, in front of one or more changed registers, whose value can be corrected by one
new gate between N's driver and N's loads, so that every register, macro input and output port
behind N then takes the ECO netlist's next state:

    N's driver -> pre -> [new gate, with N as its output] -> N's loads

The gate reads pre and one or two more nets: nets of the layout, or nets that only the ECO's
netlist has (a new register's output, or a gate that reads only such outputs and layout nets),
whose cones cones.py then copies as before. Everything is judged on the simulators' random
values, first on the care set that N's fan-out defines and then again on a second, independent
set of values for every observer of the changed nets. The equivalence checks of sign-off prove
the result formally.
"""

import os

# Gates of the kit that the new gate may be, with their pins and functions on (N, X) or
# (N, A, X), where N is the old value (pin B or A) and X, A the other inputs.
TWO_INPUT = [
    ("AND2x2_ASAP7_75t_R", ("A", "B"), lambda n, x, mask: n & x),
    ("OR2x2_ASAP7_75t_R", ("A", "B"), lambda n, x, mask: n | x),
    ("XOR2xp5_ASAP7_75t_R", ("A", "B"), lambda n, x, mask: n ^ x),
]
# AO21: Y = (A1 & A2) | B; OA21: Y = (A1 | A2) & B, with B = N.
THREE_INPUT = [
    ("AO21x1_ASAP7_75t_R", ("B", "A1", "A2"), lambda n, a, x, mask: (a & x) | n),
    ("OA21x2_ASAP7_75t_R", ("B", "A1", "A2"), lambda n, a, x, mask: (a | x) & n),
]
MAX_CONE = 4000
# A fix that acts on fewer random values than this says too little about the function.
MIN_ACTING = 16
DEBUG = set(os.environ.get("OTC_RECTIFY_DEBUG", "").split())
MAX_DEPTH = 10


class Rectifier:
    def __init__(self, eco, layout, eco_sim, layout_sim, in_region, mask, log):
        self.eco = eco
        self.layout = layout
        self.eco_sim = eco_sim
        self.layout_sim = layout_sim
        self.in_region = in_region
        self.mask = mask
        self.log = log
        self.cells = layout.cells

    # STRUCTURE
    def combinational(self, name):
        master = self.layout.instances[name][0]
        cell = self.cells[master]
        if cell["sequential"]:
            return False
        outputs = [info for info in cell["pins"].values() if info["direction"] == "output"]
        return bool(outputs) and all(info["function"] is not None for info in outputs)

    def output_nets(self, name):
        master, pins = self.layout.instances[name]
        return [self.layout.find(pins[pin][0]) for pin, info in self.cells[master]["pins"].items()
                if info["direction"] == "output" and pin in pins]

    def fanout(self, net):
        """Nets behind net through combinational gates, in topological order, and the
        observers that read them: (instance, pin) of registers, macros and other cells
        without a function, and output port bits."""
        layout = self.layout
        cone = {net}
        order = []
        observers = []
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin, bit in layout.loads.get(current, []):
                if self.combinational(name):
                    for out in self.output_nets(name):
                        if out not in cone:
                            cone.add(out)
                            stack.append(out)
                            if len(cone) > MAX_CONE:
                                return None, None
                else:
                    observers.append((name, pin, current))
        for current in cone:
            port = current.split("[")[0]
            if layout.ports.get(port) == "output":
                observers.append(("port", current, current))
        # Topological order of the cone's gates.
        indegree = {}
        for current in cone:
            if current == net:
                continue
            name = layout.drivers[current][0]
            master, pins = layout.instances[name]
            count = 0
            for pin, info in self.cells[master]["pins"].items():
                if info["direction"] == "input" and pin in pins and layout.find(pins[pin][0]) in cone:
                    count += 1
            indegree[current] = count
        ready = [net]
        while ready:
            current = ready.pop()
            if current != net:
                order.append(current)
            for load, pin, bit in layout.loads.get(current, []):
                if self.combinational(load):
                    for out in self.output_nets(load):
                        if out in indegree:
                            indegree[out] -= 1
                            if indegree[out] == 0:
                                ready.append(out)
        if len(order) != len(indegree):
            return None, None
        return order, observers

    def evaluate(self, net, value, order):
        """Values of the cone with net forced to value."""
        layout = self.layout
        values = {net: value}
        for current in order:
            name, pin, bit = layout.drivers[current]
            master, pins = layout.instances[name]
            names, code = self.layout_sim.function(master, pin)
            scope = {}
            for item in names:
                source = layout.find(pins[item][0])
                scope[item] = values[source] if source in values else self.layout_sim.value(source)
            scope["MASK"] = self.mask
            values[current] = eval(code, {}, scope) & self.mask
        return values

    # SEARCH
    def search(self, targets, signals, new_signals):
        """targets: layout observer (instance, pin) -> required value, for changed registers.
        signals: value -> [layout nets] of the available layout signals (always-on ones marked).
        new_signals: [(eco net, value, in PD_CC)] that only the ECO's netlist has.
        Returns the best rectification or None."""
        layout = self.layout
        mask = self.mask
        # Candidates: the combinational fan-in of the changed data inputs, to MAX_DEPTH.
        start = set()
        for (name, pin) in targets:
            start.add(layout.find(layout.instances[name][1][pin][0]))
        depth = {net: 0 for net in start}
        frontier = list(start)
        while frontier:
            following = []
            for net in frontier:
                driver = layout.drivers.get(net)
                if driver is None or not self.combinational(driver[0]):
                    continue
                if depth[net] >= MAX_DEPTH:
                    continue
                master, pins = layout.instances[driver[0]]
                for pin, info in self.cells[master]["pins"].items():
                    if info["direction"] == "input" and pin in pins:
                        source = layout.find(pins[pin][0])
                        if source not in depth:
                            depth[source] = depth[net] + 1
                            following.append(source)
            frontier = following
        best = None
        tried = 0
        for net in sorted(depth, key=lambda item: (depth[item], item)):
            driver = layout.drivers.get(net)
            if driver is None or net.startswith("clknet") or net in ("1'b0", "1'b1"):
                continue
            master = layout.instances[driver[0]][0]
            if master.startswith(("ICG", "TIE")):
                continue
            order, observers = self.fanout(net)
            if order is None:
                continue
            tried += 1
            covered = [item for item in observers if (item[0], item[1]) in targets]
            if not covered:
                continue
            old = self.layout_sim.value(net)
            zero = self.evaluate(net, 0, order)
            one = self.evaluate(net, mask, order)
            must_one = 0
            must_zero = 0
            feasible = True
            for name, pin, source in observers:
                if name == "port":
                    want = self.layout_sim.value(source)
                else:
                    # An observer of no changed register keeps its old value.
                    want = targets.get((name, pin))
                    if want is None:
                        want = self.layout_sim.value(source)
                value_zero = zero.get(source, self.layout_sim.value(source))
                value_one = one.get(source, self.layout_sim.value(source))
                good_zero = ~(value_zero ^ want) & mask
                good_one = ~(value_one ^ want) & mask
                if (good_zero | good_one) != mask:
                    feasible = False
                    break
                must_one |= good_one & ~good_zero & mask
                must_zero |= good_zero & ~good_one & mask
            if net in DEBUG:
                self.log("rectify debug %s: feasible %s, must one %d, must zero %d, both %d, old ones %d"
                         % (net, feasible, bin(must_one).count("1"), bin(must_zero).count("1"),
                            bin(must_one & must_zero).count("1"), bin(old).count("1")))
            if not feasible or must_one & must_zero:
                continue
            found = self.realize(net, old, must_one, must_zero, signals, new_signals,
                                 net in self.region_nets(), set(order) | {net})
            if found is None:
                continue
            gates, choice = found
            score = (-len(covered), gates, depth[net])
            if best is None or score < best[0]:
                best = (score, net, choice, [(item[0], item[1]) for item in covered])
        self.log("rectify: %d candidate nets tried" % tried)
        return best

    _region_nets = None

    def region_nets(self):
        if self._region_nets is None:
            self._region_nets = {net for net, (name, pin, bit) in self.layout.drivers.items()
                                 if name in self.in_region}
        return self._region_nets

    def realize(self, net, old, must_one, must_zero, signals, new_signals, in_cc, forbidden):
        """The cheapest gate that gives 1 on must_one and 0 on must_zero from old and the
        available signals: (gates, (master, {pin: source})), sources being ("pre", None),
        ("db", net), ("inv", net) for a layout net through a new inverter, or ("eco", net).
        No source may lie behind the net itself (forbidden), which would close a loop."""
        mask = self.mask
        acting = (must_one & ~old) | (must_zero & old)
        if bin(acting).count("1") < MIN_ACTING:
            return None

        def matches(value, ones, zeros):
            return (value & zeros) == 0 and (value & ones) == ones

        def layout_signal(ones, zeros):
            for value, nets in signals:
                if matches(value, ones, zeros):
                    for candidate, candidate_cc in nets:
                        if candidate not in forbidden and (in_cc or not candidate_cc):
                            return candidate
            return None

        # Two inputs: the old value and one more.
        for master, pins, function in TWO_INPUT:
            if master.startswith("AND2"):
                if must_one & ~old:
                    continue
                ones, zeros = must_one, must_zero & old
            elif master.startswith("OR2"):
                if must_zero & old:
                    continue
                ones, zeros = must_one & ~old, must_zero
            else:
                ones, zeros = (must_one & ~old) | (must_zero & old), (must_one & old) | (must_zero & ~old)
            for eco_net, value, signal_cc in new_signals:
                if (in_cc or not signal_cc) and matches(value, ones, zeros):
                    return 1, (master, {pins[0]: ("pre", None), pins[1]: ("eco", eco_net)})
            found = layout_signal(ones, zeros)
            if found is not None:
                return 1, (master, {pins[0]: ("pre", None), pins[1]: ("db", found)})
        # Three inputs: the old value, a new signal and a layout signal.
        for master, pins, function in THREE_INPUT:
            if master.startswith("AO21"):
                if must_zero & old:
                    continue
                ones, zeros = must_one & ~old, must_zero
                for eco_net, value, signal_cc in new_signals:
                    if (signal_cc and not in_cc) or ones & ~value:
                        continue
                    found = layout_signal(ones, zeros & value)
                    if found is not None:
                        return 2, (master, {pins[0]: ("pre", None), pins[1]: ("eco", eco_net), pins[2]: ("db", found)})
            else:
                if must_one & ~old:
                    continue
                ones, zeros = must_one, must_zero & old
                for eco_net, value, signal_cc in new_signals:
                    if (signal_cc and not in_cc) or zeros & value:
                        continue
                    found = layout_signal(ones & ~value, zeros)
                    if found is not None:
                        return 2, (master, {pins[0]: ("pre", None), pins[1]: ("eco", eco_net), pins[2]: ("db", found)})
        # Four inputs: the old value, a new signal and two layout signals, the second of them
        # through an inverter where only its complement serves: Y = (A1 & A2 & A3) | B.
        if not must_zero & old:
            ones, zeros = must_one & ~old, must_zero
            for eco_net, value, signal_cc in new_signals:
                if net in DEBUG:
                    self.log("rectify debug %s: %s cc %s, acting without it %d" % (net, eco_net, signal_cc, bin(ones & ~value).count("1")))
                if (signal_cc and not in_cc) or ones & ~value:
                    continue
                left = zeros & value
                firsts = []
                for candidate_value, nets in signals:
                    if ones & ~candidate_value:
                        continue
                    for candidate, candidate_cc in nets:
                        if candidate not in forbidden and (in_cc or not candidate_cc):
                            firsts.append((candidate, candidate_value))
                            break
                complements = []
                for candidate_value, nets in signals:
                    if ones & candidate_value:
                        continue
                    for candidate, candidate_cc in nets:
                        if candidate not in forbidden and (in_cc or not candidate_cc):
                            complements.append((candidate, ~candidate_value & mask))
                            break
                if net in DEBUG:
                    self.log("rectify debug %s: AO31 with %s: acting %d, zeros left %d, firsts %d, complements %d: %s"
                             % (net, eco_net, bin(ones).count("1"), bin(left).count("1"), len(firsts), len(complements),
                                " ".join("%s/%d" % (item[0], bin(left & item[1]).count("1")) for item in firsts[:12])))
                for inverted, seconds in ((False, firsts), (True, complements)):
                    for first, first_value in firsts:
                        rest = left & first_value
                        for second, second_value in seconds:
                            if rest & second_value == 0 and second != first:
                                kind = "inv" if inverted else "db"
                                return 2 + inverted, ("AO31x2_ASAP7_75t_R", {
                                    "B": ("pre", None), "A1": ("eco", eco_net), "A2": ("db", first),
                                    "A3": (kind, second)})
        return None
