# Maputo-CSCH

Maputo-CSCH is the receiver-driven pull-credit grant scheduler of one 800G NIC
port, built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit in request messages, and the block grants it at one 128-byte credit unit
per core cycle (850 Gb/s) over 4,096 senders. It holds the sender state in
eight 256x128 SRAM banks, picks senders through a 64x64 eligibility bitmap with
per-class group summaries and weighted round robin, paces grants through token
buckets into a 128x64 output queue, and limits the credit in flight from the
receive-buffer depth. The flat block `csch` has eleven SRAM macros.

![csch floorplan: macros, cells by unit, keep-out, pins and M5 to M7 wires](runs/release_7/floorplan.png)

The picture is the final layout of commit 2c73189 (release_7), drawn by
`flow/floorplan_picture.tcl`, which `make signoff` also runs on the final
database.

Release 1.3 is commit 2c73189. Its release run (run record `release_7`),
one `make signoff` from a clean checkout in 2 h 37 min, rebuilt both
revisions and gave every figure below. **The design is not signed off.**

- Both revisions fail the `hotspot` run of the bench on design review case
  V5: a class-1 row whose reads other rows' bank reservations empty is not
  granted within the interface's bound (sender 1077 over 1,049 class-1
  grants against 1,048 in a directed part, and the class-1 row 19 of random
  shape 15). Coverage, mutants and the hotspot run's gate simulation, which
  need that run to pass, are not measured. These are listed in
  `signoff/pending` for both revisions, so the command reports them as
  open.
- Every other check of the command passes on the base revision, timing,
  layout, DRC, LVS, equivalence and IR among them, and so do the project's
  scan shift, four-state and floorplan checks. Its hold margin at FF is
  only 0.03 ps, on a scan input path.
- The ECO revision fails hold at FF by 1.5 ps on that same path, which the
  ECO stage's rerouted nets beside it moved and its repair of the ECO's own
  paths does not reach (listed). It passes the other checks, the frozen
  base layout, the proved equivalence to the patched RTL and slew among
  them, with 160 cells added and 0 moved.
- On both revisions the plan's own clock-tree budgets (insertion at most
  400 ps and skew at most 60 ps over all registers), which the requirements
  do not set, are missed: 464.2 ps max insertion (397.7 ps mean) and 108.1 ps skew at SS, 89.1 ps at FF, on the base revision.

`signoff run --release` was not run, since neither revision passes.

Since release 1.2, a bank reservation ends, and a waiting claim is dropped,
at a read that leaves its row inactive. Before, a reservation left on such
a row closed its bank for good, which the bench's new part of four banks of
eight rows at two credits showed on the ECO revision (run record
`review_6`). The macros' 10% derate now covers their hold checks as well as
setup. A reservation taken in turn by all waiting rows (2ba7f88) fixed V5
but missed the fixed outline's starting utilisation and starved senders at
weights up to 255 (design review W1), and is not in the release.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup | 1,205 ps at SS, 36 ps uncertainty, 5% OCV | +5.6 ps, both modes | +4.6 ps |
| Hold | at SS and FF, 8 ps uncertainty | +2.5 ps SS, +4.5 ps TT, +0.03 ps FF, both modes | +4.1, +4.4, **-1.5 ps** (one endpoint) |
| Slew, capacitance | Liberty limits (320 ps) | 0 pins over, worst 290.3 ps at SS | 0 pins over, worst 290.0 ps at SS |
| Port-register skew | 5% of the period (60.25 ps) | 54.0 ps at SS in both modes | 54.3 ps |
| Sustained throughput | 1,000 grants per 1,000 cycles | 1,000 (`FIGURE grants_per_kcycle`) | 1,000 |
| Lone sender re-grant | at most 7 cycles | 6 cycles | 6 cycles |
| Every sender granted within 8 x N + 1,024 grants of its class | interface note | **fails on V5** (sender 1077 over 1,049 class-1 grants, and random shape 15); every other part passes | **the same** |
| Cells | about 45,000 | 56,555 synthesised, 61,418 placed and routed | 56,340 synthesised, 61,538 |
| `NUM_CLASSES` | 4 to 12, planned 8 | 4 (run synth_classes) | 4 |
| Outline | at most 39,893 um2 (locked) | 244.62 x 163.08 um | same |
| Starting utilisation | 52% of the outline less the keep-out | 52.5% (52.49%) | same |
| SLVT share | at most 25% of cells | 10.2% | 10.3% |
| Clock insertion and skew (plan budgets) | 400 ps and 60 ps at SS | **397.7 ps mean, 464.2 ps max, 108.1 ps skew** over all registers; **89.1 ps** at FF | **399.6, 466.5 and 109.1 ps**; **89.4 ps** at FF |
| Routing | M1 to M7, no marker | 0 markers, 474,952 um | 0 markers, 477,299 um |
| Static IR drop | at most 3% per rail | 2.80% VDD, 2.38% VSS (fed at the M9 pins); 0.84% at the bank port arbiters (signoff_6) | 2.80% VDD, 2.38% VSS |
| Power | | 80.31 mW at TT on the sustained workload | 80.35 mW |
| DRC, LVS, equivalence, crossings, RTL match, clocks, routing, grid | pass | pass (DRC on the windows that the command samples) | pass, and the frozen base layout |
| Gate simulation | every run on both netlists | **fails on the hotspot run (V5)**, the other 11 runs pass | **the same** |
| Scan shift, four-state, floorplan | pass | pass | pass, chains balanced without the 16 new flops |
| ECO cells added and moved | at most 400 | | 160 added, 0 moved, 40 removed, 239 nets routed again in one router run, 130 nets with changed wires |
| RTL coverage | 90% of lines and branches | **not measured (V5)**; 98.6% and 98.2% in release_5 | **not measured** |
| Mutants | 85% of 30, 70% of 20 in control | **not measured (V5)**; 27 of 30 with the first version of the core-reset part (`eco_mutants_3`) | **not measured**; 26 of 30 there |

