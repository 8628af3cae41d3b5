# Maputo-CSCH

Maputo-CSCH is the receiver-driven pull-credit grant scheduler of one 800G NIC
port, built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit in request messages, and the block grants it at one 128-byte credit unit
per core cycle (850 Gb/s) over 4,096 senders. It holds the sender state in
eight 256x128 SRAM banks, picks senders through a 64x64 eligibility bitmap with
per-class group summaries and weighted round robin, paces grants through token
buckets into a 128x64 output queue, and limits the credit in flight from the
receive-buffer depth. The flat block `csch` has eleven SRAM macros.

![csch floorplan: macros, cells by unit, keep-out, pins and M5 to M7 wires](runs/release_5/floorplan.png)

The picture is the final layout of commit ff163ba (release_5), drawn by
`flow/floorplan_picture.tcl`, which `make signoff` also runs on the final
database.

Release 1.1 is commit ff163ba. Its release run (run record `release_5`),
one `make signoff` from a clean checkout in 2 h 50 min, rebuilt both
revisions and gave every figure below. **The design is not signed off.**

- The base revision passes the whole sign-off run: `signoff run
  signoff/csch.toml` gives SIGNOFF PASS, and the project's scan shift,
  four-state and floorplan checks pass.
- The ECO revision ends in SIGNOFF FAIL on one check, electrical: 8 input
  pins of new arbiter cells in banks 4 to 7 at up to 361 ps of slew against
  320 ps, all loads of one 48-pin base net that the ECO joins. The ECO stage
  repaired only when its own paths failed timing, and they did not. Its
  mutant check is OPEN, 25 of 30 mutants caught against 85%. Every other
  check of the command, equivalence and the frozen base layout among them,
  passes, and so do its scan shift, four-state and floorplan checks.
- On both revisions the plan's own clock-tree budgets (insertion at most
  400 ps and skew at most 60 ps over all registers at SS), which the
  requirements do not set, are missed: 422.0 ps max insertion (382.0 ps
  mean) and 78.7 ps skew on the base revision, after four attempts on the
  tree.

The clock budgets and the mutant check are listed in `signoff/pending` with
their figures and causes; the slew miss was listed at the release and is
fixed since (below). `signoff run --release` was not run, since the ECO
revision fails.

Since release 1.0, the scheduler's in-row pick has a fix for the review case
U1, in which two rows of one class starved half of their senders (run
record `review_4`); the clock tree is built anew, with the gates driving
their registers directly and cloned by size and spread (`cts_3`); the
global-route repair buffers the scan-enable nets; synthesis keeps the small
arrays under their RTL names; and the rows keep 1.08 um off the keep-out
(release_4 left one router marker where a flop abutted it).

After release 1.1, the ECO stage repairs slew on the nets that it changes
before it routes them, the fix for the electrical miss above. Run on
release_5's base build folder (run record `eco_route_3`), it inserted 3
buffers on that net, and the ECO revision's electrical and frozen-layout
checks passed (worst slew 272.7 ps), with 163 cells added and 0 moved. That
was not a clean release run; see Open items.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup | 1,205 ps at SS, 36 ps uncertainty, 5% OCV | +5.3 ps, both modes | +5.5 ps |
| Hold | at SS and FF, 8 ps uncertainty | +4.8 ps SS, +8.5 ps TT, +1.4 ps FF, both modes | +7.3, +6.0, +3.7 ps |
| Slew, capacitance | Liberty limits (320 ps) | 0 pins over, worst 266 ps at SS | **8 pins over, up to 361 ps at SS** |
| Port-register skew | 5% of the period (60.25 ps) | 24.4 ps at SS | 24.3 ps |
| Sustained throughput | 1,000 grants per 1,000 cycles | 1,000 (`FIGURE grants_per_kcycle`) | 1,000 |
| Lone sender re-grant | at most 7 cycles | 6 cycles | 6 cycles, also with the sender's bank flooded |
| Two-row incast (review case U1) | every sender granted in every 256 cycles | longest gap 128 cycles | 128 cycles |
| Cells | about 45,000 | 55,220 synthesised, 59,979 placed and routed | 56,515 synthesised, 60,099 |
| `NUM_CLASSES` | 4 to 12, planned 8 | 4 (run synth_classes) | 4 |
| Outline | at most 39,893 um2 (locked) | 244.62 x 163.08 um | same |
| Starting utilisation | 52% of the outline less the keep-out | 52.1% | same |
| SLVT share | at most 25% of cells | 11.5% | 11.5% |
| Clock insertion and skew (plan budgets) | 400 ps and 60 ps at SS | **382.0 ps mean, 422.0 ps max, 78.7 ps skew** over all registers; 51.5 ps skew at FF | **382.7, 422.6 and 78.5 ps** |
| Routing | M1 to M7, no marker | 0 markers, 448,074 um | 0 markers, 450,821 um |
| Static IR drop | at most 3% per rail | 2.81% VDD, 2.38% VSS (fed at the M9 pins); 0.84% at the bank port arbiters (signoff_6) | the same |
| Power | | 79.95 mW at TT on the sustained workload | 80.0 mW |
| DRC, LVS, equivalence, crossings, RTL match, gate simulation, clocks, routing, grid | pass | pass (DRC on the windows that the command samples) | pass, and the frozen base layout |
| Scan shift, four-state, floorplan | pass | pass | pass, chains balanced without the 16 new flops |
| ECO cells added and moved | at most 400 | | 160 added, 0 moved, 40 removed, 246 nets routed again, 128 nets with changed wires |
| RTL coverage | 90% of lines and branches | 98.6% and 98.2% | 99.4% and 98.5% |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | **25 of 30**, 19 of 20 |

