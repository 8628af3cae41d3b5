release_1: release run of commit 9d1c52d
========================================

The release run is one ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit 9d1c52d with an empty build folder, the detailed router at
14 threads and every other stage at 8. It rebuilt both revisions: the base
revision from synthesis to the sign-off command and the project's own
checks, then the ECO stage on that database, the ECO revision's sign-off run
and its own checks. It took 3 h 26 min. A CI run of the same commit shared
the machine for its first 10 minutes.

Every figure of both revisions repeats the earlier runs exactly: the base
revision's those of signoff_6 (commit 63e6308), the ECO revision's those of
eco_1 (commit 56df45b). The final DEF, the ECO report and both layout
pictures are byte for byte the same, and ``runs/signoff.csv`` came out
unchanged. The GDS files differ only in their headers' dates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis, floorplan, grid, placement, clock tree
     - 21:17
     - 10 min
   * - global route
     - 22:02
     - 45 min
   * - detailed route, repair on the extracted wires, router's second call
     - 23:14
     - 72 min
   * - final stage and views
     - 23:18
     - 4 min
   * - sign-off command, base revision
     - 23:34
     - 16 min
   * - own checks, base revision
     - 23:40
     - 6 min
   * - ECO synthesis and ECO stage (three runs)
     - 00:11
     - 31 min
   * - ECO views, sign-off command and own checks
     - 00:34
     - 23 min

The global route took 11 minutes longer than in signoff_6, while CI and two
short OpenROAD queries ran beside it. The router's markers went as in
signoff_6 (the extracted setup before the stage's repair was -27.4 ps again,
and the repair resized 4 cells and added 11 hold buffers on 137 nets). The
ECO stage stopped twice with DRT-1231, on nets ``_01427_`` and ``net9030``
and then on ``net11835``, as in eco_1, and its third run routed clean
(971, 87, 54, 5, 5 and 0 markers).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS csch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      2 of 3 items passed, 978 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN csch_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - ECO revision
   * - sign-off command
     - SIGNOFF PASS
     - SIGNOFF OPEN: mutants 25 of 30 against 85%, listed in
       ``signoff/pending``
   * - targets
     - 2 misses: ``clk_core`` insertion up to 497.2 ps and skew 89.9 ps over
       8,338 registers at SS, against the plan's 400 ps and 60 ps
     - 2 misses: 496.9 ps and 89.7 ps over 8,354 registers
   * - scan shift
     - pass, eight chains
     - pass, eight chains with the 16 new flops
   * - four-state
     - pass, and the negative run fails with 13 misses
     - pass
   * - floorplan
     - pass, chains 1,191 to 1,192 flops
     - pass, 16 new flops on the chains that the ECO report names, and the
       chains 1,191 to 1,192 flops without them

Nothing failed outside ``signoff/pending``. ``make signoff`` returned an
error, as it must while a check misses. ``signoff run --release`` was not run,
since three items stay open: the clock-tree budgets of the plan on both
revisions and the ECO revision's mutant check.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
     - Same as the README's earlier figures
   * - setup, SS, both modes
     - +12.1 ps
     - +7.2 ps
     - yes
   * - hold SS / TT / FF
     - +32.7 / +22.7 / +10.0 ps
     - +31.5 / +23.2 / +9.8 ps
     - yes
   * - port-register skew, SS
     - 28.4 ps
     - 28.5 ps
     - yes
   * - static IR drop, VDD / VSS
     - 2.79% / 2.37%
     - 2.79% / 2.37%
     - yes
   * - power, TT, sustained workload
     - 78.8 mW
     - 78.9 mW
     - yes
   * - cells synthesised / placed
     - 56,243 / 61,747
     - 56,592 / 61,867
     - yes
   * - wire
     - 481,257 um
     - 483,690 um
     - yes
   * - router markers, DRC violations
     - 0, 0
     - 0, 0
     - yes
   * - ECO cells added and moved
     - \-
     - 160 added, 0 moved, 40 removed, 243 nets rerouted
     - yes
   * - sustained workload
     - 1,000 grants per 1,000 cycles
     - 1,000 grants per 1,000 cycles
     - yes
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 25 of 30 / 19 of 20
     - yes

What was not run: the arbiter path report (``scripts/report_arbiters.tcl``)
and the IR map by unit, which are not part of ``make signoff``. Their inputs
are the same databases as signoff_6's and eco_1's, whose records carry them.
