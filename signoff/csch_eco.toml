include = ["signoff/csch.limits.toml", "signoff/csch.common.toml"]
name = "csch_eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/csch_eco/1_synth.v"
odb = "build/csch_eco/6_final.odb"
gds = "build/csch_eco/6_final.gds"

# FROZEN BASE LAYOUT
# The clock tree, the macros and every placed cell stay. The new flops join existing clock leaves,
# and the old arbiter cells that the patched module no longer has are removed.
[frozen]
start = "build/csch/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO SIZE
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 400
