# Maputo-CSCH

Maputo-CSCH is the receiver-driven pull-credit grant scheduler of one 800G NIC
port, built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit in request messages, and the block grants it at one 128-byte credit unit
per core cycle (850 Gb/s) over 4,096 senders. It holds the sender state in
eight 256x128 SRAM banks, picks senders through a 64x64 eligibility bitmap with
per-class group summaries and weighted round robin, paces grants through token
buckets into a 128x64 output queue, and limits the credit in flight from the
receive-buffer depth. The flat block `csch` has eleven SRAM macros.

![csch after routing and fill](runs/signoff_1/layout.png)

The design is **not signed off**. The first whole sign-off run, on the
routed design of commit e0c7f0e, passed 25 checks and failed three: setup
slack, port-register skew and slew (signoff_1). Those misses and one of the
project's own checks stand in `signoff/pending`. Since then the clock-tree
stage balances the clock gates (cts_2), which met setup and hold at global
route. That tree has not been routed in detail yet, so the table gives
signoff_1 unless it names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1,205 ps at SS, 36 ps uncertainty, 5% OCV | WNS -38.9 ps, TNS -117.8 ps, 13 endpoints | signoff_1 |
| | | WNS +12.1 ps, TNS 0 (global-route parasitics, balanced tree) | cts_2 |
| Hold | at SS and FF, 8 ps uncertainty | +7.6 ps SS, +1.8 ps FF | signoff_1 |
| Port-register skew | within 5% of the period of the mean arrival | 61.9 ps at SS against 60.25 ps, one of 148 registers | signoff_1 |
| | | 37.5 ps spread at SS (placement parasitics, balanced tree) | cts_2 |
| Slew | 320 ps (Liberty) | 3 pins over at SS, worst 345.5 ps | signoff_1 |
| Sustained throughput | 1,000 grants per 1,000 cycles | 1,000 (`FIGURE grants_per_kcycle`) | bench, workload |
| Lone sender re-grant | at most 7 cycles | 6 cycles | bench, lone |
| Cells | about 45,000 | 55,607 synthesised, 56,569 placed | rtl_freeze, signoff_1 |
| `NUM_CLASSES` | 4 to 12, planned 8 | 4 | synth_classes |
| Starting utilisation | 52% of the outline less the keep-out | 52.1% | signoff_1 |
| SLVT share | at most 25% of cells | 14.5% | signoff_1 |
| Clock insertion and skew (plan budgets) | 400 ps and 60 ps at SS | 568.5 ps and 180.0 ps | signoff_1 |
| Routing | M1 to M7, no marker | 0 markers after nine router iterations, 473,536 um | signoff_1 |
| Static IR drop | at most 3% per rail | 2.79% VDD, 2.36% VSS (fed at the M9 pins) | signoff_1 |
| Power | | 78.9 mW at TT on the sustained workload | signoff_1 |
| DRC, LVS | no error beyond a stock block's | pass (the DRC deck on 85 of 425 windows, as the command samples) | signoff_1 |
| Equivalence, RTL match, gate simulation, crossings, structure | pass | pass on the final netlist | signoff_1 |
| Scan shift, four-state, floorplan | pass | pass | signoff_1 |
| RTL coverage | 90% of lines and branches | 98.9% lines, 98.5% branches | bench |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | signoff_1 |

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
make signoff              # the whole sign-off run and the own checks, from the final stage
make early                # signoff --early on the placed database
```

`make test` runs the sign-off command on the RTL and testbench (lock, design,
bench, coverage, mutants), the flow through placement with its own checks of
unconstrained endpoints, unmatched constraints, macro legality and supply
connections, `signoff run --early` on the placed database, the floorplan and
scan check, and the four-state simulation with its negative run. Each stage
keeps a hash of its inputs, so it is redone when an input's content changes.
`THREADS` (default 8) pins the thread count, and `ROUTE_THREADS` (default
12) that of the detailed router, which runs alone and takes about two and a
half hours. `ROUTE_END_ITERATION` stops the router early, for a run that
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
with the locked macro powers.

## Open items

`signoff/pending` lists every miss of signoff_1, and the whole run gives
SIGNOFF OPEN with it:

- Setup misses by 38.9 ps on 13 endpoints, the enables of bank clock
  gates, whose clock pins the unbalanced tree clocks early.
- One port register clocks 61.9 ps before the mean of the port registers at
  SS, against 60.25 ps.
- Three pins exceed the 320 ps slew limit at SS, by up to 25.5 ps. No timing
  repair has run on the routed database yet.
- The target check finds clock insertion up to 568.5 ps and skew of 180 ps
  at SS, against the plan's budgets of 400 ps and 60 ps.

Gate balancing (cts_2) is the fix for the first two and part of the last.
It met setup and hold at global route but has not been routed, so it has no
sign-off run yet. Hold at FF passes by 1.8 ps, on an input path from
`rxbuf_depth`, so it has little margin. Static IR drop is 2.79% on VDD with
the supply fed at the M9 pins of the block, close to the 3% limit, and
falls at the bitmap register file. The supplies are ideal at those pins, so
the top's own grid and bumps add to it.

`make test` took 21 minutes on 8 threads from a clean clone of commit
6899c7d (1,250 s, just above the 20 that CI aims at), and its placement repeated the figures
of signoff_1 exactly. The scan shift simulation (about 5 minutes) runs in
`make signoff`, not in CI.

The run names in the table are records under `runs/`, and `runs/index.rst`
lists them with their commits.

Note that the group-class table in the register block is written through a
decoded loop rather than a variable part-select. Yosys writes the part-select
as a select with a negative base, which Verilator places at bit 0, and the
mutant check simulates that netlist.
