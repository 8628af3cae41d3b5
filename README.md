# Maputo-CSCH

Maputo-CSCH is the receiver-driven pull-credit grant scheduler of one 800G NIC
port, built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit in request messages, and the block grants it at one 128-byte credit unit
per core cycle (850 Gb/s) over 4,096 senders. It holds the sender state in
eight 256x128 SRAM banks, picks senders through a 64x64 eligibility bitmap with
per-class group summaries and weighted round robin, paces grants through token
buckets into a 128x64 output queue, and limits the credit in flight from the
receive-buffer depth. The flat block `csch` has eleven SRAM macros.

![csch floorplan: macros, cells by unit, keep-out, pins and M5 to M7 wires](runs/release_8/floorplan.png)

The picture is the final layout of release 1.4 (run record `release_8`),
drawn by `flow/floorplan_picture.tcl`, which `make signoff` also runs on the
final database.

Release 1.4 is the RTL and scripts of commit 0da7b7f, which later commits
leave as they are. Its release run (`release_8`), one `make signoff` over the
synthesis and placement of the same inputs, rebuilt both revisions from the
clock tree on and gave every figure below.

- The base revision gives SIGNOFF PASS, and the project's scan shift,
  four-state and floorplan checks pass.
- The ECO revision gives SIGNOFF PASS as well, the frozen base layout and
  the proved equivalence to the patched RTL among its checks, with 160 cells
  added and 0 moved in one router run. Its own checks pass.
- The project's target check misses the plan's clock-tree insertion budget
  on both revisions: 414.1 ps max against 400 ps at SS (382.1 ps mean). Skew
  over all registers is within the plan's 60 ps (59.0 ps at SS, 45.1 ps at
  FF). The requirements set no insertion figure.
- The block's testbench passes on the RTL and the netlists, but the
  testbench of the scheduler alone (`make sched-sweep`) fails on design
  review cases X1 to X3: with every sender in one or two banks, a class whose picks keep
  meeting another class's bank reservation can go almost without grants
  (X1), and a reservation can stand for thousands of cycles after one
  full-bank read (X2). A candidate fix passes every part of that testbench
  but exceeds the fixed outline's starting utilisation by 17 um2 (run record
  `review_8`).

**The design is therefore not signed off**: the target check and the
scheduler testbench are listed in `signoff/pending`. `signoff run --release`
was not run.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup | 1,205 ps at SS, 36 ps uncertainty, 5% OCV | +15.4 ps, both modes | +8.0 ps, both modes |
| Hold | at SS and FF, 8 ps uncertainty | +22.7 ps SS, +19.7 ps TT, +11.0 ps FF, both modes | +23.6, +20.2, +10.8 ps |
| Slew, capacitance | Liberty limits (320 ps) | 0 pins over, worst 275.5 ps at SS | 0 pins over, worst 275.5 ps at SS |
| Port-register skew | 5% of the period (60.25 ps) | 25.7 ps at SS | 31.3 ps |
| Sustained throughput | 1,000 grants per 1,000 cycles | 1,000 (`FIGURE grants_per_kcycle`) | 1,000 |
| Lone sender re-grant | at most 7 cycles | 6 cycles | 6 cycles |
| Every sender granted within 8 x N + 1,024 grants of its class | interface note | every bench run passes on the RTL and both netlists | the same |
| Every class granted within W + 1,024 grants of the block | interface note | **fails in the scheduler testbench** (X1), e.g. 17 of 3,000 random shapes | the same RTL |
| Cells | about 45,000 | 56,096 synthesised, 60,479 placed and routed | 57,618 synthesised, 60,599 |
| `NUM_CLASSES` | 4 to 12, planned 8 | 4 (run synth_classes) | 4 |
| Outline | at most 39,893 um2 (locked) | 244.62 x 163.08 um | same |
| Starting utilisation | 52% of the outline less the keep-out | 52.3% | same |
| SLVT share | at most 25% of cells | 12.8% | 12.8% |
| Clock insertion and skew (plan budgets) | 400 ps and 60 ps | **382.1 ps mean, 414.1 ps max**; skew 59.0 ps at SS, 45.1 ps at FF | **382.5 ps mean, 414.3 ps max**; 58.8 ps and 45.1 ps |
| Routing | M1 to M7, no marker | 0 markers, 457,210 um | 0 markers, 459,625 um |
| Static IR drop | at most 3% per rail | 2.81% VDD, 2.38% VSS (fed at the M9 pins) | 2.81% VDD, 2.38% VSS |
| Power | | 79.84 mW at TT on the sustained workload | 79.89 mW |
| DRC, LVS, equivalence, crossings, RTL match, clocks, routing, grid | pass | pass (DRC on the windows that the command samples) | pass, and the frozen base layout |
| Gate simulation | every run on both netlists | pass, 24 of 24 | pass, 24 of 24 |
| RTL coverage | 90% of lines and branches | 98.65% and 98.23% | 99.46% and 98.54% |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | 26 of 30, 19 of 20 |
| Scan shift, four-state, floorplan | pass | pass | pass, chains balanced without the 16 new flops |
| ECO cells added and moved | at most 400 | | 160 added, 0 moved, 40 removed, 243 nets routed again in one router run, 118 nets with changed wires |

Every figure in the table is of release_8 unless the row names another run.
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
| `scripts/`, `tests/` | own checks: floorplan and scan, targets, scan shift and four-state simulations, and a testbench of the scheduler alone |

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
changed since for design review cases T1 to V5. The plan's section RTL
freeze lists the commits, and the run records `review_3` to `review_8`
give the cases and the runs before and after.

## Open items

`signoff/pending` lists what is still open:

- Design review cases X1 to X3 of the scheduler (run record `review_8`). The
  scheduler testbench fails 17 of 3,000 random shapes, 33 of 3,000 at
  weights up to 255, 33 of 800 shapes of three classes in one bank, 9 of
  400 of those at weights up to 255, the X2 shapes at 10% random full banks
  (10 and 9 of 12 seeds) and the two one-cycle full shapes. Returning the
  class unit at a class's first reservation drop after each reload, and
  reading the reserved row again when its read chose another column, passes
  all of them, but synthesised to a starting utilisation of 52.54% against
  the 52.5% that the fixed outline allows, and was not laid out. The V5 and
  W1 shapes and the full-bank credit shapes pass on the release RTL. The
  block's bench has no part for X1 to X3 yet.
- The plan's clock insertion budget of 400 ps: 414.1 ps max at SS on the
  base revision (414.3 ps on the ECO revision, whose tree is the same). The tree scripts of release 1.4 (run record
  `cts_4`) move each buffer that drives leaf buffers onto its loads and
  upsize leaves over eight clock gates, which took skew within the plan's
  60 ps for the first time (release_7: 464.2 ps max, 108.1 ps and 89.1 ps
  of skew).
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
A clean clone of 4a326b3 passed it in 12 min with an empty HOME, beside the
global route of release_8. The scan shift simulation (about 5 minutes) runs
in `make signoff`, not in CI. `make signoff` takes about three hours for
both revisions on this machine (release_8: 2 h 42 min from the clock tree on, after 12 min to placement; release_7: 2 h 37 min from a clean checkout).

The run names in the table are records under `runs/`, and `runs/index.rst`
lists them with their commits.

Note that the group-class table in the register block is written through a
decoded loop rather than a variable part-select. Yosys writes the part-select
as a select with a negative base, which Verilator places at bit 0, and the
mutant check simulates that netlist.
