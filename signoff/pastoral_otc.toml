include = ["signoff/pastoral_otc.limits.toml", "signoff/coverage.toml", "signoff/pastoral_otc.common.toml"]
design = "design.json"
patience = 3

# The flow variant whose layout is signed off (make signoff FLOW_VARIANT=...).
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/pastoral_otc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pastoral_otc/$variant/6_final.odb"
gds = "build/flow/results/asap7/pastoral_otc/$variant/6_final.gds"
