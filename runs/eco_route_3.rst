eco_route_3: slew repair on the ECO's changed nets before routing
=================================================================

In release_5 the ECO revision failed the sign-off command's electrical check
on 8 pins at 342 to 361 ps of slew against 320 ps at SS: the B pins of the
new cells ``u_arbiter/_21_`` and ``u_arbiter/_32_`` of banks 4 to 7, all
loads of ``net8016``, a 48-pin base net driven by a BUFx3 that the ECO
joins. The ECO stage repaired only when the ECO's own paths failed setup or
hold, and they passed.

Change
------

``flow/eco.tcl`` now runs ``repair_design`` on the changed nets before the
incremental global route, on a placement estimate, with the 35% slew margin
of the base flow's repair before routing. Every cell of the base layout that
is not on a changed net and every net that the ECO did not change is
dont_touch while it runs. The cells on the changed nets are left free,
because a dont_touch load cannot be moved behind a buffer: the first try,
which held every base cell, stopped on RSZ-3006 (load pin ``_91860_/B`` is
dont_touch). A base cell that the repair resizes gets its old master back,
so that no frozen cell changes; the extracted slew check then shows what is
left. The new buffers count as added cells, and their nets are routed with
the ECO's other nets.

Run
---

The ECO stage and ``make eco-signoff`` in a clean clone of ff163ba with only
this change to ``flow/eco.tcl``, on a copy of release_5's base build folder
(same inputs, so make rebuilt none of the base stages), at the Makefile's
thread counts, from 21:09 to 22:15. Excerpts are in
``eco_route_3/eco_stage.txt`` and ``eco_route_3/signoff_summary_eco.txt``.

- Before the repair, 8 pins were over the limit on the placement estimate
  (the same 8 as on release_5's extracted wires). ``repair_design`` found one
  net, inserted 3 buffers in it and resized one cell, the base driver, which
  got its old master back. Afterwards no pin was over the limit on the
  estimate.
- The router stopped with DRT-1231 on the same two pins as in release_5
  (``g_bank[6].u_bank.res_payload[24]_reg/SE``, then
  ``g_bank[2].u_bank.res_valid_reg/D``), and make's retry routed the third
  run. The stops repeat exactly on the same inputs. The two flops stand 12
  and 18 um from the nearest ECO cell, and their nets keep their wires.
- ECO report: 163 cells added (160 and the 3 buffers), 0 moved, 0 resized,
  40 removed, 249 nets routed again, 128 nets with changed wires.
- ECO nets on extracted wires: setup +67.4 ps, hold +23.1 ps, so the repair
  on extracted wires did not run.

Sign-off of the ECO revision
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_route_3
     - release_5
   * - electrical
     - PASS, worst slew 272.7 ps at ``g_bank[0].u_bank.u_arbiter/_21_/B``
     - FAIL, 8 pins, up to 361 ps
   * - frozen base layout
     - PASS
     - PASS
   * - setup / hold SS / TT / FF
     - +5.6 / +12.5 / +8.4 / +3.9 ps
     - +5.5 / +7.3 / +6.0 / +3.7 ps
   * - cells, wire, router markers
     - 60,102, 450,818 um, 0
     - 60,099, 450,821 um, 0
   * - power at TT
     - 80.0 mW
     - 80.0 mW
   * - mutants
     - OPEN, 25 of 30 (listed)
     - OPEN, 25 of 30 (listed)

``signoff run signoff/csch_eco.toml`` ended in SIGNOFF FAIL on ``record``
alone, apart from the listed mutant row: the clone held release 1.0's
``runs/signoff.csv``, since release_5's figures were committed after it was
made, and four figures differed from release 1.0's (cell area 8,306.3
against 8,571.5 um2, wire 450,818 against 483,690 um, timed and excepted
endpoints). Against release_5's committed figures, cell area (8,305.3) and
wire (450,821) are within the check's tolerances, but the check was not run
against them. Every other check passed. The target check missed the plan's
clock budgets as before (382.5 / 422.5 ps insertion, 78.6 ps skew at SS).
The scan shift, four-state and floorplan checks on this layout are in
``eco_route_3/own_checks.txt``.

This is not a release run: the base revision is release_5's, and a clean
``make signoff`` of the commit with this change is still to make.
