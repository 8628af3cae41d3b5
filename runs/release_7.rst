release_7: release run of commit 2c73189 (release 1.3)
=======================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
2c73189 with an empty build folder, the detailed router at 14 threads and
every other stage at 8, from 18:00 to 20:37 (2 h 37 min). The commit holds
the end of a reservation or claim at a read that leaves its row inactive
(run record review_6), the early cell-check derate of the macros and the
two new directed parts of the ``hotspot`` run. A CI run of the same commit
(``.ci/run`` on another clean clone, empty HOME) shared the machine during
placement and the clock tree and passed in 10 min.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 18:02
     - 56,555 cells, 18,818 um2 with the macros
   * - floorplan to placement
     - 18:07
     - starting utilisation 52.49%; WNS -20.8 ps on placement parasitics,
       53,940 cells
   * - clock tree
     - 18:13
     - WNS +3.9 ps, hold +6.3 / +3.7 ps (SS / FF), 56,579 cells
   * - global route
     - 18:57
     - WNS +14.4 ps, hold +21.9 / +18.8 ps on the routed estimate, 4,390
       hold buffers, 61,418 cells
   * - detailed route
     - 19:22
     - 0 markers; extracted setup +5.6 ps, hold +5.8 / +0.2 ps, no repair
       needed; the route stage's summary agrees with the final stage
   * - final and views
     - 19:25
     - 474,952 um of wire
   * - base sign-off and own checks
     - about 19:50
     - SIGNOFF OPEN (bench, coverage, mutants, gate simulation of the
       hotspot run, all V5); every physical check passes
   * - ECO stage
     - about 20:05
     - one router run, no DRT-1231 stop; 160 cells added, 0 moved, 40
       removed, 239 nets routed again, 130 nets with changed wires
   * - ECO sign-off and own checks
     - 20:37
     - SIGNOFF FAIL on hold at FF (-1.5 ps, one endpoint), and open on the
       same four checks as the base

Base revision
-------------

``signoff run signoff/csch.toml`` gave SIGNOFF OPEN with 24 checks passed
(``release_7/signoff_summary.txt``). The four open checks come from review
case V5, listed in ``signoff/pending``::

    OPEN  bench        15 of 16 items passed, 344 s
            fail run/test=hotspot: BENCH FAIL [hotspot] cycle 90882: class-1 row in a reserved bank: sender 1077 not granted while class 1 made 1049 grants (bound 1048)
    OPEN  gatesim      22 of 24 items passed, 950 s
    SIGNOFF OPEN csch (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

The new part of four banks of eight rows at two credits, and every sender at
one credit, passed on the RTL and on both netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_7
     - release_6
   * - Setup WNS, func SS
     - +5.6 ps (``g_bank[4].u_bank.queue_head[0]_reg`` to
       ``res_eligible_reg``)
     - +10.1 ps
   * - Hold WNS SS / TT / FF
     - +2.5 / +4.5 / +0.03 ps, all on ``scan_in[3]`` to
       ``g_bank[3].u_bank.buffer_data[140]_reg/SI``, both modes
     - +24.3 / +18.7 / +10.8 ps
   * - Clock skew (sign-off figure) / port-register skew at SS
     - 96.1 / 54.0 ps
     - 97.6 / 38.3 ps
   * - Worst register clock-pin slew at TT
     - 53.5 ps against 60 ps
     - 55.9 ps
   * - Worst slew, SS
     - 290.3 ps against 320 ps
     - 265.6 ps
   * - ``clk_core`` insertion at SS, mean / max (target check)
     - 397.7 / 464.2 ps
     - 384.7 / 452.4 ps
   * - ``clk_core`` skew at SS / FF over all registers (target check)
     - 108.1 / 89.1 ps
     - 108.3 / 80.7 ps
   * - Synthesised / placed cells, SLVT
     - 56,555 / 61,418, 10.2%
     - 55,036 / 60,569, 12.2%
   * - Starting utilisation
     - 52.49%
     - 52.0%
   * - Wire, router markers
     - 474,952 um, 0
     - 456,839 um, 0
   * - Power at TT on the workload, static IR drop
     - 80.31 mW, 2.80% VDD, 2.38% VSS
     - 80.25 mW, 2.80% VDD

The hold checks of the macros now carry the 10% early derate. The worst hold
paths are no longer at the macros but on a scan input, whose margin at FF is
0.03 ps. The project's own checks: scan shift through all eight chains, the
four-state check (and its negative run, which failed as it must) and the
floorplan check passed, the floorplan check now with the starting
utilisation read from the floorplan database. The target check missed the
plan's clock budgets (``release_7/clock_targets.txt``).

ECO revision
------------

``signoff run signoff/csch_eco.toml`` gave SIGNOFF FAIL with 24 checks
passed (``release_7/signoff_summary_eco.txt``). Equivalence of the ECO
layout to the patched RTL's netlist (8,519 registers), the RTL match, the
frozen base layout and the goal of at most 400 cells added and moved (160)
passed, and so did the slew check (290.0 ps worst). Hold at FF failed on one
endpoint in both modes::

    FAIL  slack        34 of 36 items passed, 284 s
            fail hold/func/FF: -0.001451 ns (at least 0), scan_in[3] to g_bank[3].u_bank.buffer_data[140]_reg/SI; 1 of 18995 endpoints miss, by 0.001451 ns in all

It is the base revision's worst hold path, with +0.03 ps there. The ECO
stage rerouted 239 nets, some beside it, and repairs only the paths of the
ECO's own cells, so the path lost 1.5 ps and was not repaired. The miss is
listed. The fix is a hold margin on the base layout's input paths, or a hold
repair of every endpoint in the ECO stage within the cell budget, and needs
one more base and ECO run.

Other figures: setup +4.6 ps, hold +4.1 / +4.4 / -1.5 ps (SS / TT / FF),
port-register skew 54.3 ps, 56,340 cells synthesised and 61,538 placed,
477,299 um of wire with no marker, 80.35 mW, 2.80% static IR drop. The
target check misses the same clock budgets (399.6 / 466.5 ps insertion,
109.1 ps skew at SS, 89.4 ps at FF; ``release_7/clock_targets_eco.txt``).
Scan shift with the 16 new flops, four-state and floorplan checks passed.

Not run
-------

``signoff run --release`` was not run, since neither revision passes. The
layout picture of the README (``release_7/floorplan.png``) is the base
revision's final database, drawn by ``flow/floorplan_picture.tcl`` in this
run.
