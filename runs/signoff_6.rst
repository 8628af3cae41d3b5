signoff_6: closure run of the base revision
============================================

This run is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 63e6308 with an empty build folder: the flow of signoff_5 with the
detailed router at 14 threads instead of 12. Every other stage ran at 8
threads. The machine was faster than the one of signoff_5, and the base
revision took 1 h 50 min from synthesis to the sign-off command's verdict.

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
     - 2 min
     - \-
     - \-
     - \-
     - 56,243
     - 7,639 after the scan swap
   * - floorplan, grid and placement
     - 5 min
     - -24.4
     - -81.5
     - +33.0
     - 53,632
     - 7,710
   * - clock tree
     - 4 min
     - -5.0
     - -11.6
     - +6.2 / +2.9
     - 56,036
     - 7,967
   * - global route
     - 34 min
     - +4.7
     - 0
     - +26.1 / +19.4
     - 61,736
     - 8,555
   * - detailed route, extracted, before the stage's repair
     - 38 min
     - -27.4
     - \-
     - +0.9
     - 61,736
     - 8,555
   * - route stage's repair and the router's second call
     - 26 min
     - \-
     - \-
     - \-
     - 61,747
     - 8,556
   * - final stage, extracted (flow view)
     - 2 min
     - +12.1
     - 0
     - +30.8 / +10.0
     - 61,747
     - 8,556
   * - sign-off command
     - 15 min
     - +12.1
     - 0
     - +32.7 / +10.0
     - 61,747
     - 8,556

Every stage up to the router's second iteration repeated signoff_5's
figures exactly, although the router ran at 14 threads instead of 12: its
first iterations went 17,456, 1,896 and 1,110 markers as before, and then 28,
11, 1 and 0, with 481,257 um of wire and a peak of 26.7 GB.

Route stage
-----------

.. code-block:: text

   extracted before repair: setup -27.4 ps, hold 0.9 ps, 0 pins over the slew limit
   [INFO RSZ-0094] Found 18 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   repair added 11 nets, 137 signal nets to route again

The worst setup endpoint after extraction was ``g_bank[5].u_bank.rel_amount[3]``
at -27.4 ps, 23 ps below the next (-4.7 ps on bit 1 of the same register).
Its path runs from the conflict queue's head pointer through an INVx1 that
drives five loads and 12.1 fF on the extracted wires, at 202 ps of slew
and 151 ps of delay. The repair sized that cell up and swapped three cells
to a faster threshold voltage, which took setup to +12.2 ps. The hold repair
ran with the test inputs free and put 11 buffers on 9 endpoints.

The router's second call routed the 137 nets in four iterations (432, 11, 7
and 0 markers), 20 min 45 s at 14 threads, peak 28.9 GB. It still sets up
every tile first, which is most of the time. The ECO's incremental route
compares with these 137 nets.

Estimate against extraction
---------------------------

The 40 worst setup endpoints and the 20 worst hold endpoints were read on the
extracted database before the stage's repair, and the same endpoints on the
global-route database with the global route repeated in a new session.
Excerpt (slack in ps; setup at SS, hold at FF, functional constraints):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Check
     - Estimated
     - Extracted
   * - ``g_bank[5].u_bank.rel_amount[3]``
     - setup
     - +13.5
     - -27.4
   * - ``g_bank[5].u_bank.rel_amount[1]``
     - setup
     - +33.5
     - -4.7
   * - ``g_bank[2].u_bank.u_command_gate.u_icg/ENA``
     - setup
     - +9.0
     - +0.6
   * - ``g_bank[0].u_bank.u_command_gate.u_icg/ENA``
     - setup
     - +0.6
     - +2.9
   * - ``u_sched.row_pointer[49][2]``
     - setup
     - +14.9
     - +19.9
   * - ``u_overcommit.depth[10]`` (from ``rxbuf_depth``)
     - hold
     - +21.2
     - +0.9
   * - ``u_overcommit.depth[4]``
     - hold
     - +27.2
     - +4.7
   * - ``u_sched.u_bitmap.u_macro/wmask_in[33]``
     - hold
     - +20.7
     - +6.6
   * - ``g_bank[3].u_bank.u_sram.u_macro/wd_in[2]``
     - hold
     - +19.9
     - +9.5
   * - ``g_bank[4].u_bank.g4_state[15]`` (scan input)
     - hold
     - +15.4
     - +10.3

