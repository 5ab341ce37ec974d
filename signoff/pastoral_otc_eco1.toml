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
synth = "build/flow/results/asap7/pastoral_otc/$eco_variant/1_2_eco.v"   # the ECO synthesis, numbered names prefixed (flow/eco1/rename.py)
odb = "build/flow/results/asap7/pastoral_otc/$eco_variant/6_final.odb"
gds = "build/flow/results/asap7/pastoral_otc/$eco_variant/6_final.gds"

[frozen]
start = "build/flow/results/asap7/pastoral_otc/$variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# ECO SIZE
# Set from the ECO's dry run on 1.0's final database before its first routing: the patch copies
# 61 gates and one register and sweeps 33 gates of the old cones, and fill is taken out only
# around the new cells. The goals stay as they were set then. From 1dae76a the stage corrects
# the changed registers at rectification nets (flow/eco1/rectify.py): 9 gates and the register,
# none swept, 29 nets whose pins change.
[[goal]]
figure = "cells_added"
max = 300                      # 62 cells of the patch and up to about 240 fill cells in the gaps beside them (dry run: 211)

[[goal]]
figure = "cells_removed"
max = 180                      # 33 gates that nothing reads any more and the fill under the new cells (dry run: 125)

[[goal]]
figure = "cells_moved"
max = 0                        # every start cell is locked while the new cells are legalized

[[goal]]
figure = "nets_rerouted"
max = 200                      # 184 nets whose pins changed, and room for nets whose pins lose access beside a new cell
# Sign-off also counts the nets that the sweep removed (33): SO15 read 221. From 148bfd6 the 30
# nets that only lost loads to the sweep keep their wiring, so the ECO routes about 160 nets
# and the figure should come to about 193. The goal stays as it was set before the first run.
