# Maputo-CSCH

Maputo-CSCH is the receiver-driven pull-credit grant scheduler of one 800G NIC
port, built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit in request messages, and the block grants it at one 128-byte credit unit
per core cycle (850 Gb/s) over 4,096 senders. It holds the sender state in
eight 256x128 SRAM banks, picks senders through a 64x64 eligibility bitmap with
per-class group summaries and weighted round robin, paces grants through token
buckets into a 128x64 output queue, and limits the credit in flight from the
receive-buffer depth. The flat block `csch` has eleven SRAM macros.

![csch floorplan: macros, cells by unit, keep-out, pins and M5 to M7 wires](runs/release_6/floorplan.png)

The picture is the final layout of commit 5a3535f (release_6), drawn by
`flow/floorplan_picture.tcl`, which `make signoff` also runs on the final
database.

Release 1.2 is commit 5a3535f. Its release run (run record `release_6`),
one `make signoff` from a clean checkout in 2 h 46 min, rebuilt both
revisions and gave every figure below. **The design is not signed off.**

- Both revisions fail the sign-off command's bench check, because the
  `hotspot` run's random shape 15 starves one row of a two-class shape
  (design review case V5, below). Coverage, mutants and gate simulation,
  which need every run to pass, cannot measure while it fails. These four
  checks are listed in `signoff/pending` for both revisions (since 112e998,
  after the release commit, so the release run reports them as failed).
- Every other check of the command passes on the base revision, timing,
  layout, DRC, LVS, equivalence and IR among them, and so do the project's
  scan shift, four-state and floorplan checks. The ECO revision passes the same checks, the frozen base layout, the proved equivalence of the layout to the patched RTL and the slew check that failed in release 1.1 among them, with 165 cells added and 0 moved.
- On both revisions the plan's own clock-tree budgets (insertion at most
  400 ps and skew at most 60 ps over all registers), which the requirements
  do not set, are missed: 452.4 ps max insertion (384.7 ps mean) and 108.3
  ps skew at SS, 80.7 ps at FF, on the base revision.

`signoff run --release` was not run, since neither revision passes.

Since release 1.1, the scheduler's in-row pick holds a bank-masked column
until it is chosen, takes a one-read bank reservation on a second pass over
it and reads the row again, and hands the reservation on through a claim
when another row holds it. This fixes the review cases V1 to V4 (run record
`review_5`), which starved senders on 0663841. The bench holds every sender
to the interface's bound (now stated: 8 x N + 1,024 grants of its class)
with directed row cases and random row shapes over one and two classes, and
checks the in-group order after a core reset, which the interface now
states (`eco_mutants_3`). The ECO stage repairs slew on the nets that it
changes before routing them (`eco_route_3`).

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup | 1,205 ps at SS, 36 ps uncertainty, 5% OCV | +10.1 ps, both modes | +10.1 ps |
| Hold | at SS and FF, 8 ps uncertainty | +24.3 ps SS, +18.7 ps TT, +10.8 ps FF, both modes | +20.1, +18.1, +10.1 ps |
| Slew, capacitance | Liberty limits (320 ps) | 0 pins over, worst 266 ps at SS | 0 pins over, worst 266 ps at SS |
| Port-register skew | 5% of the period (60.25 ps) | 36.2 ps at SS in func, 38.3 ps in shift | 36.1 ps in func, 38.4 ps in shift |
| Sustained throughput | 1,000 grants per 1,000 cycles | 1,000 (`FIGURE grants_per_kcycle`) | 1,000 |
| Lone sender re-grant | at most 7 cycles | 6 cycles | 6 cycles |
| Every sender granted within 8 x N + 1,024 grants of its class | interface note | **fails on random shape 15 (V5)**; review cases V1 to V4 pass, longest gaps 12 to 256 cycles | **the same** |
| Cells | about 45,000 | 55,036 synthesised, 60,569 placed and routed | 56,360 synthesised, 60,694 |
| `NUM_CLASSES` | 4 to 12, planned 8 | 4 (run synth_classes) | 4 |
| Outline | at most 39,893 um2 (locked) | 244.62 x 163.08 um | same |
| Starting utilisation | 52% of the outline less the keep-out | 52.0% | same |
| SLVT share | at most 25% of cells | 12.2% | 12.3% |
| Clock insertion and skew (plan budgets) | 400 ps and 60 ps at SS | **384.7 ps mean, 452.4 ps max, 108.3 ps skew** over all registers; **80.7 ps** at FF | **384.9, 452.5 and 108.3 ps**; **80.7 ps** at FF |
| Routing | M1 to M7, no marker | 0 markers, 456,839 um | 0 markers, 459,715 um |
| Static IR drop | at most 3% per rail | 2.80% VDD, 2.37% VSS (fed at the M9 pins); 0.84% at the bank port arbiters (signoff_6) | 2.80% VDD, 2.37% VSS |
| Power | | 80.25 mW at TT on the sustained workload | 80.30 mW |
| DRC, LVS, equivalence, crossings, RTL match, clocks, routing, grid | pass | pass (DRC on the windows that the command samples) | pass, and the frozen base layout |
| Gate simulation | every run on both netlists | **fails on the hotspot run (V5)** | **the same** |
| Scan shift, four-state, floorplan | pass | pass | pass, chains balanced without the 16 new flops |
| ECO cells added and moved | at most 400 | | 165 added (5 of them slew buffers), 0 moved, 40 removed, 248 nets routed again in one router run, 130 nets with changed wires |
| RTL coverage | 90% of lines and branches | **not measured (V5)**; 98.6% and 98.2% in release_5 | **not measured** |
| Mutants | 85% of 30, 70% of 20 in control | **not measured (V5)**; 27 of 30 with the first version of the core-reset part (`eco_mutants_3`) | **not measured**; 26 of 30 there |

