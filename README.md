# Maputo-CSCH

Maputo-CSCH is the receiver-driven pull-credit grant scheduler of one 800G NIC
port, built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit in request messages, and the block grants it at one 128-byte credit unit
per core cycle (850 Gb/s) over 4,096 senders. It holds the sender state in
eight 256x128 SRAM banks, picks senders through a 64x64 eligibility bitmap with
per-class group summaries and weighted round robin, paces grants through token
buckets into a 128x64 output queue, and limits the credit in flight from the
receive-buffer depth. The flat block `csch` has eleven SRAM macros.

![csch floorplan: macros, cells by unit, keep-out, pins and M5 to M7 wires](runs/release_10/floorplan.png)

The picture is the final layout of release 1.5 (run record `release_10`),
drawn by `flow/floorplan_picture.tcl`, which `make signoff` also runs on the
final database.

Release 1.5 is the RTL and scripts of commit e1c8088. Its release run
(`release_10`), one `make signoff` from a clean checkout of that commit,
rebuilt both revisions and gave every figure below.

- The base revision gives SIGNOFF PASS, and the project's scan shift,
  four-state and floorplan checks pass.
- The ECO revision gives SIGNOFF PASS as well, the frozen base layout and the
  proved equivalence to the patched RTL among its checks, with 160 cells
  added and 0 moved in one router run. Its scan shift, four-state and
  floorplan checks pass.
- The project's target check misses the plan's clock-tree insertion budget:
  414.8 ps max against 400 ps at SS on the base revision (382.3 ps mean),
  with skew within the plan's 60 ps (59.6 ps at SS, 44.0 ps at FF). On the
  ECO revision the largest insertion is 422.6 ps and skew at SS 67.3 ps,
  over the 60 ps. The requirements set no insertion figure.
- Design review cases X1 and X2 are fixed (62acd3e, run record `review_9`),
  and the testbench of the scheduler alone (`make sched-sweep`) passes every
  part, at 4 and at 12 classes. The bench's class parts pass in their own
  traffic patterns, but under 180 other patterns (`make classes-sweep`) the
  X3 part fails in 12, where a one-read reservation stands for about 9,900
  cycles.

**The design is therefore not signed off**: the target check and the class
sweep are listed in `signoff/pending`. `signoff run --release` was not run.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup | 1,205 ps at SS, 36 ps uncertainty, 5% OCV | +30.3 ps, both modes | +22.3 ps, both modes |
| Hold | at SS and FF, 8 ps uncertainty | +32.3 ps SS, +19.6 ps TT, +10.5 ps FF, both modes | +32.3, +19.6, +10.5 ps |
| Slew, capacitance | Liberty limits (320 ps) | 0 pins over, worst 272.2 ps at SS | 0 pins over, worst 288.2 ps at SS |
| Port-register skew | 5% of the period (60.25 ps) | 32.0 ps at SS | 38.8 ps |
| Sustained throughput | 1,000 grants per 1,000 cycles | 1,000 (`FIGURE grants_per_kcycle`) | 1,000 |
| Lone sender re-grant | at most 7 cycles | 6 cycles | 6 cycles |
| Every sender granted within 8 x N + 1,024 grants of its class | interface note | every bench run passes on the RTL and both netlists; **the X3 part fails in 12 of 180 other traffic patterns** (`make classes-sweep`, run `review_9`) | the same RTL |
| Every class granted within W + 1,024 grants of the block | interface note | every bench run passes; the scheduler testbench passes every part at 4 and 12 classes (run `review_9`) | the same RTL |
| Bench runs | at most 12 (sign-off design check) | 12 (13 in release_9) | 12 |
| Cells | about 45,000 | 55,372 synthesised, 59,809 placed and routed | 58,513 synthesised, 59,929 |
| `NUM_CLASSES` | 4 to 12, planned 8 | 4 (run synth_classes) | 4 |
| Outline | at most 39,893 um2 (locked) | 244.62 x 163.08 um | same |
| Starting utilisation | 52% of the outline less the keep-out | 52.1% | same |
| SLVT share | at most 25% of cells | 12.7% | 12.8% |
| Clock insertion and skew (plan budgets) | 400 ps and 60 ps | **382.3 ps mean, 414.8 ps max**; skew 59.6 ps at SS, 44.0 ps at FF | **382.7 ps mean, 422.6 ps max; 67.3 ps at SS**, 47.9 ps at FF |
| Routing | M1 to M7, no marker | 0 markers, 457,542 um | 0 markers, 460,111 um |
| Static IR drop | at most 3% per rail | 2.80% VDD, 2.37% VSS (fed at the M9 pins) | 2.80% VDD, 2.37% VSS |
| Power | | 79.82 mW at TT on the sustained workload | 79.87 mW |
| DRC, LVS, equivalence, crossings, RTL match, clocks, routing, grid | pass | pass (DRC on the windows that the command samples) | pass, and the frozen base layout |
| Gate simulation | every run on both netlists | pass, 24 of 24 | pass, 24 of 24 |
| RTL coverage | 90% of lines and branches | 98.65% and 98.23% | 99.46% and 98.54% |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 26 of 30, 19 of 20 |
| Scan shift, four-state, floorplan | pass | pass | pass, chains balanced without the 16 new flops |
| ECO cells added and moved | at most 400 | | 160 added, 0 moved, 40 removed, 243 nets routed again in one router run, 131 nets with changed wires |

