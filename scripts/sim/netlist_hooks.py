#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 8
SPARE_PREFIX = "otc_spare_"
SEQUENCER_REGISTERS = {
    "request": r"u_power_seq\.pwr_req_q",
    "clamp": r"u_power_seq\.clamp_q",
    "region_reset": r"u_power_seq\.region_reset_q",
}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[.(){},]")


def fail(message):
    sys.exit(f"netlist_hooks: {message}")


# CELL PINS
def read_cell_pins(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
                for name in names.split(","):
                    pins[name.strip()] = direction
            directions[match.group(1)] = pins
    return directions


def read_flop_cells(path):
    text = open(path).read()
    return {match.group(1) for match in re.finditer(r"^module\s+(\w+)\b(?:(?!^endmodule).)*?^\s*reg state;", text, re.M | re.S)}


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        if header is None:
            fail(f"no module in {path}")
        body = text[header.end():text.rfind("endmodule")]
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.declare_port(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                target, source = (part.strip() for part in words[1].split("=", 1))
                self.connect(("assign", target), "Y", "output", [target])
                self.connect(("assign", target), "A", "input", [source])
            else:
                self.read_instance(statement, directions)

    def declare_port(self, direction, text):
        match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\w+)$", text.strip())
        if match is None:
            fail(f"unread port declaration '{text}'")
        if match.group(1) is None:
            self.ports[match.group(3)] = direction
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{match.group(3)}[{bit}]"] = direction

    def read_instance(self, statement, directions):
        tokens = [token.strip() for token in TOKEN.findall(statement)]
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"unread statement '{statement[:120]}'")
        cell, name = tokens[0], tokens[1]
        if cell not in directions:
            fail(f"no model for {cell} ({name})")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"unread pin list of {name}")
            pin = tokens[position + 1]
            depth = 1
            nets = []
            position += 3
            while depth:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(token)
                position += 1
            if pin not in directions[cell]:
                fail(f"{cell} has no pin {pin} ({name})")
            pins[pin] = nets
            self.connect(name, pin, directions[cell][pin], nets)
        self.instances[name] = (cell, pins)

    def connect(self, instance, pin, direction, nets):
        for net in nets:
            if "'" in net:
                continue
            if direction == "output":
                if net in self.driver:
                    fail(f"net {net} has two drivers")
                self.driver[net] = (instance, pin)
            else:
                self.loads.setdefault(net, []).append((instance, pin))

    def cell(self, instance):
        return "assign" if isinstance(instance, tuple) else self.instances[instance][0]

    def input_net(self, instance, pin="A"):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# BACKWARD TRACE
# From a net back through buffers, inverters and assignments to the register or port that
# drives it, with the number of inversions on the way.
def trace_back(netlist, net, clock=False, through_and=None):
    inversions = 0
    for _ in range(256):
        if net in netlist.ports and netlist.ports[net] == "input":
            return ("port", net), inversions
        if net not in netlist.driver:
            return ("undriven", net), inversions
        instance, pin = netlist.driver[net]
        cell = netlist.cell(instance)
        if cell == "assign":
            net = netlist.assign_source[instance]
        elif BUFFER.match(cell):
            net = netlist.input_net(instance)
        elif INVERTER.match(cell):
            inversions += 1
            net = netlist.input_net(instance)
        elif clock and CLOCK_GATE.match(cell) and pin == "GCLK":
            net = netlist.input_net(instance, "CLK")
        elif through_and is not None and re.match(r"^AND2", cell):
            sources = []
            for input_pin in ("A", "B"):
                source, count = trace_back(netlist, netlist.input_net(instance, input_pin), through_and=through_and)
                if source[0] == "register" and source[1] in through_and:
                    sources.append((source, count))
            if len(sources) != 1:
                return ("cell", instance), inversions
            return sources[0][0], inversions + sources[0][1]
        else:
            return ("register" if pin == "QN" and cell in netlist.flop_cells else "cell", instance), inversions
        if net is None:
            return ("undriven", instance), inversions
    fail(f"trace from {net} does not end")


def reference(token):
    return f"dut.{token} " if token.startswith("\\") else f"dut.{token}"