Every figure in the table is of release_6, the release run of commit
5a3535f, unless the row names another run. Release 1.1 (commit ff163ba,
run record `release_5`) passed every check of the base revision with +5.3
ps setup and +1.4 ps hold at FF, and failed the ECO revision's slew check.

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
revisions after it. It changed again in 6e954c1 and 5a3535f for the fifth
review's cases V1 and V2 and for V3 and V4, which an independent reading of
the first of these fixes found (run record `review_5`): a masked column holds
the row pointer, a second pass over it takes a one-read bank reservation with
the row read again, and a held column that meets another row's reservation
leaves a claim for the next one. The directed parts in the `hotspot` run
fail on 0663841 and pass on both revisions after it.

## Open items

`signoff/pending` lists what is still open:

- The plan's clock-tree budgets of 400 ps insertion and 60 ps skew over all
  registers at SS. In release_5 the tree gives 382.0 ps mean and 422.0 ps
  max insertion with 78.7 ps of skew at SS, and 51.5 ps at FF; the ECO
  revision's tree is the same. Skew passes at FF and at the port registers,
  where the requirements set it. Release 1.0's tree gave 497.2 ps and 89.9
  ps (release_1); the best skew of the fourth attempt (`cts_3`) was 62.3 ps
  at SS (release_4), with 437.9 ps max insertion.
- The scheduler can still starve a row when its candidates sit in a bank
  that rows of another class keep reserved and every read of it is dropped
  by the reservation alone (design review case V5, run record `review_5`).
  The `hotspot` run's random shape 15 shows it on both revisions: the four
  senders of the class-1 row 19 are never granted. The same shape starves on
  0663841 and 6e954c1, so it is not new, but the bench reached it only with
  the two-class shapes of 5a3535f. While it fails, the bench check fails on
  both revisions, and the coverage, mutant and gate-level checks, which need
  every run to pass, cannot measure. All four are listed for both
  revisions. A scheduler harness (1,500 random shapes, half over two
  classes) gives 4 failing shapes on 5a3535f against 226 on 6e954c1 and
  1,027 on 0663841, two of them of this kind. Three fixes were tried on it
  and failed more shapes. A fix needs the single reservation to be shared
  fairly between the rows that wait for it.
- The ECO revision's mutant check caught 25 of 30 in release 1.1. Port
  traces of all five survivors (`eco_mutants_3`) found that survivor 24, a
  core reset that leaves row 49's pointer where it was, had never been
  exercised. The interface note now states the in-group order after a core
  reset, and a part of the `core_reset` run checks it over all 64 rows. With
  a first, one-row version of that part the check gave 26 of 30 on the ECO
  revision and 27 of 30 on the base. It cannot run on 5a3535f while V5
  fails (above). Survivor 12, the ECO's starvation count wrapping from 3 to
  0, changes only the order of grants, which the interface leaves free, and
  survivors 18, 19 and 20 change no output in any cycle of the twelve runs.
- The ECO stage's router stopped with DRT-1231 on pins of flops that the ECO
  does not touch in signoff_6, release_1 and release_5, and make ran the
  stage again with those nets' wires taken off. In release_6, as in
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
A clean clone of 68e9bcb passed it in 9 min 10 s beside the clock tree and
global route of release_6, and one of ff163ba in 8 min 48 s beside the first
minutes of release_5 (9d1c52d took 7 min 34 s alone, and 801638f 18 min 34 s beside
release_2's detailed router). The scan shift simulation (about 5 minutes)
runs in `make signoff`, not in CI. `make signoff` takes about three hours
for both revisions on this machine (release_6: 2 h 46 min; release_5: 2 h 50 min, of which 1 h 41
min for the base revision and its sign-off; release_1 took 3.5 hours, most
of it in the detailed router).

The run names in the table are records under `runs/`, and `runs/index.rst`
lists them with their commits.

Note that the group-class table in the register block is written through a
decoded loop rather than a variable part-select. Yosys writes the part-select
as a select with a negative base, which Verilator places at bit 0, and the
mutant check simulates that netlist.
