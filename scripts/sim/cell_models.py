#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^primitive\b.*?^endprimitive\s*\n`endif", re.M | re.S)
TIMING = re.compile(r"^\s*// Timing\b.*?(?=^endmodule)", re.M | re.S)
FLOP_CHECK = re.compile(r"^\s*altos_dff_err\s*\([^;]*\);\n", re.M)
DELAYED = re.compile(r"\bdelayed_(\w+)\b")
FLOP = re.compile(r"^(\s*)altos_dff\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*\w+\s*\)\s*;", re.M)
PORTS = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


# The kit ships models of its RVT cells only, and every one drives its delayed_* nets only from
# timing checks. The copy drops the timing sections, drives those nets from their pins and gives
# each cell its LVT and SLVT names. The flip-flop primitive becomes a register named state, so
# that a bench can set a flip-flop to a value or to X by its hierarchical name.
def patch(body):
    body = TIMING.sub("", body)
    pins = {port.strip() for _, names in PORTS.findall(body) for port in names.split(",")}
    delayed = sorted(pin for pin in set(DELAYED.findall(body)) if pin in pins)
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    flops = FLOP.findall(body)
    if len(flops) > 1:
        raise ValueError("more than one flip-flop primitive")

    # The primitive updates in the active region. The register takes the non-blocking update, so
    # a flip-flop whose clock comes late through zero-delay buffers still samples the old data.
    if flops:
        body = FLOP_CHECK.sub("", body)
    body = FLOP.sub(
        lambda m: f"{m.group(1)}reg state;\n"
        f"{m.group(1)}always @(posedge {m.group(3)}) state <= {m.group(4)};\n"
        f"{m.group(1)}assign {m.group(2)} = state;",
        body,
    )
    end = body.rfind("endmodule")
    return body[:end] + assigns + body[end:]


def stub(name, body):
    ports = []
    for direction, names in PORTS.findall(body):
        for port in names.split(","):
            ports.append((direction, port.strip()))
    header = ", ".join(port for _, port in ports)
    lines = [f"(* blackbox *)\nmodule {name} ({header});"]
    lines += [f"  {direction} {port};" for direction, port in ports]
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--models", required=True, help="Icarus models to write")
    parser.add_argument("--stubs", required=True, help="Yosys black boxes to write")
    arguments = parser.parse_args()

    primitives = {}
    modules = {}
    for file_name in MODEL_FILES:
        path = pathlib.Path(arguments.kit) / file_name
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            name = re.search(r"^primitive\s+(\w+)", match.group(0), re.M).group(1)
            primitives.setdefault(name, match.group(0))
        for match in MODULE.finditer(text):
            if match.group(1) in modules:
                sys.exit(f"cell_models: {match.group(1)} is defined twice in the kit")
            modules[match.group(1)] = match.group(0)
    if not modules or "SDFHx1" not in modules or "altos_dff" not in primitives:
        sys.exit(f"cell_models: the kit's models in {arguments.kit} were not found")

    models = ["`timescale 1ns/1ps\n"]
    models += [primitives[name] + "\n" for name in sorted(primitives)]
    stubs = []
    flops = 0
    for base, body in sorted(modules.items()):
        try:
            patched = patch(body)
        except ValueError as error:
            sys.exit(f"cell_models: {base}: {error}")
        flops += "reg state;" in patched
        for flavor in FLAVORS:
            name = f"{base}_ASAP7_75t_{flavor}"
            models.append(re.sub(r"^module\s+\w+", f"module {name}", patched, count=1) + "\n")
            stubs.append(stub(name, body))

    pathlib.Path(arguments.models).write_text("\n".join(models))
    pathlib.Path(arguments.stubs).write_text("\n".join(stubs))
    print(f"cell_models: {len(modules)} cells in {len(FLAVORS)} flavors, {flops} flip-flops made registers")


if __name__ == "__main__":
    main()
