release_3: release run of commit f755bcc, sign-off FAIL on both revisions
======================================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit f755bcc
with an empty build folder, the detailed router at 14 threads and every other
stage at 8, alone on the machine apart from short probes. It started at 12:01
and ended at about 14:05, both revisions included. The commit holds the U1 fix
(28b26da), the fourth clock tree (cts_3) and ee306d4, which takes the clock
rule off the gates' nets. The run gives no release: both sign-off runs end in
SIGNOFF FAIL, on the same three checks. ``runs/signoff.csv`` was renewed in
the run's checkout and is not committed, since release 1.0 stays the declared
release.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis to placement
     - 12:05
     - 52,303 cells, WNS +7.0 ps
   * - clock tree
     - 12:08
     - WNS +10.3 ps, hold +20.1 / +3.8 ps (SS / FF), 54,259 cells
   * - global route
     - 12:37
     - WNS +18.2 ps, hold +34.5 / +19.4 ps, overflow 0, 58,983 cells
   * - detailed route, repair, fill
     - 13:04
     - 14,599 markers after iteration 0, 0 after iteration 7; extracted
       setup -3.9 ps before repair, 7 nets routed again, 0 markers
   * - final, views, base sign-off
     - 13:24
     - SIGNOFF FAIL (rtl, clocks, electrical)
   * - ECO stage
     - 13:40
     - one run, no DRT-1231
   * - ECO sign-off and own checks
     - about 14:05
     - SIGNOFF FAIL (rtl, clocks, electrical; mutants open)

The detailed route took 27 minutes with its repair, against 72 minutes in
release_1 and more than two hours (not finished) in release_2. The only
change to the route between release_2 and this run is ee306d4, so the clock
rule on the gates' nets was the cause of release_2's slow route.

Sign-off
--------

``release_3/signoff_summary.txt`` holds the command's summary lines for both
revisions. Passed on both: lock, size, structure, design, equiv, placement,
parasitics, slack, corners, bench, grid, crossings, coverage, power,
exceptions, constrained, sdc, routing, macros, ir, gatesim, drc, goals; lvs on
the base revision, frozen on the ECO revision; mutants on the base revision
(26 of 30, 18 of 20 in control). The three failures:

1. **electrical, slew**: 30 pins over 320 ps at SS (worst 372.9 ps), all test
   enable (``SE``) pins of clock gates and of the registers beside them in
   banks 5 and 6. The gates' clones, which the clock-tree stage places by
   their registers down a bank's column, share the gate's scan-enable net, so
   that net runs about 100 um. The global-route stage repairs slew with the
   test inputs held by case analysis, and the repair passes over a net that
   case analysis holds constant, so it never buffered these nets. The
   stage's own final estimate already showed them at up to 388 ps.
2. **clocks, slew at TT**: 46 register clock pins over 60 ps, worst 108.0 ps
   (``release_3/clock_slew_tt.txt``). They sit under three gates that drive
   their registers directly and are not cloned, since they have fewer than 25
   registers: the result-stage gates of banks 6 and 7 and the G4 gate of
   bank 0. Bank 7's drives 15 registers over a box of 70 by 57 um. In
   release_1 the tree's buffers below each gate kept these pins short.