The extracted wires took 10 to 20 ps of hold from the macro inputs and the
``rxbuf_depth`` inputs, and bank 5's result paths lost 20 to 40 ps of setup,
while the scheduler's paths gained a few. The gaps differ by path class
rather than by a common offset, which is why the flow repairs once more on
the extracted wires rather than adding margin before routing. Neither
estimate in this table is the global-route stage's own, since the global
route was repeated, so it shows the spread rather than the stage's exact
error.

Sign-off
--------

The sign-off command passed every check that it judged (26) and failed three
on the pending list alone: the rows for setup at SS, slew and the record
had nothing left under them. The rows were removed, and a second run of the
command on the same database gave the verdict below. ``runs/signoff.csv``
was renewed by the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_2 (last whole run)
     - signoff_6
   * - setup, func, SS
     - +10.2 ps
     - +12.1 ps (``g_bank[1]`` forward-merge to ``g4_state[54]``)
   * - hold, func, SS / TT / FF
     - +10.3 / +2.9 / -4.6 ps
     - +32.7 / +22.7 / +10.0 ps
   * - setup, shift, SS
     - \-
     - +6,013 ps
   * - slew, SS
     - 0 pins over
     - 0 pins over, worst 280 ps
   * - port-register skew, SS
     - 34.0 ps
     - 28.4 ps (limit 60.25 ps)
   * - clock slew at TT
     - 58.3 ps
     - 57.0 ps (limit 60 ps)
   * - static IR drop, VDD / VSS
     - 2.79% / 2.36%
     - 2.79% / 2.37%
   * - power at TT, sustained workload
     - 79.0 mW
     - 78.8 mW
   * - wire
     - 472,498 um
     - 481,257 um

Worst paths are in ``signoff_6/setup_worst.txt`` and
``signoff_6/hold_worst.txt``. The worst hold at FF is the bitmap's write data
(``u_sched.u_queue.entry_data[227]`` to ``wdata_in[35]``), a macro input.
All four hold classes of signoff_2 now pass: the ``rxbuf_depth`` inputs at
+32.7 ps at SS, the scan inputs and the shift links, and the bank-to-scheduler
paths.

ECO margins
-----------

``scripts/report_arbiters.tcl`` on the final database (``signoff_6/arbiters.txt``):

- Setup at SS through the 40 cells of the eight bank port arbiters: the worst
  five paths end at the bank macros' address pins with +496.5 to +502.4 ps.
- Hold at FF through the arbiters: +46.2 ps at ``g_bank[6]``'s write enable
  and better elsewhere.
- Static IR drop at the arbiters' cells: 0.84% on VDD and 0.58% on VSS,
  against 2.79% at the bitmap register file in the north band
  (``signoff_6/ir_vdd.png``, drawn by ``scripts/ir_map.py`` from the sign-off
  command's voltage table, on a scale from 0 to 3%).

Own checks
----------

``make signoff`` then ran the project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - targets
     - 2 misses: ``clk_core`` insertion at SS up to 497.2 ps (mean 451.0 ps)
       against the plan's 400 ps, and skew 89.9 ps over all 8,338 registers
       against 60 ps. Skew passes at FF (47.9 ps) and over the 134 port
       registers (51.6 ps at SS). Cells 61,747 (ceiling 90,000), SLVT 11.9%,
       starting utilisation 52.3%, no wire above M7.
   * - scan shift
     - pass, all eight chains (1,191 to 1,192 flops on ``clk_core``, 85 on
       ``clk_csr``)
   * - four-state
     - pass, and its negative run fails with 13 misses as it must
   * - floorplan
     - pass

The tree is the one of cts_2, so the two target misses stay in
``signoff/pending`` with these figures. ``make signoff`` went on to the ECO
stage, which stopped in its router (see eco_1).