Every figure in the table is of release_7, the release run of commit
2c73189, unless the row names another run. Release 1.2 (commit 5a3535f,
run record `release_6`) had +10.1 ps setup and +10.8 ps hold at FF on both
revisions, and the same V5 failure.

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
revisions after it. It changed again in 6e954c1 and 5a3535f for the fifth
review's cases V1 and V2 and for V3 and V4, which an independent reading of
the first of these fixes found (run record `review_5`): a masked column holds
the row pointer, a second pass over it takes a one-read bank reservation with
the row read again, and a held column that meets another row's reservation
leaves a claim for the next one. The directed parts in the `hotspot` run
fail on 0663841 and pass on both revisions after it. Since 2c73189 a
reservation ends, and a claim is dropped, at a read that leaves its row
inactive (run record `review_6`).

## Open items

`signoff/pending` lists what is still open:

- The ECO revision's hold at FF: -1.5 ps on `scan_in[3]` to a bank 3 scan
  input in both modes, a path with +0.03 ps on the base layout (release_7).
  A hold margin on the base layout's input paths, or an ECO stage repair of
  every endpoint, needs one more base and ECO run.
- The plan's clock-tree budgets of 400 ps insertion and 60 ps skew over all
  registers at SS. In release_7 the tree gives 397.7 ps mean and 464.2 ps
  max insertion with 108.1 ps of skew at SS, and 89.1 ps at FF (release_5:
  382.0, 422.0, 78.7 and 51.5 ps); the ECO revision's tree is the same.
  Skew passes at the port registers, where the requirements set it. Release 1.0's tree gave 497.2 ps and 89.9
  ps (release_1); the best skew of the fourth attempt (`cts_3`) was 62.3 ps
  at SS (release_4), with 437.9 ps max insertion.
- The scheduler can still starve a row when its candidates sit in a bank
  that rows of another class keep reserved and every read of it is emptied
  by the reservation alone (design review case V5, run records `review_5`
  and `review_6`). The `hotspot` run shows it on both revisions, in a
  directed part (sender 1077 over 1,049 class-1 grants against a bound of
  1,048) and in random shape 15 (the class-1 row 19). While it fails, the
  bench check fails, and coverage, mutants and the hotspot run's gate
  simulation cannot measure. All are listed for both revisions. The
  scheduler testbench (`make sched-sweep`) fails 8 of 3,000 random shapes
  and the directed V5 shape on 2c73189, against 15 random shapes, 9 of
  1,500 full-bank shapes at one to four credits (hangs) and V5 on 5a3535f.
  The reservation turn of 2ba7f88 and cb40a80 passes them all, but costs
  2,500 to 4,100 cells, over the starting utilisation that the fixed
  outline allows, and either starves senders at high weights (W1) or gives
  the reserving class grants beyond its weight. The scheduler testbench is
  also the only cover of W1, and the project's bench has no part with
  weights above 1 against a hot bank.
- The ECO revision's mutant check caught 25 of 30 in release 1.1. Port
  traces of all five survivors (`eco_mutants_3`) found that survivor 24, a
  core reset that leaves row 49's pointer where it was, had never been
  exercised. The interface note now states the in-group order after a core
  reset, and a part of the `core_reset` run checks it over all 64 rows. With
  a first, one-row version of that part the check gave 26 of 30 on the ECO
  revision and 27 of 30 on the base. It cannot run while V5 fails (above). Survivor 12, the ECO's starvation count wrapping from 3 to
  0, changes only the order of grants, which the interface leaves free, and
  survivors 18, 19 and 20 change no output in any cycle of the twelve runs.
- The ECO stage's router stopped with DRT-1231 on pins of flops that the ECO
  does not touch in signoff_6, release_1 and release_5, and make ran the
  stage again with those nets' wires taken off. In release_6 and release_7, as in
  release_3, the stage routed in one run. In release_5 neither failing pin
  was among the pins whose preferred access points the stage's own pin
  access moved, so the cause is not found, and the retry stays.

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
A clean clone of 2c73189 passed it in 10 min beside the placement and clock
tree of release_7, one of 68e9bcb in 9 min 10 s beside release_6, and one of ff163ba in 8 min 48 s beside the first
minutes of release_5 (9d1c52d took 7 min 34 s alone, and 801638f 18 min 34 s beside
release_2's detailed router). The scan shift simulation (about 5 minutes)
runs in `make signoff`, not in CI. `make signoff` takes about three hours
for both revisions on this machine (release_7: 2 h 37 min; release_6: 2 h 46 min; release_5: 2 h 50 min, of which 1 h 41
min for the base revision and its sign-off; release_1 took 3.5 hours, most
of it in the detailed router).

The run names in the table are records under `runs/`, and `runs/index.rst`
lists them with their commits.

Note that the group-class table in the register block is written through a
decoded loop rather than a variable part-select. Yosys writes the part-select
as a select with a negative base, which Verilator places at bit 0, and the
mutant check simulates that netlist.
