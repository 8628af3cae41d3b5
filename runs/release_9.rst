release_9: release run of commit 866d6eb
========================================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
866d6eb into an empty build folder, every stage at 8 threads and the
detailed router at 14, from 06:51 to 09:02 (2 h 11 min). The commit holds
the scheduler's class-unit and reserved-row rules for X1 and X2 (62acd3e,
run record review_9), the bench's X1 to X3 parts as a test of their own
(8f9e25a) and the shortened comments of the global-route and ECO scripts.
Another layout of the same RTL (a trial, in a folder of its own, detailed
router at 10 threads) shared the machine until 07:10 and gave the same
figures at every stage up to the extracted route.

Both revisions fail one sign-off item, the design check's count of bench
runs::

    FAIL  design       13 of 14 items passed, 71 s
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL csch (not signed off): 27 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL csch_eco (not signed off): 28 passed; failed: design; not applicable: antenna, rebuilt, levels, faults, record

The thirteenth run was the new ``classes`` test. Commit e1c8088 moves its
parts into the ``remap`` test and leaves the RTL, the scripts and the
layout's inputs as they are, and its release run is release_10. Every
other check passed on both revisions, the bench 17 of 17 and the gate
simulations 26 of 26 among them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 06:53
     - 55,372 cells, 18,690 um2 with the macros
   * - floorplan to placement
     - 06:57
     - starting utilisation 52.1%; WNS -62.4 ps on placement parasitics
   * - clock tree
     - 07:01
     - WNS +7.9 ps, hold +16.4 / +4.2 ps (SS / FF), 54,902 cells
   * - global route
     - 07:37
     - WNS -3.4 ps, TNS -4.5 ps on the routed estimate (the G1 path from
       ``cmd_sender[7]_reg`` to ``u_sched.reserve_once_reg``), hold +33.6
       / +19.4 ps, 59,809 cells
   * - detailed route
     - 07:55
     - extracted setup +30.3 ps and hold +10.5 ps before repair, so no
       repair; 0 markers
   * - final and views
     - 07:56
     - 457,542 um of wire
   * - base sign-off and own checks
     - about 08:20
     - SIGNOFF FAIL on the bench run count only; scan shift, four-state and
       floorplan checks pass; the target check misses the plan's
       insertion budget
   * - ECO stage
     - 08:36
     - one router run; 160 cells added, 0 moved, 40 removed, 243 nets
       routed again; no endpoint under the 10 ps hold margin
   * - ECO sign-off and own checks
     - 09:02
     - SIGNOFF FAIL on the bench run count only; frozen layout, scan
       shift, four-state and floorplan checks pass; the target check
       misses the insertion budget and the skew budget at SS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_9 base
     - release_9 ECO
     - release_8 base
   * - Setup WNS, func SS
     - +30.3 ps
     - +22.3 ps
     - +15.4 ps
   * - Hold WNS SS / TT / FF
     - +32.3 / +19.6 / +10.5 ps
     - +32.3 / +19.6 / +10.5 ps
     - +22.7 / +19.7 / +11.0 ps
   * - Clock skew (sign-off figure) / port-register skew at SS
     - 57.0 / 32.0 ps
     - 64.1 / 38.8 ps
     - 56.1 / 25.7 ps
   * - Worst slew, SS
     - 272.2 ps against 320 ps
     - 288.2 ps
     - 275.5 ps
   * - ``clk_core`` insertion at SS, mean / max (target check)
     - 382.3 / 414.8 ps
     - 382.7 / 422.6 ps
     - 382.1 / 414.1 ps
   * - ``clk_core`` skew at SS / FF over all registers (target check)
     - 59.6 / 44.0 ps
     - 67.3 / 47.9 ps
     - 59.0 / 45.1 ps
   * - Synthesised / placed cells, SLVT
     - 55,372 / 59,809, 12.7%
     - 58,513 / 59,929, 12.8%
     - 56,096 / 60,479, 12.8%
   * - Starting utilisation
     - 52.1%
     - 52.1% (base floorplan)
     - 52.3%
   * - Wire, router markers
     - 457,542 um, 0
     - 460,111 um, 0
     - 457,210 um, 0
   * - Power at TT on the workload, static IR drop
     - 79.82 mW, 2.80% VDD, 2.37% VSS
     - 79.87 mW, 2.80% VDD, 2.37% VSS
     - 79.84 mW, 2.81% VDD, 2.38% VSS
   * - Coverage, mutants
     - 98.65% / 98.23%, 27 of 30 and 18 of 20
     - 99.46% / 98.54%, 26 of 30 and 19 of 20
     - 98.65% / 98.23%, 27 of 30 and 18 of 20

The new netlist came out of placement 28 ps worse than release_8's and
met timing with more margin after the route, with no repair in the route
stage. The tree scripts are those of release_8. On the base revision the
largest insertion is 0.7 ps over release_8's 414.1 ps and skew stays within
the plan's 60 ps at both corners. On the ECO revision the largest insertion
rises to 422.6 ps and skew at SS to 67.3 ps, over the plan's 60 ps, where
release_8's ECO revision gave 414.3 and 58.8 ps. The ECO hangs its 16 new
flops on existing clock leaves. A copy of the target check that lists the
latest registers, run on the ECO's final database, shows bank 5's two new
starvation-count flops latest (422.6 ps), then the ungated registers of the
same leaf, such as ``g_bank[5].u_bank.read_valid_reg``, ``res_valid_reg``
and ``g4_valid_reg`` and ``g_bank[4].u_bank.read_valid_reg`` (421.0 to
421.3 ps), and the next registers at 411.9 ps. The earliest are group-class
table registers at 355.3 ps. The two new flops slow a leaf that already
carried the latest registers by about 7 ps. Choosing the leaf by its arrival
as well as its distance is the next change to the ECO script. Both misses
are in ``signoff/pending``.

Not run or not checked: ``signoff run --release``; a CI run beside this
run.