Every figure in the table is of release_10 unless the row names another run. The
layout of release_10 is the same as that of release_9, whose figures it repeats.
Figures that rest on the macros' timing are estimates, because the SRAM
Liberty is typical only and carries a 10% derate.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `csch` |
| `tb/` | self-checking testbench, transaction model, macro simulation models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, pin order, scan scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification (`plan.rst`), interface note, integration notes, design review |
| `runs/` | run table and run records |
| `scripts/`, `tests/` | own checks: floorplan and scan, targets, scan shift and four-state simulations, a testbench of the scheduler alone, and a sweep of the bench's class parts |

## Building and testing

The flow needs Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus
Verilog, `jq`, ImageMagick, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME` and the installed `signoff` command, which is the project's
sign-off.

```
make test                 # what CI runs
make synth floorplan pdn place cts grt route final views
make signoff              # both revisions: sign-off runs and own checks, from a clean checkout
make early                # signoff --early on the placed database
make eco-function eco-bank-check   # the ECO revision's bench and its bank port check
make eco-route eco-final eco-views # the ECO revision's layout on the base revision's final database
make eco-wires            # the ECO revision's routed wires against the base layout, by layer
make eco-signoff          # the ECO revision's sign-off run and own checks
make sched-sweep          # the scheduler alone on random and directed row shapes, outside CI
make classes-sweep        # the bench's class parts under 180 more background traffic patterns, outside CI
```

`make test` runs the sign-off command on the RTL and testbench (lock, design,
bench, coverage, mutants), the flow through placement with its own checks of
unconstrained endpoints, unmatched constraints, macro legality and supply
connections, `signoff run --early` on the placed database, the floorplan and
scan check, and the four-state simulation with its negative run. Each stage
keeps a hash of its inputs, so it is redone when an input's content changes.
`THREADS` (default 8) pins the thread count, and `ROUTE_THREADS` (default
14) that of the detailed router, which runs alone and took 19 minutes in
release_5 (72 minutes in release_1). `ROUTE_END_ITERATION` stops the router
early, for a run that must end in time. `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`, which the command writes and its `record` check reads.

`make signoff` runs `signoff run signoff/csch.toml` on the final layout (every
check, both modes, both corners), then the project's own checks of what the
command does not measure:

| Check | What it holds | Command |
|---|---|---|
| targets | placed cell count against about 45,000 and the 90,000 ceiling, SLVT share, starting utilisation, clock insertion and skew at both corners, routing layers | `make targets` |
| scan shift | a shift through every chain of the final netlist | `make scan-shift` |
| four-state | no unknown control output after each reset, in Icarus | `make four-state`, `make four-state-negative` |
| floorplan | outline, keep-out, pin sides, macro orientation, chains, routing layers | `scripts/check_floorplan.tcl` |

Static IR drop is the sign-off command's own check, at the workload's power
with the locked macro powers. `scripts/ir_map.py` draws its voltage table as
a map and lists the worst drop by unit, and `scripts/report_arbiters.tcl`
reports the paths through the bank port arbiters, which the ECO changes.

The ECO revision changes the bank port rule through the patches in `eco/`,
which `make eco-rtl` applies to a copy under `build/csch_eco`, so the base
revision's RTL and testbench stay as they are. Its bench runs in `make
test`. `make eco-route` runs `flow/eco.tcl` on the base revision's final
database: it replaces the eight bank port arbiters by the cells of the
patched netlist, places the new cells beside their banks, hangs the new
flops on existing clock leaves and stitches them into the nearest scan
chain, routes the changed nets, repairs the ECO's own paths and every
endpoint whose hold its route left under the repair margin, fills, and
reports the cells added, removed, resized and moved and the nets routed
again (`build/csch_eco/6_eco.rpt`). `make eco-wires` compares every net's
routed wires with the base revision's final database and lists, by layer,
the nets whose metal or vias changed (`build/csch_eco/6_eco_wires.rpt`).
`make eco-signoff` runs
`signoff/csch_eco.toml`, which holds the frozen base layout and a goal of at
most 400 cells added and moved, and the project's own checks on the ECO
layout. `make signoff` runs the base revision's sign-off first and then
these.

## RTL freeze

The RTL was frozen at commit 3eef8ef. A later RTL change needs a reason from
a report, a review finding or a failing test, and the ECO revision changes
the bank port arbiter through a patch of its own, leaving this RTL as it
is. The run record `rtl_freeze` gives the synthesised cell area, the macro
area and the outline that 52% starting utilisation gives, and that outline
is now one of the locked limits. The scheduler's bank-choice rules have
changed since for design review cases T1 to X2. The plan's section RTL
freeze lists the commits, and the run records `review_3` to `review_9`
give the cases and the runs before and after.

## Open items

`signoff/pending` lists what is still open:

- X3 at the ports (run record `review_9`): under 12 of 180 background
  traffic patterns of `make classes-sweep`, a one-read reservation of a
  class-1 row, started from a claim while that class's group pointer was
  already past the row, stands for about 9,900 cycles. Every read of class
  0's row 0 meets it and is read again, so sender 0 waits about 4,950
  class-0 grants against 1,424 and the block makes about 0.5 grants per
  cycle. The X2 rule leaves out one-read reservations. Over 40 bench seeds
  with the bench's own patterns, the X3 part failed once (seed 26). The rate
  of the harness's sparse seed 5 stays at 0.875 grants per cycle (X3).
- The plan's clock budgets: 414.8 ps max insertion at SS on the base
  revision against 400 ps, and on the ECO revision 422.6 ps with 67.3 ps of
  skew at SS against 60 ps (release_10). The ECO hangs its 16 new flops on
  existing clock leaves by distance, and bank 5's two new flops joined the
  leaf that already carried the latest registers, which they slowed by about
  7 ps. The tree scripts of release 1.4 (run record `cts_4`) move each
  buffer that drives leaf buffers onto its loads and upsize leaves over
  eight clock gates, which took the base revision's skew within 60 ps.
- The mutant check's survivors 18, 19 and 20 change no output in any cycle
  of the bench's runs, and the ECO revision's survivor 12 (its starvation
  count wrapping from 3 to 0) changes only the order of grants, which the
  interface leaves free (run records `eco_mutants_2` and `eco_mutants_3`).
  Control survivors 98 and 99 are a node of the eligible-count encoder and
  the claim's row-empty term.
- The ECO stage's router stopped with DRT-1231 on pins of flops that the ECO
  does not touch in signoff_6, release_1 and release_5, and make ran the
  stage again with those nets' wires taken off. The cause is not found, and
  the retry stays.

`make test` runs the sign-off command's function checks on both revisions,
the ECO's bank port check and its negative, and the flow through placement.
A clean clone of 9acc65d, whose code is that of release 1.5, passed `.ci/run`
with an empty HOME in 11 min. The scan shift simulation (about 5 minutes) runs
in `make signoff`, not in CI. `make signoff` takes two to three hours for
both revisions on this machine (release_9: 2 h 11 min from a clean
checkout, with another layout sharing the machine for its first 20
minutes; release_10 took 2 h 33 min beside the end of release_9).

The run names in the table are records under `runs/`, and `runs/index.rst`
lists them with their commits.

Note that the group-class table in the register block is written through a
decoded loop rather than a variable part-select. Yosys writes the part-select
as a select with a negative base, which Verilator places at bit 0, and the
mutant check simulates that netlist.
