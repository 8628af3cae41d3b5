release_8: release run of commit 0da7b7f (release 1.4)
=======================================================

One ``make signoff SIGNOFF_ARGS=--record`` on a clone of commit 0da7b7f,
every stage at 8 threads and the detailed router at 14, from 00:19 to
03:02 (2 h 42 min). The build folder held the synthesis, floorplan, power grid and
placement of an earlier run of 97079ab started at 22:36, whose inputs are
the same files with the same content, so make took those four stages as
they were and redid every stage from the clock tree on. The commit holds
the V5 repair of the scheduler (run record review_7), the clock tree
changes of cts_4, the input-port hold margin at global route
(grt_hold_1) and the ECO stage's repair of every endpoint under its hold
margin (eco_route_4). Later commits change only documents, run records and
the text of ``signoff/pending``. A CI run of 4a326b3 (``.ci/run`` on a
clean clone, empty HOME) shared the machine during the global route and
passed in 12 min.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to placement (run of 97079ab)
     - 22:48
     - 56,096 cells after synthesis; starting utilisation 52.3%; WNS
       -34.4 ps on placement parasitics
   * - clock tree
     - 00:25
     - WNS +6.2 ps, hold +9.6 / +7.3 ps (SS / FF), 55,657 cells; 7 of 9
       leaf drivers moved, 29 leaves upsized
   * - global route
     - 01:14
     - WNS +17.6 ps, hold +28.4 / +18.2 ps on the routed estimate, 60,475
       cells
   * - detailed route
     - 01:50
     - extracted setup -16.5 ps and hold +5.1 ps before repair; one cell
       resized, one buffer and three hold buffers added, 31 nets routed
       again; 0 markers
   * - final and views
     - 01:51
     - extracted WNS +15.4 ps, hold +22.7 / +11.0 ps, 457,210 um of wire
   * - base sign-off and own checks
     - about 02:16
     - SIGNOFF PASS; scan shift, four-state and floorplan checks pass; the
       target check misses the plan's insertion budget
   * - ECO stage
     - about 02:40
     - one router run; 160 cells added, 0 moved, 40 removed, 243 nets
       routed again, 118 nets with changed wires; no endpoint under the
       10 ps hold margin, so the endpoint repair had nothing to do
   * - ECO sign-off and own checks
     - 03:02
     - SIGNOFF PASS; scan shift, four-state and floorplan checks pass; the
       target check misses the insertion budget as on the base

Base revision
-------------

``signoff run signoff/csch.toml`` gave SIGNOFF PASS with 28 checks passed
(``release_8/signoff_summary.txt``)::

    PASS  slack        36 of 36 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 901 s
    PASS  mutants      3 of 3 items passed, 1058 s
    SIGNOFF PASS csch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release_8
     - release_7
   * - Setup WNS, func SS
     - +15.4 ps (``g_bank[6].u_bank.queue_head[1]_reg`` to
       ``rel_amount[0]_reg``)
     - +5.6 ps
   * - Hold WNS SS / TT / FF
     - +22.7 / +19.7 / +11.0 ps, both modes
     - +2.5 / +4.5 / +0.03 ps (``scan_in[3]``)
   * - Clock skew (sign-off figure) / port-register skew at SS
     - 56.1 / 25.7 ps
     - 96.1 / 54.0 ps
   * - Worst register clock-pin slew at TT
     - 51.1 ps against 60 ps
     - 53.5 ps
   * - Worst slew, SS
     - 275.5 ps against 320 ps
     - 290.3 ps
   * - ``clk_core`` insertion at SS, mean / max (target check)
     - 382.1 / 414.1 ps
     - 397.7 / 464.2 ps
   * - ``clk_core`` skew at SS / FF over all registers (target check)
     - 59.0 / 45.1 ps
     - 108.1 / 89.1 ps
   * - Synthesised / placed cells, SLVT
     - 56,096 / 60,479, 12.8%
     - 56,555 / 61,418, 10.2%
   * - Starting utilisation
     - 52.3%
     - 52.49%
   * - Wire, router markers
     - 457,210 um, 0
     - 474,952 um, 0
   * - Power at TT on the workload, static IR drop
     - 79.84 mW, 2.81% VDD, 2.38% VSS
     - 80.31 mW, 2.80% VDD, 2.38% VSS
   * - Coverage, mutants
     - 98.65% / 98.23%, 27 of 30 and 18 of 20
     - not measured (V5)

The clock tree changes of cts_4 gave the largest move: skew over all
registers fell from 108.1 to 59.0 ps at SS and from 89.1 to 45.1 ps at FF,
within the plan's 60 ps, and the largest insertion from 464.2 to 414.1 ps,
still 14.1 ps over the plan's 400 ps (``release_8/clock_targets.txt``). The
input-port hold margin left no input path among the worst hold paths. The
extracted wires first missed setup by 16.5 ps, and the route stage's own
repair closed it.

ECO revision
------------

``flow/eco.tcl`` ran on the base revision's final database in one router
run (``release_8/eco_report.txt``)::

    cells_added      160
    cells_moved      0
    nets_rerouted    243
    added_and_moved  160 of 400
    hold_endpoints   0 under 10 ps repaired
    hold_before_ps   23.6 slow, 10.8 fast, test inputs free 13.4 slow, 10.8 fast

``signoff run signoff/csch_eco.toml`` gave SIGNOFF PASS with 29 checks
passed, the frozen base layout, the equivalence to the patched RTL and the
goal of at most 400 cells added and moved among them
(``release_8/signoff_summary_eco.txt``). Setup is +8.0 ps at SS on the same
bank 6 path as the base, and hold +23.6 / +20.2 / +10.8 ps at SS / TT / FF in
both modes, where release_7 missed hold at FF by 1.5 ps. The base layout
left no input path near the margin, so the new endpoint repair found nothing
to do here. It was seen to act on release_7's layout (record eco_route_4).
The ECO revision has 57,618 cells after synthesis and 60,599 placed,
459,625 um of wire with no marker, 79.89 mW and the base's IR drop. Coverage
is 99.46% of lines and 98.54% of branches, and mutants 26 of 30 and 19 of 20
in control. Its target check gives 382.5 / 414.3 ps of insertion and 58.8 /
45.1 ps of skew (``release_8/clock_targets_eco.txt``).

Not run
-------

``signoff run --release`` was not run, since the target check misses and
the scheduler testbench fails (design review X1 to X3, record review_8).
The scheduler testbench is outside ``make signoff``; its figures in
``signoff/pending`` come from a run of ``make sched-sweep`` on the release
RTL beside this run.
