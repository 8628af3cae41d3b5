release_4: release run of commit e3121df, not finished
=====================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
e3121df with an empty build folder, the detailed router at 14 threads and
every other stage at 8. The commit adds to f755bcc (release_3) the three
fixes for release_3's failures: the slew repair with the test inputs free
and again on the routed estimate (b53e8f0), the gates cloned also by the
spread of their registers (b53e8f0), and the small arrays mapped to
registers before synthesis's memory passes (e3121df), with the ECO stage's
access-point comparison (959a025). It started at 15:39 at the lowest
priority beside another run of the clock-tree and global-route stages on
release_3's placement, which was stopped at 16:00, and a CI run of the same
commit (8 min 33 s, passed). The work landed before the run ended, so it
gives no release.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 15:41
     - 55,220 cells, the deficit counters under the RTL's names
   * - floorplan to placement
     - 15:44
     - WNS -155.9 ps, TNS -6,170 ps on placement parasitics (release_3:
       +7.0 ps), repaired by the clock-tree stage's timing repair; the paths
       were not read
   * - clock tree
     - 15:49
     - 86 gates split into 354 clones; WNS +3.6 ps, hold +21.3 / +5.3 ps
       (SS / FF), 55,283 cells
   * - global route
     - 16:34
     - WNS +7.0 ps, hold +8.1 / +1.7 ps, 4,497 hold buffers; the slew repair
       on the routed estimate inserted 19 buffers on 16 nets in its first
       pass and changed nothing in its second; 60,160 cells
   * - detailed route
     - 16:56
     - 14,293 markers after iteration 0, 16 after iteration 3, then 1 to the
       last iteration (64); extracted setup +16.7 ps, hold +1.4 ps, no pin
       over the slew limit, so no repair
   * - final and views
     - 17:00
     - WNS +16.7 ps, hold +12.7 / +1.4 ps, 447,550 um of wire

The marker that the router could not clear
------------------------------------------

One metal spacing fault on M2 at (184.667, 128.394) um, between net
``_02474_`` and the routing blockage of the keep-out, whose west edge is at
x = 184.68 um. The net is the scan link from ``grant_data[25]_reg`` to
``grant_data[24]_reg``, two flops placed with their east edges at 184.572
um, 0.108 um from the keep-out. The placement blockage of the keep-out has
the same edge as its routing blockage, so a cell may abut it, and a wire to
a pin at the cell's east edge then has no room on M2. The router spent
iterations 4 to 64 on it. release_3 placed no pin there. Commit 10f045a added two
placement blockages, 1.08 um wide, along the keep-out's west and south
edges. Its placement stopped on the placement check (DPL-0033): the rows'
endcaps and taps at the keep-out's west edge then stood inside the new
blockage. It was reverted; a fix has to cut the rows or move those cells
with it, and is not made.

Base revision sign-off
----------------------

``signoff run signoff/csch.toml`` ended in SIGNOFF FAIL with 27 checks
passed and one failed, routing, on the marker above
(``release_4/signoff_summary.txt``, ``release_4/route_marker.txt``). The
three checks that failed in release_3 passed: electrical (no pin over the
slew limit), clocks (worst register clock-pin slew 54.8 ps at TT against
60 ps) and rtl (every register proved, 472 s). The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_4
     - release_3
   * - Setup WNS, func SS
     - +16.7 ps
     - +15.4 ps
   * - Hold WNS SS / TT / FF
     - +12.7 / +7.0 / +1.4 ps
     - +15.6 / +15.1 / +10.2 ps
   * - Clock skew (sign-off figure) / port-register skew
     - 59.7 / 29.3 ps
     - 74.4 / 31.3 ps
   * - ``clk_core`` insertion at SS, mean / max (target check)
     - 408.3 / 437.9 ps
     - 381.3 / 437.4 ps
   * - ``clk_core`` skew at SS / FF over all registers (target check)
     - 62.3 / 50.1 ps
     - 81.2 / 53.9 ps
   * - Synthesised / placed cells
     - 55,220 / 60,160
     - 54,788 / 58,984
   * - Power at TT on the workload, static IR drop
     - 79.9 mW, 2.81%
     - 79.5 mW, 2.80%
   * - Mutants
     - 26 of 30, 18 of 20 in control
     - 26 of 30, 18 of 20

Hold at FF (+1.4 ps) has less room than in any earlier run; the global-route
stage ended at +1.7 ps on its estimate, after its slew pass moved cells, and
the paths were not read. The target check still misses the plan's clock
budgets (``release_4/clock_targets.txt``), now by 8.3 ps of mean insertion
and 2.3 ps of skew.

Not run when the work landed
----------------------------

The project's own checks on the base revision did run: the scan shift,
four-state and floorplan checks passed, and the four-state check's negative
run failed as it must. The ECO stage was routing when the work landed; its
access-point comparison had found no pin of a cell left in place whose
preferred point moved, and its router had given no DRT-1231 by then. Not
run: the rest of the ECO revision (wire comparison, sign-off, own checks)
and ``signoff run --release``.