def plain(token):
    return token.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="Icarus cell models")
    parser.add_argument("--stubs", required=True, help="cell black boxes with their pins")
    parser.add_argument("--macro", required=True, help="the macro's simulation model")
    parser.add_argument("--region-cells", required=True, help="instances on VDD_CC, one a line")
    parser.add_argument("--hooks", required=True, help="SystemVerilog include to write")
    parser.add_argument("--chains", required=True, help="chain report to write")
    arguments = parser.parse_args()

    directions = read_cell_pins([arguments.stubs, arguments.macro])
    netlist = Netlist(arguments.netlist, directions)
    netlist.flop_cells = read_flop_cells(arguments.cells)
    netlist.assign_source = {}
    for net, loads in netlist.loads.items():
        for instance, pin in loads:
            if isinstance(instance, tuple):
                netlist.assign_source[instance] = net
    macro_cells = {name for name in directions if name.startswith("fakeram")}

    region_names = {line.strip() for line in open(arguments.region_cells) if line.strip()}
    by_plain = {plain(name): name for name in netlist.instances}
    missing = [name for name in region_names if name not in by_plain]
    if missing:
        fail(f"{len(missing)} instances on VDD_CC are not in the netlist, first {missing[0]}")
    region = {by_plain[name] for name in region_names}

    flops = [name for name, (cell, _) in netlist.instances.items() if cell in netlist.flop_cells]
    # Spare flip-flops hold their shift inputs tied and stand on no chain.
    scan_flops = {name for name in flops if "SI" in netlist.instances[name][1]
                  and not plain(name).startswith(SPARE_PREFIX)}
    macros = [name for name, (cell, _) in netlist.instances.items() if cell in macro_cells]
    if not flops or not macros:
        fail("no registers or no macros found")

    # SCAN CHAINS
    # Each register's shift input is traced back to its source, which gives each source its
    # successor. A chain is then followed from its scan_in port to its scan_out port.
    successor = {}
    link_inversions = {}
    for name in sorted(scan_flops):
        source, inversions = trace_back(netlist, netlist.instances[name][1]["SI"][0])
        if source[0] not in ("register", "port"):
            fail(f"the shift input of {plain(name)} comes from {source[0]} {plain(str(source[1]))}")
        successor.setdefault(source[1], []).append(name)
        link_inversions[name] = inversions

    chains = []
    on_chain = set()
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        order = []
        inversions = 0
        current = port
        while current in successor:
            following = successor[current]
            if len(following) != 1:
                fail(f"chain {index} forks after {plain(current)} into {len(following)} registers")
            current = following[0]
            if current in on_chain:
                fail(f"chain {index} reaches {plain(current)} a second time")
            on_chain.add(current)
            order.append(current)
            inversions += link_inversions[current] + 1

        # The region's chains leave through an AND clamp, whose other input is the clamp enable,
        # and an AND with test_mode.
        end, end_inversions = trace_back(netlist, f"scan_out[{index}]", through_and=scan_flops)
        if not order:
            fail(f"scan_in[{index}] reaches no register")
        if end != ("register", order[-1]):
            fail(f"scan_out[{index}] is driven from {end[0]} {plain(str(end[1]))}, not from the chain's last register {plain(order[-1])}")
        inversions += end_inversions

        clocks = set()
        domains = set()
        for name in order:
            source, _ = trace_back(netlist, netlist.instances[name][1]["CLK"][0], clock=True)
            if source[0] != "port":
                fail(f"the clock of {plain(name)} comes from {source[0]} {plain(str(source[1]))}")
            clocks.add(source[1])
            domains.add("PD_CC" if name in region else "AON")
        if len(clocks) != 1 or len(domains) != 1:
            fail(f"chain {index} mixes clocks {sorted(clocks)} or domains {sorted(domains)}")
        chains.append((index, order, inversions % 2, clocks.pop(), domains.pop()))

    # CLOCKS
    # Every register and macro must take its clock from a clock port, through buffers,
    # inverters and clock gates.
    for name in flops + macros:
        cell, pins = netlist.instances[name]
        clock_pin = "CLK" if "CLK" in pins or cell in netlist.flop_cells else "clk"
        nets = pins.get(clock_pin, [])
        source = ("unconnected", name) if len(nets) != 1 else trace_back(netlist, nets[0], clock=True)[0]
        if source[0] != "port" or source[1] not in ("clk", "pclk"):
            fail(f"the clock pin of {plain(name)} is driven from {source[0]} {plain(str(source[1]))}, not from a clock port")

    orphans = sorted(scan_flops - on_chain)
    if orphans:
        fail(f"{len(orphans)} scan registers are on no chain, first {plain(orphans[0])}")

    # SEQUENCER REGISTERS
    sequencer = {}
    for role, pattern in SEQUENCER_REGISTERS.items():
        found = [name for name in flops if re.fullmatch(pattern + r"_reg", plain(name))]
        if len(found) != 1:
            fail(f"expected one register for {pattern}, found {len(found)}")
        sequencer[role] = found[0]

    # REPORT
    with open(arguments.chains, "w") as report:
        report.write("chain\tposition\tclock\tdomain\tregister\n")
        for index, order, inverts, clock, domain in chains:
            for position, name in enumerate(order):
                report.write(f"{index}\t{position}\t{clock}\t{domain}\t{plain(name)}\n")

    # MACROS IN BIST ORDER
    # BIST_STATUS bits 3:0 are the page-TLB ways and bits 7:4 the ownership ways.
    bist_order = {}
    for name in macros:
        match = re.search(r"(u_page_tlb|u_own_cache)\.u_way(\d)\.u_ram$", plain(name))
        if match is None:
            fail(f"macro {plain(name)} is neither a page-TLB nor an ownership way")
        bit = int(match.group(2)) + (4 if match.group(1) == "u_own_cache" else 0)
        if bit in bist_order or bit > 7:
            fail(f"macro {plain(name)} takes BIST bit {bit} a second time")
        bist_order[bit] = name
    if sorted(bist_order) != list(range(8)):
        fail(f"expected eight macros, one for each BIST bit, found bits {sorted(bist_order)}")

    # HOOKS
    aon_flops = [name for name in flops if name not in region]
    region_flops = [name for name in flops if name in region]
    aon_macros = [name for name in macros if name not in region]
    region_macros = [name for name in macros if name in region]
    region_outputs = []
    for name in sorted(region):
        cell, pins = netlist.instances[name]
        if cell in macro_cells:
            continue
        for pin, nets in pins.items():
            if directions[cell][pin] == "output":
                region_outputs += [net for net in nets if "'" not in net]

    lines = []
    add = lines.append
    add(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};")
    add("int chain_length [CHAIN_COUNT] = '{" + ", ".join(str(len(order)) for _, order, _, _, _ in chains) + "};")
    add("bit chain_inverts [CHAIN_COUNT] = '{" + ", ".join(str(inverts) for _, _, inverts, _, _ in chains) + "};")
    add("bit chain_on_pclk [CHAIN_COUNT] = '{" + ", ".join("1" if clock == "pclk" else "0" for _, _, _, clock, _ in chains) + "};")
    add("bit chain_in_region [CHAIN_COUNT] = '{" + ", ".join("1" if domain == "PD_CC" else "0" for _, _, _, _, domain in chains) + "};")
    add("string chain_last [CHAIN_COUNT] = '{" + ", ".join(f'"{plain(order[-1])}"' for _, order, _, _, _ in chains) + "};")
    add("")
    for role, name in sequencer.items():
        add(f"wire sequencer_{role} = {reference(name)}.state;")
    if "region_reset" in netlist.driver:
        add("localparam bit REGION_RESET_NET = 1'b1;")
        add("wire region_reset_net = dut.region_reset;")
    else:
        add("localparam bit REGION_RESET_NET = 1'b0;")
        add("wire region_reset_net = 1'b0;")
    add("")
    add(f"localparam int AON_REGISTER_COUNT = {len(aon_flops)};")
    add(f"localparam int REGION_REGISTER_COUNT = {len(region_flops)};")
    add(f"localparam int REGION_OUTPUT_COUNT = {len(region_outputs)};")
    # A reduction over one concatenation of every register costs Icarus the square of the
    # count, so the registers are taken in groups.
    add("function automatic bit aon_registers_unknown();")
    add("  logic parity;")
    add("  parity = 1'b0;")
    for first in range(0, len(aon_flops), 64):
        group = aon_flops[first:first + 64]
        add("  parity = parity ^ (^{" + ", ".join(f"{reference(name)}.state" for name in group) + "});")
    add("  return parity === 1'bx;")
    add("endfunction")
    add("")
    add("task automatic report_aon_unknown(int limit);")
    add("  int shown;")
    add("  shown = 0;")
    for name in aon_flops:
        add(f"  if (`UNKNOWN({reference(name)}.state)) begin if (shown < limit) $display(\"  unknown in {plain(name)}\"); shown++; end")
    add("endtask")
    add("")
    add("`ifdef REFERENCE_DUT")
    add("// The reference netlist takes the same inputs and registers, but its region stays powered.")
    add("function automatic int region_unknowns(int limit);")
    add("  int count;")
    add("  count = 0;")
    for name in aon_flops:
        reference_name = reference(name).replace("dut.", "reference_dut.", 1)
        add(f"  if (`UNKNOWN({reference(name)}.state) && !`UNKNOWN({reference_name}.state)) begin"
            f" if (count < limit) $display(\"  unknown in {plain(name)}\"); count++; end")
    add("  return count;")
    add("endfunction")
    add("")
    add("task automatic report_reference_unknown(int limit);")
    add("  int count;")
    add("  count = 0;")
    for name in aon_flops:
        reference_name = reference(name).replace("dut.", "reference_dut.", 1)
        add(f"  if (`UNKNOWN({reference_name}.state)) begin if (count < limit) $display(\"  unknown in {plain(name)}\"); count++; end")
    add("  $display(\"reference: %0d always-on registers unknown\", count);")
    add("endtask")
    add("")
    add("task automatic copy_registers_to_reference();")
    for name in flops:
        add(f"  {reference(name).replace('dut.', 'reference_dut.', 1)}.state = {reference(name)}.state;")
    add("endtask")
    add("`endif")
    add("")
    add("task automatic randomize_registers();")
    for name in flops:
        add(f"  {reference(name)}.state = $urandom;")
    add("endtask")
    add("")
    add("function automatic int aon_macro_unknown_words();")
    add("  int count;")
    add("  count = 0;")
    for name in aon_macros:
        add(f"  for (int word = 0; word < 256; word++) count += `UNKNOWN({reference(name)}.mem[word]);")
    add("  return count;")
    add("endfunction")
    add("")
    add(f"localparam int MACRO_COUNT = {len(bist_order)};")
    add("string macro_name [MACRO_COUNT] = '{" + ", ".join(f'"{plain(bist_order[bit])}"' for bit in range(8)) + "};")
    add("bit macro_in_region [MACRO_COUNT] = '{" + ", ".join("1" if bist_order[bit] in region else "0" for bit in range(8)) + "};")
    add("// Enable, write enable and address at the macro's own pins.")
    add("function automatic logic [9:0] macro_access(int index);")
    add("  case (index)")
    for bit in range(8):
        name = reference(bist_order[bit])
        add(f"    {bit}: return {{{name}.ce_in, {name}.we_in, {name}.addr_in}};")
    add("    default: return 'x;")
    add("  endcase")
    add("endfunction")
    add("")
    add("// Every output of the region is held unknown, and its registers and words are lost.")
    add("task automatic region_off();")
    for net in region_outputs:
        add(f"  force {reference(net)} = 1'bx;")
    for name in region_macros:
        add(f"  force {reference(name)}.rd_out = 'x;")
        add(f"  for (int word = 0; word < 256; word++) {reference(name)}.mem[word] = 'x;")
    for name in region_flops:
        add(f"  {reference(name)}.state = 1'bx;")
    add("endtask")
    add("")
    add("// Power comes back with every register and word of the region unknown.")
    add("task automatic region_on();")
    for net in region_outputs:
        add(f"  release {reference(net)};")
    for name in region_macros:
        add(f"  release {reference(name)}.rd_out;")
        add(f"  {reference(name)}.rd_out = 'x;")
        add(f"  for (int word = 0; word < 256; word++) {reference(name)}.mem[word] = 'x;")
    for name in region_flops:
        add(f"  {reference(name)}.state = 1'bx;")
    add("endtask")
    open(arguments.hooks, "w").write("\n".join(lines) + "\n")

    print(f"netlist_hooks: {len(netlist.instances)} instances, {len(flops)} registers "
          f"({len(region_flops)} in PD_CC), {len(macros)} macros ({len(region_macros)} in PD_CC), "
          f"{len(region_outputs)} region outputs forced while off")
    for index, order, inverts, clock, domain in chains:
        print(f"netlist_hooks: chain {index} holds {len(order)} registers on {clock} in {domain}, "
              f"{'inverting' if inverts else 'not inverting'}")


if __name__ == "__main__":
    main()
