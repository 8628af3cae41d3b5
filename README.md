# Maputo-CSCH

Maputo-CSCH is the receiver-driven pull-credit grant scheduler of one 800G NIC
port, built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit in request messages, and the block grants it at one 128-byte credit unit
per core cycle (850 Gb/s) over 4,096 senders. It holds the sender state in
eight 256x128 SRAM banks, picks senders through a 64x64 eligibility bitmap with
per-class group summaries and weighted round robin, paces grants through token
buckets into a 128x64 output queue, and limits the credit in flight from the
receive-buffer depth. The flat block `csch` has eleven SRAM macros.

![csch after routing and fill](runs/signoff_3/layout.png)

The design is **not signed off**. The third whole sign-off run (signoff_3)
closed the hold miss of signoff_2: hold now holds at SS, TT and FF in both
modes on extracted wires. It fails two other checks by small margins:
setup at SS by 2.8 ps on one bank result path, and slew on 33 pins at SS
(worst 332 ps against 320 ps). That run's layout was routed by the
committed flow but filled without the route stage's own repair on the
extracted wires, which would have fixed both: the router's second call in
that stage routes every tile again, and it was stopped to land in time.
`signoff/pending` lists every miss with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1,205 ps at SS, 36 ps uncertainty, 5% OCV | WNS -2.8 ps on 1 of 18,429 endpoints | signoff_3 |
| Hold | at SS and FF, 8 ps uncertainty | pass at SS, TT and FF, both modes (+5.9 ps in the flow's FF view) | signoff_3 |
| Slew, capacitance | Liberty limits (320 ps) | 33 pins over at SS, worst 332 ps | signoff_3 |
| Sustained throughput | 1,000 grants per 1,000 cycles | 1,000 (`FIGURE grants_per_kcycle`) | bench, workload, 165c423 |
| Lone sender re-grant | at most 7 cycles | 6 cycles | bench, lone, 165c423 |
| Cells | about 45,000 | 56,254 synthesised, 61,969 placed and routed | signoff_3 |
| `NUM_CLASSES` | 4 to 12, planned 8 | 4 | synth_classes |
| Outline | at most 39,893 um2 (locked) | 244.62 x 163.08 um | signoff_3 |
| Starting utilisation | 52% of the outline less the keep-out | 52.4% | signoff_3 |
| SLVT share | at most 25% of cells | 12.7% | signoff_3 |
| Clock insertion and skew (plan budgets) | 400 ps and 60 ps at SS | 504.5 ps and 88.1 ps; 75.6 ps over port registers | signoff_3 |
| Routing | M1 to M7, no marker | 0 markers after five router iterations, 477,512 um | signoff_3 |
| Static IR drop | at most 3% per rail | 2.79% VDD, 2.37% VSS (fed at the M9 pins); 0.79% at the bank port arbiters | signoff_3 |
| Power | | 78.9 mW at TT on the sustained workload | signoff_3 |
| DRC, LVS, equivalence, crossings, RTL match, gate simulation, clocks, routing, grid | pass | pass (DRC on the windows that the command samples) | signoff_3 |
| Scan shift, four-state, floorplan | pass | pass | signoff_3 |
| RTL coverage | 90% of lines and branches | pass | bench, 165c423 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | bench, 165c423 |

The signoff_3 layout is of the RTL at commit 41abc1d and the flow at
30f93c2. The scheduler fix of commit 165c423 came after its route had
started, so the layout does not hold it yet; the function figures above
are of 165c423.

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
make eco-signoff          # the ECO revision's sign-off run and own checks
```

`make test` runs the sign-off command on the RTL and testbench (lock, design,
bench, coverage, mutants), the flow through placement with its own checks of
unconstrained endpoints, unmatched constraints, macro legality and supply
connections, `signoff run --early` on the placed database, the floorplan and
scan check, and the four-state simulation with its negative run. Each stage
keeps a hash of its inputs, so it is redone when an input's content changes.
`THREADS` (default 8) pins the thread count, and `ROUTE_THREADS` (default
12) that of the detailed router, which runs alone and takes about two
hours. `ROUTE_END_ITERATION` stops the router early, for a run that
must end in time. `make signoff SIGNOFF_ARGS=--record` renews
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
again (`build/csch_eco/6_eco.rpt`). `make eco-signoff` runs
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
of the freeze and pass on both versions.

## Open items

`signoff/pending` lists every miss of signoff_3:

- Setup at SS misses by 2.8 ps on one bank result path
  (`modify_from_buffer` to `res_payload`), whose capture clock arrives 107
  ps before its launch clock.
- Slew is over 320 ps on 33 pins at SS (worst 332 ps), 54 at TT and 105 at
  FF.
- The record check fails, because `runs/signoff.csv` still holds
  signoff_2's figures (cell area 7,907 um2 against 8,582 um2 now). It is
  renewed by a `make signoff SIGNOFF_ARGS=--record` run, which signoff_3
  was not.
- The target check finds clock insertion up to 504.5 ps and skew of 88.1 ps
  over all registers at SS, against the plan's budgets of 400 ps and 60 ps,
  75.6 ps over the port registers at SS and 61.8 ps at FF. The sign-off
  command's own port-register skew check passes.

The hold miss of signoff_2 is closed. The estimate of global routing came
out up to 16 ps better than the extracted wires on the hold endpoints, so
global route now repairs hold with 20 ps of margin, which cost 5,666 hold
buffers. The route stage extracts the routed design and, when anything
fails, repairs on the extracted wires in the router's session and routes
the changed nets again. In signoff_3 that repair took 14 new and 16
resized cells on 191 nets and cleared setup, slew and hold on its own view,
but the router's second call initialised the whole design again and
processed every tile, and was stopped at 30% of its first iteration after
12 minutes. A second route of that kind costs most of an hour or more, and
the ECO's own route will meet the same cost. The next run should let it
finish, or make the global-route margins large enough that it is not
needed.

`make test` runs the sign-off command's function checks on both revisions,
the ECO's bank port check and its negative, and the flow through placement.
A clean clone of commit 70253b4 passed it in 23 minutes at 3 threads,
beside a detailed route. The scan shift simulation (about 5 minutes) runs in
`make signoff`, not in CI.

The run names in the table are records under `runs/`, and `runs/index.rst`
lists them with their commits.

Note that the group-class table in the register block is written through a
decoded loop rather than a variable part-select. Yosys writes the part-select
as a select with a negative base, which Verilator places at bit 0, and the
mutant check simulates that netlist.
