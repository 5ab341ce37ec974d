#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 8
REGION_PREFIX = "\\u_cc."
SEQUENCER_REGISTERS = {
    "request": "\\u_power_seq.pwr_req_q",
    "clamp": "\\u_power_seq.clamp_q",
    "region_reset": "\\u_power_seq.region_reset_q",
}
MACROS = [f"\\u_page_tlb.u_way{way}.u_ram" for way in range(4)] + \
         [f"\\u_cc.u_own_cache.u_way{way}.u_ram" for way in range(4)]


def fail(message):
    sys.exit(f"rtl_hooks: {message}")


def reference(name, top="dut"):
    return f"{top}.{name} " if name.startswith("\\") else f"{top}.{name}"


def plain(name):
    return name.lstrip("\\")


# Each statement for a register, or for every word of a memory.
def each_word(name, words, statement):
    if words is None:
        return [statement(reference(name), reference(name, "reference_dut"), plain(name))]
    first, last = words
    return [f"for (int word = {first}; word <= {last}; word++) "
            + statement(f"{reference(name)}[word]", f"{reference(name, 'reference_dut')}[word]", f"{plain(name)}[%0d]")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the RTL as Yosys writes it, flattened")
    parser.add_argument("--hooks", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()
    text = open(arguments.rtl).read()

    # REGISTERS
    # A register is a reg that a clocked process assigns. Memories carry their word range.
    declared = {}
    for match in re.finditer(r"^  reg (?:\[[^\]]*\] )?(\\\S+|\w+)\s*(?:\[(\d+):(\d+)\])?;", text, re.M):
        words = None if match.group(2) is None else tuple(sorted((int(match.group(2)), int(match.group(3)))))
        declared[match.group(1)] = words
    assigned = {match.group(1) for match in re.finditer(r"^\s+(\\\S+|\w+)\s*(?:\[[^\]]*\])*\s*<=", text, re.M)}
    registers = sorted(name for name in assigned if name in declared)
    region = [name for name in registers if name.startswith(REGION_PREFIX)]
    aon = [name for name in registers if not name.startswith(REGION_PREFIX)]
    if not region or not aon:
        fail("no registers found in the region or outside it")
    for name in list(SEQUENCER_REGISTERS.values()) + MACROS:
        if name not in text:
            fail(f"{plain(name)} is not in {arguments.rtl}")

    lines = []
    add = lines.append

    # CHAINS
    # The RTL has no scan chains, so the scan run cannot use these hooks.
    add(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};")
    add("int chain_length [CHAIN_COUNT] = '{" + ", ".join(["0"] * CHAIN_COUNT) + "};")
    add("bit chain_inverts [CHAIN_COUNT] = '{" + ", ".join(["0"] * CHAIN_COUNT) + "};")
    add("bit chain_on_pclk [CHAIN_COUNT] = '{0, 0, 0, 0, 0, 0, 0, 1};")
    add("bit chain_in_region [CHAIN_COUNT] = '{0, 0, 0, 0, 0, 1, 1, 0};")
    add("string chain_last [CHAIN_COUNT] = '{" + ", ".join(['"none"'] * CHAIN_COUNT) + "};")
    add("")

    # SEQUENCER
    for role, name in SEQUENCER_REGISTERS.items():
        add(f"wire sequencer_{role} = {reference(name)};")
    add("localparam bit REGION_RESET_NET = 1'b1;")
    add("wire region_reset_net = dut.region_reset;")
    add("")

    # COUNTS AND CHECKS
    add(f"localparam int AON_REGISTER_COUNT = {len(aon)};")
    add(f"localparam int REGION_REGISTER_COUNT = {len(region)};")
    add(f"localparam int REGION_OUTPUT_COUNT = {len(region)};")
    add("function automatic bit aon_registers_unknown();")
    add("  bit unknown;")
    add("  unknown = 1'b0;")
    for name in aon:
        lines += ["  " + line for line in each_word(name, declared[name],
                  lambda value, _, __: f"if ((^({value})) === 1'bx) unknown = 1'b1;")]
    add("  return unknown;")
    add("endfunction")
    add("")
    add("task automatic report_aon_unknown(int limit);")
    add("  int shown;")
    add("  shown = 0;")
    for name in aon:
        lines += ["  " + line for line in each_word(name, declared[name],
                  lambda value, _, label: f"if ((^({value})) === 1'bx) begin if (shown < limit) "
                                          f"$display(\"  unknown in {label}\"{', word' if '%0d' in label else ''}); shown++; end")]
    add("endtask")
    add("")

    # REFERENCE
    add("`ifdef REFERENCE_DUT")
    add("function automatic int region_unknowns(int limit);")
    add("  int count;")
    add("  count = 0;")
    for name in aon:
        lines += ["  " + line for line in each_word(name, declared[name],
                  lambda value, copy, label: f"if ((^({value})) === 1'bx && (^({copy})) !== 1'bx) begin if (count < limit) "
                                             f"$display(\"  unknown in {label}\"{', word' if '%0d' in label else ''}); count++; end")]
    add("  return count;")
    add("endfunction")
    add("")
    add("task automatic report_reference_unknown(int limit);")
    add("  int count;")
    add("  count = 0;")
    for name in aon:
        lines += ["  " + line for line in each_word(name, declared[name],
                  lambda _, copy, label: f"if ((^({copy})) === 1'bx) begin if (count < limit) "
                                         f"$display(\"  unknown in {label}\"{', word' if '%0d' in label else ''}); count++; end")]
    add("  $display(\"reference: %0d always-on registers unknown\", count);")
    add("endtask")
    add("")
    add("task automatic copy_registers_to_reference();")
    for name in registers:
        lines += ["  " + line for line in each_word(name, declared[name], lambda value, copy, _: f"{copy} = {value};")]
    add("endtask")
    add("`endif")
    add("")
    add("task automatic randomize_registers();")
    for name in registers:
        lines += ["  " + line for line in each_word(name, declared[name], lambda value, _, __: f"{value} = $urandom;")]
    add("endtask")
    add("")

    # MACROS IN BIST ORDER
    add("function automatic int aon_macro_unknown_words();")
    add("  int count;")
    add("  count = 0;")
    for name in MACROS[:4]:
        add(f"  for (int word = 0; word < 256; word++) count += `UNKNOWN({reference(name)}.mem[word]);")
    add("  return count;")
    add("endfunction")
    add("")
    add(f"localparam int MACRO_COUNT = {len(MACROS)};")
    add("string macro_name [MACRO_COUNT] = '{" + ", ".join(f'"{plain(name)}"' for name in MACROS) + "};")
    add("bit macro_in_region [MACRO_COUNT] = '{0, 0, 0, 0, 1, 1, 1, 1};")
    add("function automatic logic [9:0] macro_access(int index);")
    add("  case (index)")
    for index, name in enumerate(MACROS):
        add(f"    {index}: return {{{reference(name)}.ce_in, {reference(name)}.we_in, {reference(name)}.addr_in}};")
    add("    default: return 'x;")
    add("  endcase")
    add("endfunction")
    add("")

    # SUPPLY
    # While the supply is off every region register is held unknown, and memories, which cannot
    # be forced, are set unknown and keep it because the region clock is stopped.
    add("task automatic region_off();")
    for name in MACROS[4:]:
        add(f"  force {reference(name)}.rd_out = 'x;")
        add(f"  for (int word = 0; word < 256; word++) {reference(name)}.mem[word] = 'x;")
    for name in region:
        if declared[name] is None:
            add(f"  force {reference(name)} = 'x;")
        else:
            lines += ["  " + line for line in each_word(name, declared[name], lambda value, _, __: f"{value} = 'x;")]
    add("endtask")
    add("")
    add("task automatic region_on();")
    for name in MACROS[4:]:
        add(f"  release {reference(name)}.rd_out;")
        add(f"  {reference(name)}.rd_out = 'x;")
        add(f"  for (int word = 0; word < 256; word++) {reference(name)}.mem[word] = 'x;")
    for name in region:
        if declared[name] is None:
            add(f"  release {reference(name)};")
            add(f"  {reference(name)} = 'x;")
        else:
            lines += ["  " + line for line in each_word(name, declared[name], lambda value, _, __: f"{value} = 'x;")]
    add("endtask")
    open(arguments.hooks, "w").write("\n".join(lines) + "\n")

    print(f"rtl_hooks: {len(registers)} registers, {len(region)} in PD_CC, {len(aon)} always on")


if __name__ == "__main__":
    main()
