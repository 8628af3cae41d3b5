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
# The two starvation-count flops of each bank port arbiter are new sinks of existing clock leaves,
# and the five cells of each old arbiter are removed by the patch. The names are those of the ECO
# stage's report (cells removed, new flops).
except = [
  "g_bank[0].u_bank.u_arbiter.starvation_count[0]_reg",
  "g_bank[0].u_bank.u_arbiter.starvation_count[1]_reg",
  "g_bank[1].u_bank.u_arbiter.starvation_count[0]_reg",
  "g_bank[1].u_bank.u_arbiter.starvation_count[1]_reg",
  "g_bank[2].u_bank.u_arbiter.starvation_count[0]_reg",
  "g_bank[2].u_bank.u_arbiter.starvation_count[1]_reg",
  "g_bank[3].u_bank.u_arbiter.starvation_count[0]_reg",
  "g_bank[3].u_bank.u_arbiter.starvation_count[1]_reg",
  "g_bank[4].u_bank.u_arbiter.starvation_count[0]_reg",
  "g_bank[4].u_bank.u_arbiter.starvation_count[1]_reg",
  "g_bank[5].u_bank.u_arbiter.starvation_count[0]_reg",
  "g_bank[5].u_bank.u_arbiter.starvation_count[1]_reg",
  "g_bank[6].u_bank.u_arbiter.starvation_count[0]_reg",
  "g_bank[6].u_bank.u_arbiter.starvation_count[1]_reg",
  "g_bank[7].u_bank.u_arbiter.starvation_count[0]_reg",
  "g_bank[7].u_bank.u_arbiter.starvation_count[1]_reg",
  "g_bank[0].u_bank.u_arbiter._3_",
  "g_bank[0].u_bank.u_arbiter._4_",
  "g_bank[0].u_bank.u_arbiter._5_",
  "g_bank[0].u_bank.u_arbiter._6_",
  "g_bank[0].u_bank.u_arbiter._7_",
  "g_bank[1].u_bank.u_arbiter._3_",
  "g_bank[1].u_bank.u_arbiter._4_",
  "g_bank[1].u_bank.u_arbiter._5_",
  "g_bank[1].u_bank.u_arbiter._6_",
  "g_bank[1].u_bank.u_arbiter._7_",
  "g_bank[2].u_bank.u_arbiter._3_",
  "g_bank[2].u_bank.u_arbiter._4_",
  "g_bank[2].u_bank.u_arbiter._5_",
  "g_bank[2].u_bank.u_arbiter._6_",
  "g_bank[2].u_bank.u_arbiter._7_",
  "g_bank[3].u_bank.u_arbiter._3_",
  "g_bank[3].u_bank.u_arbiter._4_",
  "g_bank[3].u_bank.u_arbiter._5_",
  "g_bank[3].u_bank.u_arbiter._6_",
  "g_bank[3].u_bank.u_arbiter._7_",
  "g_bank[4].u_bank.u_arbiter._3_",
  "g_bank[4].u_bank.u_arbiter._4_",
  "g_bank[4].u_bank.u_arbiter._5_",
  "g_bank[4].u_bank.u_arbiter._6_",
  "g_bank[4].u_bank.u_arbiter._7_",
  "g_bank[5].u_bank.u_arbiter._3_",
  "g_bank[5].u_bank.u_arbiter._4_",
  "g_bank[5].u_bank.u_arbiter._5_",
  "g_bank[5].u_bank.u_arbiter._6_",
  "g_bank[5].u_bank.u_arbiter._7_",
  "g_bank[6].u_bank.u_arbiter._3_",
  "g_bank[6].u_bank.u_arbiter._4_",
  "g_bank[6].u_bank.u_arbiter._5_",
  "g_bank[6].u_bank.u_arbiter._6_",
  "g_bank[6].u_bank.u_arbiter._7_",
  "g_bank[7].u_bank.u_arbiter._3_",
  "g_bank[7].u_bank.u_arbiter._4_",
  "g_bank[7].u_bank.u_arbiter._5_",
  "g_bank[7].u_bank.u_arbiter._6_",
  "g_bank[7].u_bank.u_arbiter._7_",
]
reason = "the ECO adds two starvation-count flops to each bank port arbiter on an existing clock leaf and replaces the old arbiter's five cells"

# ECO SIZE
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 400
