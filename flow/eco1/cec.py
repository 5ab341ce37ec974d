#!/usr/bin/env python3
"""Stand-in for sign-off's equiv on the registers whose next state it leaves undecided.

Sign-off's equiv leaves the ownership lookup's parity and match cones undecided between the
ECO's synthesized netlist and the ECO's final netlist (signoff/pending, tool row): the two
syntheses grouped the 64-bit XOR trees differently, and its SAT engine stops at its conflict
limit. This script writes each netlist's next-state functions of the chosen registers as a
combinational BLIF, with every register state, macro output and free input port as a primary
input named alike in both, and has ABC prove the two equal with BDDs, which parity cannot
defeat: the miter collapses to its global BDD, which must be the constant 0 (ABC's sat then
reports it unsatisfiable; a BDD that is not constant gives inputs on which the two differ).

Next state: a register behind a clock gate takes D when the gate's enable (ENA or SE) is 1
and keeps its state otherwise; a scan flop's SE must be 0 with the held inputs, and then it
takes D. Registers that synthesis named automatically are paired by next state as in
flow/eco1/cones.py.

Exit 0 only when ABC reports the miter unsatisfiable for every chosen register.

Usage: cec.py --liberty LIB... --eco SYNTH.v --layout FINAL.v --hold PORT=0... --registers GLOB... --work DIR
"""

import argparse
import fnmatch
import itertools
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cones import MASK, Netlist, Simulator, compile_function, hold_layout_only, pair_registers, read_liberty  # noqa: E402


def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_]", lambda match: "_%02x" % ord(match.group(0)), text)