Every figure in the table is of release_5, the release run of commit
ff163ba, unless the row names another run. Release 1.0 (commit 9d1c52d,
run record `release_1`) gave +12.1 ps setup, +10.0 ps hold at FF, 497.2 ps
insertion and 89.9 ps skew, and passed the ECO revision's slew check.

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
| `scripts/`, `tests/` | own checks: floorplan and scan, targets, scan shift and four-state simulations |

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
chain, routes the changed nets, repairs only the ECO's own paths, fills, and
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
is now one of the locked limits.

The scheduler's reservation and group-pointer rules have changed twice since
the freeze, for the three starving cases T1 to T3 in the third table of the
design review: in commit 41abc1d, and in 165c423 after the ECO revision's
bench found that the first version could hang (run record `review_3`). The
directed parts in the `hotspot`, `incast` and `pacing` runs fail on the RTL
of the freeze and pass on both versions. The row pointer rule changed in
28b26da for the fourth review's case U1 (run record `review_4`): the
two-row part of the `incast` run fails on 165c423 and passes on both
revisions after it.

## Open items

`signoff/pending` lists what is still open:

- The plan's clock-tree budgets of 400 ps insertion and 60 ps skew over all
  registers at SS. In release_5 the tree gives 382.0 ps mean and 422.0 ps
  max insertion with 78.7 ps of skew at SS, and 51.5 ps at FF; the ECO
  revision's tree is the same. Skew passes at FF and at the port registers,
  where the requirements set it. Release 1.0's tree gave 497.2 ps and 89.9
  ps (release_1); the best skew of the fourth attempt (`cts_3`) was 62.3 ps
  at SS (release_4), with 437.9 ps max insertion.
- The ECO revision's slew check failed in release 1.1 (release_5): 8 pins
  at 342 to 361 ps against 320 ps at SS, the B pins of the new cells `_21_`
  and `_32_` of the bank port arbiters of banks 4 to 7, all loads of one
  48-pin base net driven by a BUFx3. The ECO stage then repaired only when
  its own paths failed timing. Since the fix that followed the release, the
  check passes on a rerun of the ECO stage (`eco_route_3`), so the item is
  no longer in `signoff/pending`; a clean release run with the fix is still
  to make.
- The ECO revision fails the mutant check: 25 of 30 mutants caught against
  85% (`eco_mutants_1`, and again on the RTL with the U1 fix,
  `eco_mutants_2`, release_3). The survivor lets one bank's starvation
  count wrap from 3 to 0 while the queue head cannot start, where the rule
  holds it at 3. The ECO's bank port check catches it with a checker inside
  the bank. Two port-level attempts found no outcome that the ports show: a
  per-bank rate part catches a count that never rises, not this one, and
  loads that hold a backed-up head at 3 against grants for its own sender
  show only a one-cycle swap of a message and a grant, which the interface
  allows in both orders.
- The ECO stage's router stopped with DRT-1231 on pins of flops that the ECO
  does not touch in signoff_6, release_1 and release_5, and make ran the
  stage again with those nets' wires taken off (three runs in release_5).
  In release_3 the stage routed in one run. The access points that the base
  database stores are the ones that a new pin access finds (211,647 pins,
  none differs). In release_5 the two failing pins were on nets with no pin
  on an ECO cell, and neither was among the four pins whose preferred
  access points the stage's own pin access moved, so a moved access point
  is not the cause. The cause is not found, and the retry stays.

In release 1.0 the base revision's closure came from the route stage's
repair on the extracted wires, in the router's own session: the global-route
estimate put setup at +4.7 ps, the extracted wires at -27.4 ps on one bank 5
path, and 4 resized cells and 11 hold buffers on 137 nets took it to +12.1
ps. In release_5 the extracted wires met timing (+5.3 ps setup, +3.6 ps
hold) and no repair ran. The global-route repair keeps a 35% slew margin, which left no slew violation
on the extracted wires in release_1. In release_3 it left 30 on the
scan-enable nets, which it had not repaired at all while case analysis held
them; since b53e8f0 it repairs with the test inputs free.

`make test` runs the sign-off command's function checks on both revisions,
the ECO's bank port check and its negative, and the flow through placement.
A clean clone of ff163ba passed it in 8 min 48 s beside the first minutes of
release_5 (9d1c52d took 7 min 34 s alone, and 801638f 18 min 34 s beside
release_2's detailed router). The scan shift simulation (about 5 minutes)
runs in `make signoff`, not in CI. `make signoff` takes about three hours
for both revisions on this machine (release_5: 2 h 50 min, of which 1 h 41
min for the base revision and its sign-off; release_1 took 3.5 hours, most
of it in the detailed router).

The run names in the table are records under `runs/`, and `runs/index.rst`
lists them with their commits.

Note that the group-class table in the register block is written through a
decoded loop rather than a variable part-select. Yosys writes the part-select
as a select with a negative base, which Verilator places at bit 0, and the
mutant check simulates that netlist.
