release_6: release run of commit 5a3535f (release 1.2)
=======================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
5a3535f with an empty build folder, the detailed router at 14 threads and
every other stage at 8, from 01:40 to 04:26 (2 h 46 min). The commit holds
the second fix of the in-row pick (run record review_5), the new bench parts
and the ECO stage's slew repair of 2335a7d. The signoff/pending of that
commit did not yet list the four checks that the hotspot run's shape 15
fails (review case V5); the rows followed in 112e998, so the run reports
those checks as failed, not open. A CI run of commit 68e9bcb (``.ci/run``
on another clean clone, empty HOME) shared the machine during the clock
tree and global route stages and passed in 9 min 10 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 01:42
     - 55,036 cells
   * - floorplan to placement
     - 01:46
     - WNS -127.4 ps on placement parasitics, on ``default_cap[1]_reg`` to
       the write buffer of bank 7 (an OA211 driving 30 fF, 191 ps); the
       scheduler's G1 registers at -47.2 ps (``u_sched.reserve_row``),
       -14.7 ps (``row_pointer``), -7.5 ps (group arbiter pointers) and
       -4.5 ps (``claim_column``); 53,117 cells
   * - clock tree
     - 01:52
     - WNS +10.4 ps, hold +21.8 / +3.1 ps (SS / FF), 55,587 cells
   * - global route
     - 02:43
     - WNS +7.7 ps, hold +7.8 / -2.5 ps on the routed estimate, 4,412 hold
       buffers, 60,566 cells
   * - detailed route
     - 03:15
     - 14,832 markers after iteration 0, 36 after iteration 3, 0 after
       iteration 7; extracted setup +10.1 ps, hold -2.9 ps, so the repair
       added 3 hold buffers and routed 7 nets again (0 markers)
   * - final and views
     - 03:15
     - WNS +10.1 ps, hold +25.4 / +10.8 ps, 456,839 um of wire
   * - base sign-off and own checks
     - 03:42
     - SIGNOFF FAIL on bench, coverage, mutants and gate simulation (V5,
       below); every physical check passes
   * - ECO stage
     - about 04:00
     - one router run, no DRT-1231 stop; 165 cells added (5 slew buffers), 0 moved, 40 removed, 248 nets routed again, 130 nets with changed wires
   * - ECO sign-off and own checks
     - 04:26
     - SIGNOFF FAIL on the same four checks (V5)

The route stage's own summary (``6_2_route.summary``) gave +141.0 ps setup
and -20.0 / -19.3 ps hold, which no other reading repeats: the final stage
and the sign-off command, both on the extracted wires of the same routed
database, give +10.1 ps and +10.8 ps. The summary was not looked into
further.

Base revision
-------------

``signoff run signoff/csch.toml`` gave SIGNOFF FAIL with 24 checks passed
(``release_6/signoff_summary.txt``). The four that failed all come from one
bench failure: the ``hotspot`` run's random shape 15 starves the four
senders of the class-1 row 19 (review case V5), so the bench check fails,
and coverage, mutants and gate simulation, which need every run to pass,
cannot measure::

    FAIL  bench        15 of 16 items passed, 222 s
            fail run/test=hotspot: BENCH FAIL [hotspot] cycle 127962: sender 1259 not granted for 2288 cycles
    ERROR coverage     1 of 2 items passed, 172 s
    ERROR mutants      1 of 2 items passed, 704 s
    FAIL  gatesim      22 of 24 items passed, 812 s
            fail synth/test=hotspot: fails from seed1, seed2, seed3, ones: BENCH FAIL [hotspot] cycle 127962: ...

Every layout and timing check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_6
     - release_5
   * - Setup WNS, func SS
     - +10.1 ps (``g_bank[5].u_bank.modify_from_memory_reg`` to
       ``res_eligible_reg``)
     - +5.3 ps (G1 row pointer)
   * - Hold WNS SS / TT / FF
     - +24.3 / +18.7 / +10.8 ps (FF: ``req_data[3]`` to
       ``u_intake.fifo_wdata[3]_reg``)
     - +4.8 / +8.5 / +1.4 ps
   * - Clock skew (sign-off figure) / port-register skew at SS
     - 97.6 / 38.3 ps
     - 70.3 / 24.4 ps
   * - Worst register clock-pin slew at TT
     - 55.9 ps against 60 ps
     - 54.7 ps
   * - ``clk_core`` insertion at SS, mean / max (target check)
     - 384.7 / 452.4 ps
     - 382.0 / 422.0 ps
   * - ``clk_core`` skew at SS / FF over all registers (target check)
     - 108.3 / 80.7 ps
     - 78.7 / 51.5 ps
   * - Synthesised / placed cells
     - 55,036 / 60,569
     - 55,220 / 59,979
   * - Wire, router markers
     - 456,839 um, 0
     - 448,074 um, 0
   * - Power at TT on the workload, static IR drop
     - 80.25 mW, 2.80% VDD
     - 79.95 mW, 2.81% VDD
   * - Lines, branches covered; mutants
     - not measured (V5)
     - 98.6%, 98.2%; 26 of 30, 18 of 20

The project's own checks: the scan shift through all eight chains, the
four-state check and the floorplan check passed, and the four-state check's
negative run failed as it must. The target check missed the plan's clock
budgets (``release_6/clock_targets.txt``), now at FF as well (80.7 ps
against 60 ps, where release_5 passed at 51.5 ps). The tree scripts did not
change since release_5; the placement did, and the skew over all registers
moves with it from run to run (62.3 ps in release_4, 78.7 ps in release_5,
108.3 ps here). Skew over the 134 port registers, which the requirements set,
is 32.8 ps by the target check.

ECO revision
------------

``signoff run signoff/csch_eco.toml`` ended in SIGNOFF FAIL with 25 checks
passed (``release_6/signoff_summary_eco.txt``), on the same four checks as
the base revision and for the same cause. Equivalence of the ECO layout to
the netlist of the patched RTL, the RTL match, the frozen base layout (ports,
pins, pin order, outline, clock tree and placement) and the goal of at most
400 cells added and moved all passed. The slew check that failed in release
1.1 passes: the ECO stage's repair put 5 buffers on the changed nets before
routing them, and the worst slew is 265.6 ps against 320 ps, on a base pin.

Its other figures: setup +10.1 ps, hold +20.1 / +18.1 / +10.1 ps (SS / TT /
FF), port-register skew 36.1 ps in func, 56,360 cells synthesised and
60,694 placed, 459,715 um of wire with no marker, 80.30 mW, 2.80% static IR
drop. The ECO stage routed in one run, with no DRT-1231 stop
(``release_6/eco_report.txt``). The target check misses the same clock
budgets (384.9 / 452.5 ps insertion, 108.3 ps skew at SS, 80.7 ps at FF;
``release_6/clock_targets_eco.txt``). Scan shift with the 16 new flops,
four-state and floorplan checks passed.

Not run
-------

``signoff run --release`` was not run, since neither revision passes. The
layout picture of the README (``release_6/floorplan.png``) is the base
revision's final database, drawn by ``flow/floorplan_picture.tcl`` in this
run.
