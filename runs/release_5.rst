release_5: release run of commit ff163ba (release 1.1)
=======================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
ff163ba with an empty build folder, the detailed router at 14 threads and
every other stage at 8, from 18:09 to 20:59 (2 h 50 min). A CI run of the
same commit (``.ci/run`` on another clean clone, empty HOME) shared the
machine for its first 9 minutes and passed in 8 min 48 s. The commit adds to
e3121df (release_4) only the floorplan change for release_4's one router
marker: the rows stop 1.08 um short of the keep-out's west edge, and the
rows whose top lies less than 1.08 um below its south edge are cut the same
way, so no cell, tap or endcap comes nearer to the keep-out's routing
blockage than 1.08 um.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - synthesis
     - 18:11
     - 55,220 cells
   * - floorplan to placement
     - 18:16
     - nearest cell 1.08 um from the keep-out's west and south edges; WNS
       -28.2 ps, TNS -65.1 ps on placement parasitics (release_4: -155.9 ps),
       52,811 cells
   * - clock tree
     - 18:21
     - 86 gates split into 362 clones; WNS +6.3 ps, hold +20.5 / +2.9 ps
       (SS / FF), 55,187 cells
   * - global route
     - 19:04
     - WNS -5.0 ps, TNS -23.8 ps on the routed estimate, hold +33.1 / +16.9
       ps, 4,401 hold buffers, 59,979 cells
   * - detailed route
     - 19:23
     - 14,543 markers after iteration 0, 10 after iteration 3, 0 after
       iteration 6; extracted setup +5.3 ps, hold +3.6 ps, no pin over the
       slew limit, so no repair
   * - final and views
     - 19:27
     - WNS +5.3 ps, hold +12.3 / +3.6 ps, 448,074 um of wire
   * - base sign-off and own checks
     - 19:50
     - SIGNOFF PASS; targets, scan shift, four-state, floorplan below
   * - ECO stage
     - 20:31
     - three router runs (DRT-1231 twice, below); 160 cells added, 0 moved,
       40 removed, 246 nets routed again, 128 nets with changed wires
   * - ECO sign-off and own checks
     - 20:59
     - SIGNOFF FAIL on electrical, OPEN on mutants

Base revision
-------------

``signoff run signoff/csch.toml`` gave SIGNOFF PASS, 28 checks passed and
six not applicable (``release_5/signoff_summary.txt``). The keep-out marker
of release_4 is gone: the router ended with no marker. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_5
     - release_4
   * - Setup WNS, func SS
     - +5.3 ps (``cmd_sender[7]_reg`` to ``u_sched.row_pointer[32][0]_reg``)
     - +16.7 ps
   * - Hold WNS SS / TT / FF
     - +4.8 / +8.5 / +1.4 ps (``scan_in[4]`` to a bank 4 SI pin)
     - +12.7 / +7.0 / +1.4 ps
   * - Worst slew, SS
     - 266 ps against 320 ps
     - no pin over
   * - Clock skew (sign-off figure) / port-register skew at SS
     - 70.3 / 24.4 ps
     - 59.7 / 29.3 ps
   * - Worst register clock-pin slew at TT
     - 54.7 ps against 60 ps
     - 54.8 ps
   * - ``clk_core`` insertion at SS, mean / max (target check)
     - 382.0 / 422.0 ps
     - 408.3 / 437.9 ps
   * - ``clk_core`` skew at SS / FF over all registers (target check)
     - 78.7 / 51.5 ps
     - 62.3 / 50.1 ps
   * - Synthesised / placed cells
     - 55,220 / 59,979
     - 55,220 / 60,160
   * - Wire, router markers
     - 448,074 um, 0
     - 447,550 um, 1
   * - Power at TT on the workload, static IR drop
     - 79.95 mW, 2.81% VDD, 2.38% VSS
     - 79.9 mW, 2.81%
   * - Lines, branches covered
     - 98.6%, 98.2%
     - 
   * - Mutants
     - 26 of 30, 18 of 20 in control
     - 26 of 30, 18 of 20

The project's own checks: the target check failed on the plan's clock
budgets alone (insertion and skew over all registers at SS, listed in
``signoff/pending``; ``release_5/clock_targets.txt``); the scan shift
through all eight chains, the four-state check and the floorplan check
passed, and the four-state check's negative run failed as it must.

Hold at FF keeps only 1.4 ps, now on a scan input port path; the flow's own
figure at FF after the route was +3.6 ps. Setup at SS keeps 5.3 ps on the
G1 row-pointer path. Both are met; neither path was worked on.

ECO revision
------------

``signoff run signoff/csch_eco.toml`` ended in SIGNOFF FAIL
(``release_5/signoff_summary_eco.txt``): 27 checks passed, equivalence and
the frozen base layout among them, mutants were OPEN on their listed row (25
of 30), and electrical failed:

- slew at SS, func and shift modes: 8 pins over the 320 ps limit, the B
  pins of the new cells ``u_arbiter/_21_`` and ``u_arbiter/_32_`` of banks
  4 to 7, at 342 to 361 ps. All eight are loads of ``net8016``, a base net
  of 48 pins over about 86 x 39 um driven by a BUFx3, which the ECO joins.
  The ECO stage repairs only when its own paths fail setup or hold, and they
  did not (+67.5 ps, +22.9 ps on the ECO nets), so no repair ran. In
  release_1 the same stage passed the slew check; the base netlist's buffer
  trees have changed since.

Its other figures: setup +5.5 ps, hold +7.3 / +6.0 / +3.7 ps (SS / TT /
FF), port-register skew 24.3 ps, 60,099 cells, 450,821 um of wire with no
marker, 80.0 mW, lines 99.4% and branches 98.5% covered, mutants 25 of 30
and 19 of 20 in control. The target check misses the same clock budgets
(382.7 / 422.6 ps insertion, 78.5 ps skew at SS). Scan shift, four-state and
floorplan checks passed.

The ECO stage's router stopped twice with DRT-1231
(``release_5/eco_access_points.txt``): first on
``g_bank[6].u_bank.res_payload[24]_reg/SE`` (net ``net9905``, a 57-pin
scan-enable net), then on ``g_bank[2].u_bank.res_valid_reg/D`` (net
``_10227_``). Neither net has a pin on a cell that the ECO adds or removes,
both kept their wires, and neither failing pin is among the four whose
preferred access points differ between the stored database and the stage's
own pin access. So a moved access point is not the cause of these stops;
the cause is still not found, and make's retry, which takes such a net's
wires off, let the third run through. The wire comparison
(``release_5/eco_report.txt``) lists 128 nets with changed wires, 136 nets
only in the ECO database and 16 only in the base.

Not run
-------

``signoff run --release``, since the ECO revision fails and has an open
item. The layout picture of the README (``release_5/floorplan.png``) is the
base revision's final database, drawn by ``flow/floorplan_picture.tcl`` in
this run.
