# Maputo-CSCH

Maputo-CSCH is the receiver-driven pull-credit grant scheduler of one 800G NIC
port, built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit in request messages, and the block grants it at one 128-byte credit unit
per core cycle (850 Gb/s) over 4,096 senders. It holds the sender state in
eight 256x128 SRAM banks, picks senders through a 64x64 eligibility bitmap with
per-class group summaries and weighted round robin, paces grants through token
buckets into a 128x64 output queue, and limits the credit in flight from the
receive-buffer depth. The flat block `csch` has eleven SRAM macros.

![csch after the clock tree](runs/cts_1/layout.png)

The design is **not signed off**, and no whole sign-off run has been made
yet. The flow reaches GDS in scripts, but no detailed route has reached the
final stage (route_1). The table gives the state after global routing of the
current flow unless it names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1,205 ps at SS, 36 ps uncertainty, 5% OCV | WNS -59.5 ps, TNS -2,523 ps (global-route parasitics) | route_1, run B |
| Hold | at SS and FF, 8 ps uncertainty | +15.4 ps SS, +10.0 ps FF (global-route parasitics) | route_1, run B |
| Sustained throughput | 1,000 grants per 1,000 cycles | 1,000 (`FIGURE grants_per_kcycle`) | bench, workload |
| Lone sender re-grant | at most 7 cycles | 6 cycles | bench, lone |
| Cells | about 45,000 | 55,607 synthesised, 56,533 after global routing | rtl_freeze, route_1 |
| `NUM_CLASSES` | 4 to 12, planned 8 | 4 | synth_classes |
| Starting utilisation | 52% of the outline less the keep-out | 52.2% | rtl_freeze |
| SLVT share | at most 25% of cells | 14.6% | route_1, run B |
| Clock skew at port registers | within the sign-off window of 60 ps | 78.9 ps at SS (placement parasitics) | cts_1 |
| Global-route overflow | none | 0 | route_1 |
| Routing | M1 to M7, no marker | 2,905 markers after two router iterations, then lost at fill | route_1, run B |
| Static IR drop | at most 3% per rail | not measured (needs the routed database) | |
| DRC, LVS | clean | not run | |
| Equivalence, RTL match, gate simulation, crossings, structure | pass | pass on the globally routed netlist | route_1, run B |
| Placement, macros, power grid | pass | pass on the globally routed database | route_1, run B |
| RTL coverage | 90% of lines and branches | 98.9% lines, 98.5% branches | bench |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | mutants_1 |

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
| `doc/` | specification (`plan.rst`), interface note, design review |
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
`THREADS` (default 8) pins the thread count. `ROUTE_END_ITERATION` stops the
detailed router early, for a run that must end in time.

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

CI runs the RTL and testbench checks, coverage and mutants, the flow through
placement and its own checks, and they pass, so `signoff/pending` is empty.
The layout checks have not run on a routed database yet:

- No detailed route has reached the final stage. The router needs about 30
  to 50 minutes an iteration and left 2,905 markers after two (route_1).
- Setup misses by 59.5 ps after global routing. Most of it is clock skew
  between the branches below the clock gates (178 ps at SS), which hold
  repair then pays for with delay cells on setup paths (cts_1).
- The port registers' clocks spread by 78.9 ps at SS, against the sign-off
  window of 60 ps.
- Static IR drop, DRC and LVS have not been run.

`make test` took 21 minutes on 8 threads from a clean clone of commit
55e6d96, above the 20 that CI aims at, and its placement repeated the
figures of route_1 exactly. The scan shift simulation (about 5 minutes)
runs in `make signoff`, not in CI.

The run names in the table are records under `runs/`, and `runs/index.rst`
lists them with their commits.

Note that the group-class table in the register block is written through a
decoded loop rather than a variable part-select. Yosys writes the part-select
as a select with a negative base, which Verilator places at bit 0, and the
mutant check simulates that netlist.
