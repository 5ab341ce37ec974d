#!/usr/bin/env python3
"""Changed cones between the ECO's netlist and the final layout's netlist.

Both netlists are simulated with the same random values on every register, port and macro
output. A register of the ECO's netlist whose next state differs from the layout's register
of the same name is a changed endpoint. With --rectify, changed endpoints are first corrected
where one new gate at a net in front of them serves (rectify.py). The cone of each endpoint
left, and of each new register, is copied from the ECO's netlist, and the copy stops at every
net whose values equal those of a net of the layout, which it then reads. The result is a Tcl
file of calls that flow/eco/apply.tcl defines.
"""

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# A net matches only with enough ones and zeros, since rare values say little.
MIN_ONES = 64


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", body))}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin.group(2)] = {
                    "direction": direction.group(1) if direction else "internal",
                    "function": function.group(1) if function else None,
                }
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, compile(expression.strip(), function, "eval")


# NETLIST
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d*'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:].rstrip() if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        stream = list(tokens(Path(path).read_text()))
        self.parse(stream)

    def parse(self, stream):
        position = 0
        while stream[position] != "module":
            position += 1
        while stream[position] != ";":
            position += 1
        position += 1
        while position < len(stream):
            token = stream[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                position = self.declaration(stream, position)
            elif token == "assign":
                end = stream.index(";", position)
                equal = stream.index("=", position)
                left = self.bits(stream[position + 1:equal])
                right = self.bits(stream[equal + 1:end])
                self.aliases.extend(zip(left, right))
                position = end + 1
            else:
                position = self.instance(stream, position)

    def declaration(self, stream, position):
        kind = stream[position]
        end = stream.index(";", position)
        body = stream[position + 1:end]
        msb = lsb = None
        if body and body[0] == "[":
            msb, lsb = int(body[1]), int(body[3])
            body = body[5:]
        for name in [item for item in body if item != ","]:
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = kind
        return end + 1

    def bits(self, items):
        items = [item for item in items if item not in ("{", "}")]
        result = []
        index = 0
        while index < len(items):
            item = items[index]
            if item == ",":
                index += 1
                continue
            if "'" in item:
                size, value = item.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                result.extend("1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size))))
                index += 1
                continue
            if index + 1 < len(items) and items[index + 1] == "[":
                if items[index + 3] == ":":
                    high, low = int(items[index + 2]), int(items[index + 4])
                    step = -1 if high >= low else 1
                    result.extend("%s[%d]" % (item, bit) for bit in range(high, low + step, step))
                    index += 6
                else:
                    result.append("%s[%s]" % (item, items[index + 2]))
                    index += 4
                continue
            if item in self.vectors:
                high, low = self.vectors[item]
                step = -1 if high >= low else 1
                result.extend("%s[%d]" % (item, bit) for bit in range(high, low + step, step))
            else:
                result.append(item)
            index += 1
        return result

    def instance(self, stream, position):
        master, name = stream[position], stream[position + 1]
        position += 2
        if stream[position] == "#":
            raise ValueError("parameterized instance %s" % name)
        assert stream[position] == "(", (master, name, stream[position])
        position += 1
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            assert stream[position] == ".", (name, stream[position])
            pin = stream[position + 1]
            depth = 0
            start = position + 3
            position = start
            while True:
                if stream[position] == "(":
                    depth += 1
                elif stream[position] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            pins[pin] = self.bits(stream[start:position])
            position += 1
        assert stream[position + 1] == ";", name
        self.instances[name] = (master, pins)
        return position + 2

    # Drivers and loads by net bit, with assign aliases folded in.
    def connect(self):
        self.root = {}
        for left, right in self.aliases:
            self.root[left] = right
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise ValueError("no Liberty cell %s for %s" % (master, name))
            for pin, nets in pins.items():
                info = cell["pins"].get(pin)
                if info is None:
                    raise ValueError("no pin %s on %s" % (pin, master))
                for offset, net in enumerate(nets):
                    net = self.find(net)
                    bit = len(nets) - 1 - offset
                    if info["direction"] == "output":
                        self.drivers[net] = (name, pin, bit)
                    elif info["direction"] == "input":
                        self.loads.setdefault(net, []).append((name, pin, bit))

    def find(self, net):
        seen = 0
        while net in self.root:
            net = self.root[net]
            seen += 1
            if seen > 100:
                raise ValueError("assign loop at %s" % net)
        return net

    def registers(self):
        return {name for name, (master, pins) in self.instances.items()
                if self.cells[master]["sequential"] and "D" in pins}

    def macros(self):
        return {name for name, (master, pins) in self.instances.items()
                if all(info["function"] is None for info in self.cells[master]["pins"].values()
                       if info["direction"] == "output") and not self.cells[master]["sequential"]}


# SIMULATION
# The salt gives a second, independent set of values for the check of the rectified layout.
# BIAS, where set, is the index of one set of values: every leaf then keeps its value of that
# set in seven of eight sets and is random in the eighth, so that a condition that random values
# seldom meet (one register address, say) holds in a good share of them.
SALT = ""
BIAS = None


def random_value(key, salt=None):
    digest = hashlib.sha256(((SALT if salt is None else salt) + key).encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < WIDTH:
        value = (value << 256) | int.from_bytes(hashlib.sha256(digest + counter.to_bytes(4, "big")).digest(), "big")
        counter += 1
    return value & MASK


def leaf_value(key):
    value = random_value(key)
    if BIAS is None:
        return value
    # The held set is always one of the first values, so that the check on the second values
    # can be biased towards the same condition.
    held = MASK if (random_value(key, "") >> BIAS) & 1 else 0
    free = random_value("bias1:" + key) & random_value("bias2:" + key) & random_value("bias3:" + key)
    return (held & ~free & MASK) | (value & free)


class Simulator:
    def __init__(self, netlist, held):
        self.netlist = netlist
        self.held = held
        self.values = {}
        self.functions = {}
        self.registers = netlist.registers()
        self.keys = {}
        # Nets whose values are given: inputs of a rectification gate that only the ECO's
        # netlist drives.
        self.fixed = {}

    def reset(self):
        self.registers = self.netlist.registers()
        self.values = dict(self.fixed)

    def leaf(self, net):
        """Name of the leaf that drives net, or None for a gate."""
        net = self.netlist.find(net)
        if net in ("1'b0", "1'b1"):
            return "const:" + net[-1]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            port = net.split("[")[0]
            if self.netlist.ports.get(port) == "input":
                return "port:" + net
            return "undriven:" + net
        name, pin, bit = driver
        master = self.netlist.instances[name][0]
        cell = self.netlist.cells[master]
        if cell["sequential"] or cell["pins"][pin]["function"] is None:
            return "cell:%s/%s[%d]" % (name, pin, bit)
        return None

    def value(self, net):
        net = self.netlist.find(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_signal(leaf)
                stack.pop()
                continue
            name, pin, bit = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            names, code = self.function(master, pin)
            inputs = [self.netlist.find(pins[item][0]) for item in names]
            pending = [item for item in inputs if item not in self.values]
            if pending:
                stack.extend(pending)
                if len(stack) > 200000:
                    raise ValueError("combinational loop near %s" % current)
                continue
            scope = {item: self.values[source] for item, source in zip(names, inputs)}
            scope["MASK"] = MASK
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.cells[master]["pins"][pin]["function"])
        return self.functions[key]

    def leaf_signal(self, leaf):
        kind, _, rest = leaf.partition(":")
        if kind == "const":
            return MASK if rest == "1" else 0
        if kind == "port":
            if rest in self.held:
                return MASK if self.held[rest] else 0
            return leaf_value("port:" + rest)
        if kind == "undriven":
            return 0
        name, pin = rest.rsplit("/", 1)
        if name in self.registers:
            state = leaf_value(self.keys.get(name, "register:" + name))
            if pin.startswith("QN"):
                return state ^ MASK
            if pin.startswith("Q"):
                return state
        return leaf_value("cell:" + rest)


# PAIRING
def hold_layout_only(eco, layout, held):
    """Ports that only the layout has (scan) are held at 0 there."""
    for port, kind in layout.ports.items():
        if kind == "input" and port not in eco.ports:
            width = layout.vectors.get(port)
            bits = ["%s[%d]" % (port, bit) for bit in range(min(width), max(width) + 1)] if width else [port]
            for bit in bits:
                held.setdefault(bit, 0)


def pair_registers(eco, layout, eco_sim, layout_sim):
    """Registers that synthesis named automatically, paired by their next state.

    Every unpaired register is at one common value while the pairs are found. The ECO's
    simulator then gives each paired register the value of its layout partner. Returns the
    pairs, ECO name to layout name.
    """
    eco_registers = eco.registers()
    layout_registers = layout.registers()
    gone = sorted(layout_registers - eco_registers)
    pairs = {}
    if gone:
        fresh = sorted(eco_registers - layout_registers)
        for simulator, names in ((eco_sim, fresh), (layout_sim, gone)):
            simulator.keys = {name: "register:unpaired" for name in names}
            simulator.values = {}
        candidates = {}
        for name in fresh:
            candidates.setdefault(eco_sim.value(eco.instances[name][1]["D"][0]), []).append(name)
        for name in gone:
            found = candidates.get(layout_sim.value(layout.instances[name][1]["D"][0]), [])
            if len(found) != 1:
                sys.exit("ECO: layout register %s pairs with %d registers of the ECO's netlist" % (name, len(found)))
            pairs[found[0]] = name
        if len(set(pairs)) != len(pairs):
            sys.exit("ECO: two layout registers pair with one register of the ECO's netlist")
        eco_sim.keys = {name: "register:" + layout_name for name, layout_name in pairs.items()}
        layout_sim.keys = {}
        eco_sim.values = {}
        layout_sim.values = {}
    return pairs


# RECTIFICATION
def rectified_targets(rectified):
    return [target for item in rectified for target in item[5]]


def new_signals_of(eco, eco_sim, added, by_value):
    """Nets that only the ECO's netlist has and that a rectification gate may read: outputs of
    new registers, and gates that read only those and nets of the layout."""
    cells = eco.cells
    signals = {}
    outputs = set()
    for name in added:
        master, pins = eco.instances[name]
        for pin, nets in pins.items():
            if cells[master]["pins"][pin]["direction"] == "output":
                net = eco.find(nets[0])
                outputs.add(net)
                signals[net] = name.startswith("u_cc.")
    # Up to three gates deep: an inverter in the region and the clamp behind it, say.
    frontier = set(outputs)
    for level in range(3):
        following = set()
        for net in sorted(frontier):
            for name, pin, bit in eco.loads.get(net, []):
                master, pins = eco.instances[name]
                cell = cells[master]
                if cell["sequential"]:
                    continue
                ok = True
                for other, info in cell["pins"].items():
                    if info["direction"] == "input" and other in pins:
                        source = eco.find(pins[other][0])
                        if source not in signals and eco_sim.value(source) not in by_value and source not in ("1'b0", "1'b1"):
                            ok = False
                if not ok:
                    continue
                for other, info in cell["pins"].items():
                    if info["direction"] == "output" and other in pins and info["function"] is not None:
                        output = eco.find(pins[other][0])
                        if output not in signals and eco_sim.value(output) not in by_value:
                            signals[output] = name.startswith("u_cc.")
                            following.add(output)
        frontier = following
    return [(net, eco_sim.value(net), cc) for net, cc in sorted(signals.items())]


def rectify_layout(eco, layout, eco_sim, layout_sim, in_region, changed, added, pairs, nets_by_value, prefix, report):
    """Corrects changed registers by one gate each at a rectification net (rectify.py), in the
    layout netlist held here, and checks the result on a second set of values. Returns the
    rectifications: (net, cells, gate, pre net, in PD_CC, covered targets)."""
    global SALT, BIAS
    from rectify import Rectifier

    def note(line):
        report.append(line)
        print(line, flush=True)

    eco_inputs = {}

    def resimulate():
        eco_sim.reset()
        for pseudo, source in eco_inputs.items():
            layout_sim.fixed[pseudo] = eco_sim.value(source)
        layout_sim.reset()

    def targets_now(names):
        return {(pairs.get(name, name), "D"): eco_sim.value(eco.instances[name][1]["D"][0]) for name in names}

    def differs(name):
        return eco_sim.value(eco.instances[name][1]["D"][0]) ^ layout_sim.value(
            layout.instances[pairs.get(name, name)][1]["D"][0])

    def check_second(bias=None):
        """Every next state, output and macro input of the rectified layout equals the ECO
        netlist's on a second set of values, but for the registers left to the cone copy, and
        again on second values biased as the search's were."""
        global SALT, BIAS
        if bias is not None:
            problem, compared = check_second()
            if problem is not None:
                return problem, compared
        SALT = "check:"
        BIAS = bias
        try:
            resimulate()
            compared = 0
            for name in sorted(eco.registers()):
                if name in added or name in left:
                    continue
                if differs(name):
                    return "register %s" % pairs.get(name, name), compared
                compared += 1
            for port, kind in eco.ports.items():
                if kind != "output" or port == "scan_out":
                    continue
                width = eco.vectors.get(port)
                bits = ["%s[%d]" % (port, bit) for bit in range(min(width), max(width) + 1)] if width else [port]
                for bit in bits:
                    if eco_sim.value(bit) != layout_sim.value(bit):
                        return "output %s" % bit, compared
                    compared += 1
            for name in eco.macros():
                master, pins = eco.instances[name]
                for pin, nets in pins.items():
                    if eco.cells[master]["pins"][pin]["direction"] != "input":
                        continue
                    for eco_net, layout_net in zip(nets, layout.instances[name][1][pin]):
                        if eco_sim.value(eco_net) != layout_sim.value(layout_net):
                            return "macro input %s/%s" % (name, pin), compared
                        compared += 1
            return None, compared
        finally:
            SALT = ""
            BIAS = None
            resimulate()

    left = [name for name in changed if name not in added]
    rectifier = Rectifier(eco, layout, eco_sim, layout_sim, in_region, MASK, note)
    results = []
    refused = set()
    while left:
        candidates = [name for name in left if name not in refused]
        if not candidates:
            break
        by_value = nets_by_value()
        new_signals = new_signals_of(eco, eco_sim, added, by_value)
        signals = sorted(by_value.items(), key=lambda item: min(net for net, cc in item[1]))
        best = rectifier.search(targets_now(candidates), signals, new_signals)
        biased = None
        if best is None:
            # A change that random values seldom show: search again on values biased towards
            # one set in which it shows.
            first = candidates[0]
            difference = differs(first)
            if difference == 0:
                refused.add(first)
                continue
            biased = (difference & -difference).bit_length() - 1
            BIAS = biased
            try:
                resimulate()
                by_value = nets_by_value()
                new_signals = new_signals_of(eco, eco_sim, added, by_value)
                signals = sorted(by_value.items(), key=lambda item: min(net for net, cc in item[1]))
                best = rectifier.search(targets_now([first]), signals, new_signals)
            finally:
                BIAS = None
                resimulate()
            if best is None:
                note("rectify: no rectification for %s, also on values biased to set %d" % (first, biased))
                refused.add(first)
                continue
        score, net, (master, sources), covered = best
        index = len(results)
        driver, driver_pin, bit = layout.drivers[net]
        in_cc_gate = driver in in_region
        gate = ("u_cc." if in_cc_gate else "") + "%srect_%d" % (prefix, index)
        pre = "%spre_%d" % (prefix, index)
        # The cells of the fix, each with its pins as references of the patch: new:NET,
        # db:NET, or eco:NET for a net that the cone copy takes from the ECO's netlist.
        fix_cells = []
        pins = {"Y": "db:" + net}
        inputs = {}
        for pin, (kind, source) in sources.items():
            if kind == "pre":
                pins[pin] = "new:" + pre
            elif kind == "db":
                pins[pin] = "db:" + source
            elif kind == "inv":
                inverted = "%srect_%d_inv" % (prefix, index)
                fix_cells.append((gate + "_inv", "INVx1_ASAP7_75t_R", in_cc_gate,
                                  {"A": "db:" + source, "Y": "new:" + inverted}))
                pins[pin] = "new:" + inverted
            else:
                pins[pin] = "eco:" + source
                inputs["eco:" + source] = source
        fix_cells.append((gate, master, in_cc_gate, pins))
        old_pins = list(layout.instances[driver][1][driver_pin])
        layout.instances[driver][1][driver_pin] = [pre]
        for name, cell_master, cell_cc, cell_pins in fix_cells:
            layout.instances[name] = (cell_master, {pin: [reference if reference.startswith("eco:")
                                                         else reference.split(":", 1)[1]]
                                                   for pin, reference in cell_pins.items()})
        eco_inputs.update(inputs)
        layout.connect()
        resimulate()
        rectifier._region_nets = None
        fixed = {name for name, pin in covered}
        names = [name for name in left if pairs.get(name, name) in fixed]
        wrong = [name for name in names if differs(name)]
        left_before = left
        left = [name for name in left if pairs.get(name, name) not in fixed]
        problem, compared = (("registers %s" % " ".join(wrong), 0) if wrong else check_second(biased))
        description = "net %s, gate %s %s (%s), %d registers: %s" % (
            net, gate, master, ", ".join("%s=%s" % (pin, source if kind != "pre" else pre)
                                         for pin, (kind, source) in sorted(sources.items())),
            len(covered), " ".join(name for name, pin in sorted(covered)))
        if biased is not None:
            description += ", found on values biased to set %d, checked on second values also biased to it" % biased
        if problem is not None:
            # Undo the fix and leave its registers to the cone copy.
            note("rectify: refused %s: %s differs" % (description, problem))
            layout.instances[driver][1][driver_pin] = old_pins
            for name, cell_master, cell_cc, cell_pins in fix_cells:
                del layout.instances[name]
            for pseudo in inputs:
                eco_inputs.pop(pseudo, None)
                layout_sim.fixed.pop(pseudo, None)
            layout.connect()
            resimulate()
            rectifier._region_nets = None
            left = left_before
            refused.update(names)
            continue
        note("rectify: %s; %d next states, outputs and macro inputs equal on a second set of %d values"
             % (description, compared, WIDTH))
        results.append((net, fix_cells, gate, pre, in_cc_gate, sorted(covered)))
    note("rectify: %d rectifications, %d changed registers left to the cone copy" % (len(results), len(left)))
    return results


# ECO
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the final layout")
    parser.add_argument("--domains", required=True, help="layout instances of PD_CC, a name a line")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE for inputs held in both")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that scan insertion rewired")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--rectify", action="store_true",
                        help="correct changed registers by one gate at a rectification net where one serves")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in options.hold}
    eco = Netlist(options.eco, cells)
    layout = Netlist(options.layout, cells)
    eco.connect()
    layout.connect()
    in_region = set(Path(options.domains).read_text().split())
    eco_sim = Simulator(eco, held)
    layout_sim = Simulator(layout, held)
    report = []

    hold_layout_only(eco, layout, held)

    # CHANGED ENDPOINTS
    eco_registers = eco.registers()
    layout_registers = layout.registers()
    pairs = pair_registers(eco, layout, eco_sim, layout_sim)
    if pairs:
        report.append("registers paired by next state: " + ", ".join("%s = %s" % item for item in sorted(pairs.items())))
    changed = []
    added = []
    for name in sorted(eco_registers):
        eco_pins = eco.instances[name][1]
        if name in pairs:
            layout_pins = layout.instances[pairs[name]][1]
        elif name not in layout_registers:
            added.append(name)
            changed.append(name)
            continue
        else:
            layout_pins = layout.instances[name][1]
        if eco_sim.value(eco_pins["D"][0]) != layout_sim.value(layout_pins["D"][0]):
            changed.append(name)
    for port, kind in eco.ports.items():
        if kind != "output" or port in options.inserted:
            continue
        width = eco.vectors.get(port)
        bits = ["%s[%d]" % (port, bit) for bit in range(min(width), max(width) + 1)] if width else [port]
        for bit in bits:
            if eco_sim.value(bit) != layout_sim.value(bit):
                sys.exit("ECO: output %s changes, which this ECO does not handle" % bit)
    for name in eco.macros():
        master, pins = eco.instances[name]
        for pin, nets in pins.items():
            if cells[master]["pins"][pin]["direction"] != "input":
                continue
            layout_nets = layout.instances[name][1][pin]
            for eco_net, layout_net in zip(nets, layout_nets):
                if eco_sim.value(eco_net) != layout_sim.value(layout_net):
                    sys.exit("ECO: macro input %s/%s changes, which this ECO does not handle" % (name, pin))
    report.append("changed endpoints: %d (new registers: %d)" % (len(changed), len(added)))
    report.extend("  endpoint %s%s" % (name, " (new)" if name in added else "") for name in changed)

    # LAYOUT NETS BY VALUE
    # A new cell of the always-on domain may read only nets that the always-on domain drives.
    def nets_by_value():
        by_value = {}
        for net, driver in layout.drivers.items():
            name, pin, bit = driver
            master = layout.instances[name][0]
            if master.startswith(("ICG", "TIE")) or net.startswith("clknet") or net.startswith(options.prefix):
                continue
            value = layout_sim.value(net)
            ones = bin(value).count("1")
            if ones < MIN_ONES or ones > WIDTH - MIN_ONES:
                continue
            by_value.setdefault(value, []).append((net, name in in_region))
        for port in layout.ports:
            if layout.ports[port] != "input":
                continue
            width = layout.vectors.get(port)
            bits = ["%s[%d]" % (port, bit) for bit in range(min(width), max(width) + 1)] if width else [port]
            for bit in bits:
                if bit in held:
                    continue
                by_value.setdefault(layout_sim.value(bit), []).append((bit, False))
        return by_value

    by_value = nets_by_value()

    # RECTIFICATION
    rectified = []
    if options.rectify:
        rectified = rectify_layout(eco, layout, eco_sim, layout_sim, in_region, changed, added, pairs,
                                   nets_by_value, options.prefix, report)
        if rectified:
            by_value = nets_by_value()
            fixed = {item[0] for item in rectified_targets(rectified)}
            changed = [name for name in changed if name in added or pairs.get(name, name) not in fixed]
            report.append("endpoints left to the cone copy: %d" % len(changed))
            report.extend("  endpoint %s%s" % (name, " (new)" if name in added else "") for name in changed)

    def layout_net(value, region):
        for net, net_region in sorted(by_value.get(value, []), key=lambda item: (item[1] != region, item[0])):
            if region or not net_region:
                return net
        return None

    # CONE COPY
    # A gate's domain follows its name, since synthesis names every cell of the region u_cc.
    # A new always-on gate reads only always-on nets, except a clamp, which is the crossing.
    def in_cc(name):
        return name.startswith("u_cc.")

    cells_out = {}
    nets_out = {}
    connections = []
    endpoints = []
    matched = 0

    def new_net(net):
        if net not in nets_out:
            nets_out[net] = "%snet_%d" % (options.prefix, len(nets_out))
        return "new:" + nets_out[net]

    def reference(net, reader, work):
        nonlocal matched
        net = eco.find(net)
        if net in ("1'b0", "1'b1"):
            return "tie:" + net[-1]
        leaf = eco_sim.leaf(net)
        if leaf is not None and leaf.startswith("cell:"):
            name = leaf[5:].rsplit("/", 1)[0]
            if name in added:
                return new_net(net)
        found = layout_net(eco_sim.value(net), in_cc(reader) or reader.startswith("u_clamp_"))
        if found is not None:
            matched += 1
            return "db:" + found
        if leaf is not None:
            raise SystemExit("ECO: no layout net carries leaf %s" % leaf)
        name, pin, _ = eco.drivers[net]
        master, pins = eco.instances[name]
        # A buffer of synthesis is left out, and its load reads its input.
        if cells[master]["pins"][pin]["function"] in ("A", "(A)") and not name.startswith("u_clamp_"):
            return reference(pins["A"][0], reader, work)
        if name not in cells_out:
            cells_out[name] = (None, in_cc(name))
            work.append(name)
        return new_net(net)

    work = []
    interposed = []
    rect_cells = []
    for index, item in enumerate(rectified):
        net, fix_cells, gate, pre, in_region_gate, covered = item
        interposed.append((net, pre))
        for name, master, cell_cc, pins in fix_cells:
            rect_cells.append((name, master, cell_cc))
            for pin, net_reference in sorted(pins.items()):
                if net_reference.startswith("eco:"):
                    net_reference = reference(net_reference[4:], name, work)
                elif net_reference.startswith("db:") and pin != "Y":
                    matched += 1
                connections.append((name, pin, net_reference))
    for name in changed:
        endpoints.append((pairs.get(name, name), "D", reference(eco.instances[name][1]["D"][0], name, work)))
    for name in added:
        master, pins = eco.instances[name]
        for pin, nets in pins.items():
            if cells[master]["pins"][pin]["direction"] == "output":
                connections.append((name, pin, new_net(nets[0])))
    while work:
        name = work.pop()
        master, pins = eco.instances[name]
        for pin, nets in pins.items():
            direction = cells[master]["pins"][pin]["direction"]
            if direction == "output":
                connections.append((name, pin, new_net(nets[0])))
            elif direction == "input":
                connections.append((name, pin, reference(nets[0], name, work)))
    # A clamp's gate keeps its name, so that the isolation checks find it. Other gates are renamed.
    renamed = {}
    for index, name in enumerate(sorted(cells_out)):
        if name.startswith("u_clamp_") and name not in layout.instances:
            renamed[name] = name
        elif cells_out[name][1]:
            renamed[name] = "u_cc.%scell_%d" % (options.prefix, index)
        else:
            renamed[name] = "%scell_%d" % (options.prefix, index)
    for name in added:
        renamed[name] = name
        if name in layout.instances:
            raise SystemExit("ECO: new register %s exists in the layout" % name)
    for gate, master, in_region_gate in rect_cells:
        renamed[gate] = gate

    # Each new register takes the clock of the layout register with the same clock and the
    # longest common name.
    clocks = []
    for name in added:
        clock_net = eco.find(eco.instances[name][1]["CLK"][0])
        siblings = [other for other in eco_registers
                    if other in layout_registers and eco.find(eco.instances[other][1]["CLK"][0]) == clock_net]
        if not siblings:
            raise SystemExit("ECO: no clock sibling for %s" % name)
        sibling = max(siblings, key=lambda other: (len(common_prefix(other, name)), other))
        clocks.append((name, sibling))

    # OUTPUT
    lines = []
    siblings = dict(clocks)
    for name in added:
        lines.append("otc_eco_register {%s} %s %d {%s}" % (name, eco.instances[name][0], in_cc(name), siblings[name]))
    for name in sorted(cells_out):
        lines.append("otc_eco_cell {%s} %s %d" % (renamed[name], eco.instances[name][0], cells_out[name][1]))
    for gate, master, in_region_gate in rect_cells:
        lines.append("otc_eco_cell {%s} %s %d" % (gate, master, in_region_gate))
    for net, pre in interposed:
        lines.append("otc_eco_interpose {db:%s} {new:%s}" % (net, pre))
    for name, pin, net in connections:
        lines.append("otc_eco_connect {%s} %s {%s}" % (renamed[name], pin, net))
    for name, pin, net in endpoints:
        lines.append("otc_eco_endpoint {%s} %s {%s}" % (name, pin, net))
    Path(options.tcl).write_text("\n".join(lines) + "\n")

    report.append("new cells: %d (%d in PD_CC), new registers: %d, new nets: %d, layout nets read: %d"
                  % (len(cells_out) + len(rect_cells),
                     sum(1 for item in cells_out.values() if item[1]) + sum(1 for item in rect_cells if item[2]),
                     len(added), len(nets_out) + len(interposed), matched))
    masters = {}
    for name in cells_out:
        masters[eco.instances[name][0]] = masters.get(eco.instances[name][0], 0) + 1
    for gate, master, in_region_gate in rect_cells:
        masters[master] = masters.get(master, 0) + 1
    report.extend("  %-28s %d" % item for item in sorted(masters.items()))
    Path(options.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
