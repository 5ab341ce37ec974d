#!/usr/bin/env python3
import re
import sys

# FIGURES
# Each is read from the specification's own sentence or table row, so the benches check the
# figure that the specification states.
FIGURES = {
    "hit_latency": r"The hit latency is (\d+) cycles",
    "core_reset_cycles": r"\* - ``rst_n``\s*\n\s*- (\d+) ``clk`` cycles",
    "apb_reset_cycles": r"\* - ``presetn``\s*\n\s*- (\d+) ``pclk`` cycles",
    "ingress_open_cycles": r"ingress opens (\d+) cycles after release",
    "region_reset_cycles": r"\* - region reset\s*\n\s*- (\d+) ``clk`` cycles",
    "hits_per_kcycle": r"so hits run (one) a cycle",
}

# The throughput is stated in words, as hits a cycle.
HITS_A_CYCLE = {"one": 1000}

text = open(sys.argv[1]).read()
plusargs = []
for name, pattern in FIGURES.items():
    found = re.findall(pattern, text)
    if len(found) != 1:
        sys.exit(f"spec_figures: {name} found {len(found)} times in {sys.argv[1]}")
    value = HITS_A_CYCLE.get(found[0], found[0]) if name == "hits_per_kcycle" else found[0]
    plusargs.append(f"+{name}={value}")
print(" ".join(plusargs))