class Writer:
    """Combinational BLIF of one netlist's next-state functions."""

    def __init__(self, netlist, cells, held, names):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.names = names          # netlist register name -> common register name
        self.registers = netlist.registers()
        self.lines = []
        self.inputs = set()
        self.done = {}
        self.count = 0

    def fresh(self):
        self.count += 1
        return "n%d" % self.count

    def leaf(self, net, kind, rest):
        if kind == "const":
            return self.constant(rest == "1")
        if kind == "port":
            if rest in self.held:
                return self.constant(self.held[rest])
            return self.input("port_" + blif_name(rest))
        if kind == "undriven":
            return self.constant(False)
        name, pin = rest.rsplit("/", 1)
        pin_name = pin.split("[")[0]
        if name in self.registers and pin_name in ("Q", "QN"):
            state = self.input("state_" + blif_name(self.names.get(name, name)))
            return self.invert(state) if pin_name == "QN" else state
        return self.input("cell_" + blif_name(rest))

    def input(self, name):
        self.inputs.add(name)
        return name

    def constant(self, value):
        out = self.fresh()
        self.lines.append(".names %s\n%s" % (out, "1" if value else ""))
        return out

    def invert(self, signal):
        out = self.fresh()
        self.lines.append(".names %s %s\n0 1" % (signal, out))
        return out

    def signal(self, net, simulator):
        net = self.netlist.find(net)
        if net in self.done:
            return self.done[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.done:
                stack.pop()
                continue
            leaf = simulator.leaf(current)
            if leaf is not None:
                kind, _, rest = leaf.partition(":")
                self.done[current] = self.leaf(current, kind, rest)
                stack.pop()
                continue
            name, pin, bit = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            names, code = simulator.function(master, pin)
            inputs = [self.netlist.find(pins[item][0]) for item in names]
            pending = [item for item in inputs if item not in self.done]
            if pending:
                stack.extend(pending)
                continue
            out = self.fresh()
            rows = []
            for values in itertools.product((0, 1), repeat=len(names)):
                scope = dict(zip(names, (MASK if value else 0 for value in values)))
                scope["MASK"] = MASK
                if eval(code, {}, scope) & 1:
                    rows.append("".join(str(value) for value in values) + " 1")
            self.lines.append(".names %s %s\n%s" % (" ".join(self.done[item] for item in inputs), out, "\n".join(rows)))
            self.done[current] = out
            stack.pop()
        return self.done[net]

    def clock_enable(self, net, simulator):
        """The enable of the clock gate that a register's clock comes through, or None."""
        net = self.netlist.find(net)
        for _ in range(200):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None
            name, pin, bit = driver
            master, pins = self.netlist.instances[name]
            if master.startswith("ICG"):
                enable = self.signal(pins["ENA"][0], simulator)
                test = self.signal(pins["SE"][0], simulator)
                out = self.fresh()
                self.lines.append(".names %s %s %s\n1- 1\n-1 1" % (enable, test, out))
                return out
            function = self.cells[master]["pins"][pin]["function"]
            if function not in ("A", "(A)"):
                raise SystemExit("cec: clock of a register passes %s (%s), which this check does not model" % (name, master))
            net = self.netlist.find(pins["A"][0])
        raise SystemExit("cec: clock path too long at %s" % net)

    def next_state(self, register, simulator):
        master, pins = self.netlist.instances[register]
        data = self.signal(pins["D"][0], simulator)
        if "SE" in pins:
            if simulator.value(pins["SE"][0]) != 0:
                raise SystemExit("cec: scan enable of %s is not 0 with the held inputs" % register)
        enable = self.clock_enable(pins["CLK"][0], simulator)
        state_pin = "QN" if "QN" in pins else "Q"
        state = self.leaf(None, "cell", "%s/%s[0]" % (register, state_pin))
        if state_pin == "QN":
            state = self.invert(state)
        if enable is None:
            return data
        out = self.fresh()
        self.lines.append(".names %s %s %s %s\n11- 1\n0-1 1" % (enable, data, state, out))
        return out

    def write(self, path, outputs):
        lines = [".model next_state", ".inputs " + " ".join(sorted(self.inputs)),
                 ".outputs " + " ".join(name for name, _ in outputs)]
        lines.extend(self.lines)
        for name, signal in outputs:
            lines.append(".names %s %s\n1 1" % (signal, name))
        lines.append(".end")
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--eco", required=True, help="the ECO's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the ECO's final netlist")
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--registers", nargs="+", required=True, help="register names or globs, as in the layout")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = read_liberty(options.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in options.hold}
    eco = Netlist(options.eco, cells)
    layout = Netlist(options.layout, cells)
    eco.connect()
    layout.connect()
    hold_layout_only(eco, layout, held)
    eco_sim = Simulator(eco, held)
    layout_sim = Simulator(layout, held)
    pairs = pair_registers(eco, layout, eco_sim, layout_sim)
    to_eco = {layout_name: eco_name for eco_name, layout_name in pairs.items()}

    layout_registers = sorted(layout.registers())
    chosen = sorted({name for name in layout_registers for pattern in options.registers if fnmatch.fnmatchcase(name, pattern)})
    if not chosen:
        sys.exit("cec: no layout register matches %s" % " ".join(options.registers))
    eco_registers = eco.registers()
    missing = [name for name in chosen if to_eco.get(name, name) not in eco_registers]
    if missing:
        sys.exit("cec: registers missing from the ECO's netlist: %s" % ", ".join(missing[:5]))

    sides = {}
    for label, netlist, simulator, names in (("eco", eco, eco_sim, pairs), ("layout", layout, layout_sim, {})):
        writer = Writer(netlist, cells, held, names)
        outputs = []
        for name in chosen:
            register = to_eco.get(name, name) if label == "eco" else name
            outputs.append(("next_" + blif_name(name), writer.next_state(register, simulator)))
        sides[label] = writer
        writer.write(work / ("%s.blif" % label), outputs)
    # Both sides need the same inputs for the miter; an input that one side never reads
    # stands in its list unused.
    inputs = sides["eco"].inputs | sides["layout"].inputs
    for label in sides:
        path = work / ("%s.blif" % label)
        text = path.read_text().split("\n")
        text[1] = ".inputs " + " ".join(sorted(inputs))
        path.write_text("\n".join(text))

    script = "miter eco.blif layout.blif; collapse; muxes; strash; print_stats; sat -v"
    result = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True, timeout=3600)
    (work / "abc.log").write_text(result.stdout + result.stderr)
    print("cec: %d registers (%s ...), %d inputs" % (len(chosen), ", ".join(chosen[:3]), len(inputs)))
    print(result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "cec: no output from ABC")
    if result.returncode != 0 or "UNSATISFIABLE" not in result.stdout:
        found = "SATISFIABLE" in result.stdout
        sys.exit("cec: FAIL, %s (see %s/abc.log)" % (
            "ABC found inputs on which the next states differ" if found else "the next states were not proved equal", work))
    print("cec: PASS, %d next states proved equal by BDD" % len(chosen))


if __name__ == "__main__":
    main()
