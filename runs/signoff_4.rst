signoff_4: closure run on the RTL with the scheduler fixes
==========================================================

signoff_3 failed setup by 2.8 ps and slew on 33 pins at SS, and its layout
lacked the second scheduler fix (165c423). This run is one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit f25dd6d with an empty
build folder, the release way: RTL of 165c423, every stage at 8 threads and
the detailed router at 12.

Changes before the run
----------------------

signoff_3's misses were both found only on the extracted wires:

- Setup came out 5 ps under the global-route estimate (+2.2 ps estimated,
  -2.8 ps extracted). The global-route repair now aims at 20 ps of setup
  margin instead of 10 ps.
- Every slew violation at SS was on one net, a filter-shift register bit
  with 152 loads driven by a BUFx24. Its pins load it with 80 to 110 fF
  against 18 fF of wire, and the wire's resistance put the far pins at 332
  ps (SS) and 369 ps (FF). At FF a scan-enable branch with 84 loads also
  passed 320 ps. No net in the design had between 94 and 151 loads, and
  only seven had more than 80. The global-route repair now splits nets
  above 80 loads and repairs slew with a 20% margin instead of 15%.
- The route stage prints the number of slew violations on the extracted
  wires. A test on signoff_3's routed database showed that repair_design
  there does not size from the SPEF: it inserted 4 buffers and left all 105
  violations (at SS, TT and FF) in place, so slew does not start the route
  stage's repair.

A first attempt split nets above 40 loads at placement as well. That split
180 nets, many on the one-cycle group loop (a chain of two BUFx2 fanout
buffers took 230 ps of the worst path), and placement came out at -123.8 ps
and -62.1 ns of TNS, against -24.4 ps and -0.08 ns without the split. It
was stopped in the clock tree stage, and the limit moved to 80 loads, at
global route only.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Cell area (um2)
   * - synthesis
     - 3 min
     - \-
     - \-
     - \-
     - 56,243
     - 7,639 after the scan swap
   * - floorplan, grid and placement
     - 9 min
     - -24.4
     - -81.5
     - +33.0
     - 53,632
     - 7,710
   * - clock tree
     - 9 min
     - -5.0
     - -11.6
     - +6.2 / +2.9
     - 56,036
     - 7,967
   * - global route
     - 78 min
     - +1.4
     - 0
     - +27.1 / +19.4
     - 61,616
     - 8,541
   * - detailed route, extracted
     - 1 h 56 min
     - -9.5
     - -24.3
     - -1.8 (flow view)
     - 61,616
     - 8,541

Starting utilisation is 52.3% of the outline less the keep-out. The global
route repair split 6 nets over 80 loads and buffered 24 slew violations
(65 buffers in 30 nets), brought setup to +20.1 ps on the estimate, and then
inserted 5,462 hold buffers, after which setup read +1.4 ps. The router went
17,478, 1,884, 1,024, 17, 4 and 0 markers in six iterations at 12 threads,
1 h 56 min, peak 26.2 GB, 480,913 um of wire.

On the extracted wires
----------------------

.. code-block:: text

   extracted before repair: setup -9.5 ps, hold -1.8 ps, 152 pins over the slew limit

The extracted database was read in a separate session (both corners,
functional constraints):

- Setup fails on 4 endpoints, TNS -24.3 ps, all in bank 3's result stage
  (``modify_half_reg`` to ``res_payload``). The launch clock arrives at 453.6
  ps and the capture clock at 376.8 ps, 77 ps early, as in signoff_3. The
  path runs through ``fanout9966``, a BUFx5 that the fanout split put on the
  half select: 80 loads, 149 ps of slew, and 175 ps in the AND2 after it.
- Hold fails on one endpoint at FF by 0.0 ps: ``scan_in[5]`` into the scan
  input of ``g_bank[4].u_bank.g4_state[15]_reg``, whose clock arrives 34 ps
  after the mean arrival that the input budget counts from.
- Slew is over 320 ps on 149 pins at SS and 15 at FF, up to 330 ps at FF.
  They are the loads of the fanout split's buffers: the split drives each
  part with the smallest buffer and does not check its slew. A test on this
  run's clock-tree database took 11 slew violations to 324 (up to 512 ps)
  with the split and to 0 with a second ``repair_design`` pass.

Diagnosis and fixes for the next run
------------------------------------

The global-route estimate is furthest from the extracted wires on the nets
with the most loads, whose resistance it underrates: the 152-load net of
signoff_3 (slew) and the 80-load half select here (setup). Splitting nets at
80 loads moved the problem from slew to setup. The committed flow now

- splits only nets above 100 loads (the filter-shift net, 152 loads, is the
  only one in signoff_3's netlist),
- repairs slew a second time after the split,
- keeps 10 ps of setup margin in the global-route hold repair.

These were not run. The route stage's repair on the extracted wires did run
in this layout: 8 slew buffers on 5 nets, 2 threshold-voltage swaps for setup
and 17 hold buffers, which left 272 signal nets for the router's second call.

The router's second call started at 03:53 and, like signoff_3's, set up
every tile again: 20% of its first iteration after 9 minutes, with no
marker by then. At 04:03 the kernel's out-of-memory handler killed it (26.1
GB resident), after a whole-block run of the router's checker (for
eco_route_1) and a CI run had been started beside it on the 47 GB machine.
The run therefore ended in the route stage: no final stage, no sign-off
run, and ``runs/signoff.csv`` is not renewed.

Estimate against extraction by fanout
-------------------------------------

To see where the estimate falls short, the worst slew at the loads
of every net with at least four loads was read twice: on the global-route database
with the global route repeated in a new session, and on the extracted
route. Ratio of extracted to estimated slew, by the net's load count:

.. list-table::
   :header-rows: 1

   * - Loads
     - Nets
     - Median
     - 95th percentile
     - Largest
   * - 4 to 7
     - 4,997
     - 0.95
     - 1.07
     - 1.40
   * - 8 to 15
     - 1,995
     - 0.96
     - 1.08
     - 1.51
   * - 16 to 31
     - 571
     - 0.97
     - 1.07
     - 1.23
   * - 32 to 63
     - 366
     - 1.00
     - 1.16
     - 1.54
   * - 64 and more
     - 80
     - 1.03
     - 1.30
     - 1.87

The estimate is right on the median and short by up to a third at the 95th
percentile of the nets with most loads, where a 73-load net read 106 ps and
came out at 199 ps. A slew margin of 20% covers most nets but not these, so
the next step is to hold the estimate to the extraction on such nets (per
layer resistance, or a larger margin for nets above 64 loads) rather than
to split them.
