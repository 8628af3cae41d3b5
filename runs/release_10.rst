release_10: release run of commit e1c8088 (release 1.5)
=======================================================

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
e1c8088 into an empty build folder, every stage at 8 threads and the
detailed router at 14, from 08:25 to 10:58 (2 h 33 min). The commit differs
from that of release_9 only in the bench, which runs the class parts X1 to
X3 as the first parts of the ``remap`` test, in ``design.json`` and in the
context of ``eco/csch_tb.patch``. No stage of the layout reads those files.
Release_9's base sign-off, its ECO stage and its ECO sign-off, and a CI run
of d9712db, shared the machine until about 09:15.

Every stage gave the same figures as in release_9: 55,372 cells after
synthesis, WNS -62.4 ps after placement, +7.9 ps after the clock tree and
-3.4 ps on the global route estimate, extracted setup +30.3 ps and hold
+10.5 ps after the detailed route with no repair, 457,542 um of wire and
0 markers. The ECO stage again added 160 cells, moved none, removed 40 and
routed 243 nets again in one router run. The figure table of release_9
therefore holds for this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - synthesis
     - 08:27
   * - floorplan to placement
     - 08:33
   * - clock tree
     - 08:38
   * - global route
     - 09:19
   * - detailed route and final
     - 09:41
   * - base sign-off and own checks
     - about 10:06
   * - ECO stage
     - 10:29
   * - ECO sign-off and own checks
     - 10:58

Sign-off
--------

With 12 bench runs the design check passes, and the base revision gives
SIGNOFF PASS (``release_10/signoff_summary.txt``)::

    PASS  design       14 of 14 items passed, 72 s
    PASS  bench        16 of 16 items passed, 670 s
    PASS  gatesim      24 of 24 items passed, 1038 s
    PASS  mutants      3 of 3 items passed, 1220 s
    SIGNOFF PASS csch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision gives SIGNOFF PASS as well, with the frozen base layout
(``release_10/signoff_summary_eco.txt``)::

    PASS  frozen       7 of 7 items passed, 206 s
    PASS  gatesim      24 of 24 items passed, 1104 s
    SIGNOFF PASS csch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scan shift, four-state and floorplan checks pass on both revisions.

The project's target check misses the plan's insertion budget on both
revisions and the skew budget at SS on the ECO revision, as in release_9
(``release_10/clock_targets.txt`` and ``clock_targets_eco.txt``). The class
parts passed every bench run on the RTL and on both netlists, with the
bench's own traffic patterns. ``make classes-sweep`` was not run on this
commit, and neither was ``signoff run --release``.