3. **rtl, registers**: 10 of 8,727 registers' next states "differ from the
   RTL": ``u_sched.deficit[1][0]`` to ``[8]`` and, listed as unmatched,
   ``u_sched.deficit_positive[1]``. Synthesis turns the unpacked array
   ``deficit`` into a memory and its memory pass merges the four words into
   two wide ones, so the netlist names class 1's counter
   ``u_sched.deficit[0][9]`` to ``[17]`` (the check lists those as "only in
   the final netlist"). The check matched classes 2 and 3, renamed the same
   way, but not class 1. The equiv check (final netlist against synthesis)
   and the gate-level bench pass. This was not shown to be the check's
   limitation rather than a fault of the netlist: no proof of class 1's
   counter against the RTL was made in this run. release_1's netlist, from
   the RTL before the U1 fix, passed this check.

The ECO revision's mutant check stays at 25 of 30 (survivor 12, listed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - Setup WNS, func SS
     - +15.4 ps
     - +14.5 ps
   * - Hold WNS SS / TT / FF
     - +15.6 / +15.1 / +10.2 ps
     - +19.0 / +13.9 / +10.7 ps
   * - ``clk_core`` insertion at SS, mean / max (target check)
     - 381.3 / 437.4 ps
     - \-
   * - ``clk_core`` skew SS / FF, all registers (target check)
     - 81.2 / 53.9 ps
     - \-
   * - Port-register skew (sign-off)
     - 31.3 ps
     - 31.1 ps
   * - Placed cells
     - 58,984 (54,788 synthesised)
     - 59,104 (56,899 synthesised)
   * - Wire length, vias
     - 449,272 um, 609,229
     - 451,844 um
   * - Power at TT on the workload
     - 79.5 mW
     - 79.5 mW
   * - Static IR drop
     - 2.80%
     - 2.80%
   * - ECO cells added / removed / moved, nets rerouted
     - \-
     - 160 / 40 / 0, 279 (sign-off figure; the stage's report counts 238)

The target check's insertion and skew are the first figures of the cts_3
tree on extracted wires. The mean insertion meets the plan's 400 ps, the
maximum does not, and the skew at SS (81.2 ps) is close to release_1's
89.9 ps, not to the 65 to 74 ps that placement parasitics gave.

ECO stage
---------

The stage ran once: the router gave no DRT-1231. Its wire comparison, the
first on the block (``release_3/eco_wires.txt``), finds 127 nets whose wires
changed, most on M2 to M4, with 136 nets only in the ECO database and 16 only
in the base. The base revision's final database was read again with
``scripts/access_points.tcl``: with fill removed, the router's pin access
in a new session gives the same preferred access point on all 211,647
instance pins as the database stores. The ECO stage, run again on this
database at 6 threads with a comparison of the stored points and its own
session's (the uncommitted change to ``flow/eco.tcl`` described in the
closing section), found 2 pins of
one cell left in place whose preferred points moved by 36 nm after the
ECO's cells went in, one on a net that keeps its wires, and the router
still routed without DRT-1231. So on this layout neither the stored access
points nor the ECO stage's own changed them in a way that stops the router.
The cause of the DRT-1231 stops of release_1 and signoff_6 is not found; the
stage keeps its retry.

Picture
-------

``release_3/floorplan.png`` is ``flow/floorplan_picture.tcl``'s drawing of
the base revision's final database, with the M5 to M7 signal wires.

What follows from it
--------------------

Commit b53e8f0 changes two stages: the global-route stage repairs slew with
the test inputs free, and repeats the repair on its routed estimate until a
pass changes nothing; the clock-tree stage also clones a gate whose
registers spread over more than 40 um (half the box's perimeter). On this
run's global-route database, one repair pass with the test inputs free
inserted 35 buffers on 28 nets and left no pin over the limit after the
incremental route. The clock-tree stage of b53e8f0, run on this run's
placement, split 85 gates into 323 clones (84 into 264 before), with WNS
+9.8 ps, hold +8.5 / +6.8 ps and 54,782 cells, and the worst register
clock-pin slew at SS on placement parasitics fell from 150.8 ps (this run's
tree, bank 7's result stage; 108.0 ps at TT on extracted wires) to 72.9
ps. That run was stopped in its global route to give the machine to the
release run of e3121df. Commit e3121df maps arrays of at most four words to
registers before synthesis's memory passes, so that the deficit counters
keep the RTL's names (55,220 synthesised cells against 54,788, the same
area). The rtl check was run alone on each synthesised netlist, read into an
unplaced database (``release_3/rtl_probe.txt``): on release_3's netlist it
fails in the same way as in this run, on the new one it passes, every
register proved, in 63 s. That the old netlist's class-1 counter was right
is not shown by this: the check could not pair it, and the gate-level bench,
which passed, is the only evidence for it.
