# Maputo-CSCH

Maputo-CSCH is the receiver-driven pull-credit grant scheduler of one 800G NIC
port, built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit in request messages, and the block grants it at one 128-byte credit unit
per core cycle (850 Gb/s) over 4,096 senders. It holds the sender state in
eight 256x128 SRAM banks, picks senders through a 64x64 eligibility bitmap with
per-class group summaries and weighted round robin, paces grants through token
buckets into a 128x64 output queue, and limits the credit in flight from the
receive-buffer depth. The flat block `csch` has eleven SRAM macros.

![csch after placement](runs/place_1/layout.png)

The design is **not signed off**. It has been placed, not routed. The table
gives the state at the last placement run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1,205 ps, 36 ps setup and 8 ps hold uncertainty, 5% OCV | placed WNS +45.5 ps, TNS 0, hold +32.5 ps (ideal clock, placement parasitics, SS) | place_1 |
| Sustained throughput | 1,000 grants per 1,000 cycles | 1,000 (`FIGURE grants_per_kcycle`) | bench, workload |
| Lone sender re-grant | at most 7 cycles | 6 cycles | bench, lone |
| Cells | about 45,000 | 55,607 synthesised, 52,808 placed | place_1 |
| `NUM_CLASSES` | 4 to 12, planned 8 | 4 | synth_classes |
| Starting utilisation | 52% | outline sized at 52%, 48.1% of the core after placement | place_1 |
| SLVT share | at most 25% of cells | 15.4% | place_1 |
| Global-route overflow | none | 0 | place_1 |
| RTL coverage | 90% of lines and branches | 98.9% lines, 98.5% branches | bench |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | mutants_1 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Hold at SS and FF, routed timing, DRC, LVS | clean | not run yet | |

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
| `scripts/`, `tests/` | own checks: floorplan and scan targets, scan shift simulation |

## Building and testing

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
`jq`, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` and the
installed `signoff` command, which is the project's sign-off.

```
make test                 # what CI runs
make synth floorplan pdn place
make early                # signoff --early on the placed database
```

`make test` runs the sign-off command on the RTL and testbench (lock, design,
bench, coverage, mutants), the flow through placement with its own checks of
unconstrained endpoints, unmatched constraints, macro legality and supply
connections, `signoff run --early` on the placed database, and the floorplan
and scan check. Each stage keeps a hash of its inputs, so it is redone when an
input's content changes. `THREADS` (default 8) pins the thread count.

## Open items

A miss of a check that CI runs stands in `signoff/pending` with its reason,
and today there is none: the mutant check catches 26 of 30 over all modules
and 18 of 20 in control logic (`runs/mutants_1.rst`). Clock tree, routing,
GDS, the full sign-off run, IR drop and the ECO revision are not built yet,
so most sign-off checks have not run.

`make test` takes about 23 minutes on 8 threads, above the 20 that CI aims
at, most of it in synthesis, placement and the mutant runs. The scan shift
simulation (`tests/scan_shift/run.tcl`, about 5 minutes) is not part of it.

The run names in the table are records under `runs/`. place_1 ran on commit
97a2b37, and the bench figures come from the sign-off runs of the RTL and
bench that `runs/mutants_1.rst` describes.

Note that the group-class table in the register block is written through a
decoded loop rather than a variable part-select. Yosys writes the part-select
as a select with a negative base, which Verilator places at bit 0, and the
mutant check simulates that netlist.
