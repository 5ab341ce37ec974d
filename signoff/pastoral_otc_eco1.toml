include = ["signoff/pastoral_otc.limits.toml", "signoff/coverage.toml", "signoff/pastoral_otc.common.toml"]
name = "pastoral_otc-eco1"
design = "build/eco1/src/design.json"
patience = 3

# Release 1.1 is an ECO on the final layout of the variant that signed off release 1.0
# (make signoff FLOW_VARIANT=...).
[vars]
variant = "base"
eco_variant = "base_eco1"

[files]
synth = "build/flow/results/asap7/pastoral_otc/$eco_variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pastoral_otc/$eco_variant/6_final.odb"
gds = "build/flow/results/asap7/pastoral_otc/$eco_variant/6_final.gds"

[frozen]
start = "build/flow/results/asap7/pastoral_otc/$variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
