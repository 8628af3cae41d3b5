route_1: first routing
======================

Two databases went through global routing. Run A is the flow of commit
fca041a at 8 threads: the 52% outline, the gate-grouped scan chains and the
macro clock pins on tree nets. Run B is the flow of commit cd985de at 6
threads through the clock tree and global routing, with a clock buffer of its
own for each macro. Timing is at SS and FF with global-route parasitics.

Placement on the 52% outline
----------------------------

The outline shrank from 252.72 x 168.48 to 244.62 x 163.08 um. Placement
gave WNS +22.2 ps, TNS 0 and hold +33.1 ps with ideal clocks, 52,978 cells,
15.3% SLVT and 51.4% of the core. The congestion estimate had no overflow,
17.5% use over M2 to M7 and a worst bin of 87%.

Global routing
--------------

Both runs routed with no overflow after the router's extra iterations, at
18.6% use of M2 to M7. Repair on the routed wires met setup and hold with the
10 ps margins, but the stage summary, read after legalisation with the test
inputs held, shows what the hold buffers cost:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup misses before repair
     - Hold buffers
     - WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Utilisation
   * - A
     - 968
     - 225
     - -109.6 / -11,055
     - +11.1 / +10.0
     - 58,089
     - 52.8%
   * - B
     - 575
     - 173
     - -59.5 / -2,523
     - +15.4 / +10.0
     - 56,533
     - 52.4%

The worst path of run A enters a bank's command clock gate through a delay
cell that hold repair placed after setup repair had finished::

     72.4  604.6 v cmd_sender[9]_reg/QN (SDFHx1_ASAP7_75t_L)
    157.3  805.8 v hold11800/Y (HB4xp67_ASAP7_75t_R)
     ...
      0.6 1619.5 ^ g_bank[2].u_bank.u_command_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    -68.1 1509.9   library setup time
         -109.6   slack (VIOLATED)

The launch clock arrives at 532 ps and the gate's clock at 409 ps. The skew
between the branches below the clock gates is what both repairs fight.

Detailed routing
----------------

Run A was routed at 8 threads with the route script of commit a606a5d. The
first iteration took 50 minutes and left
21,724 markers, most of them end-of-line keep-out, spacing and shorts on M2
and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   1164      0    242      0    118
    Metal Spacing      125    466      0   1343      0    309
    Short                0   1847     66    587     16    200
    eolKeepOut           0   6636      0    833      0    478

The second iteration had reached 30% after 20 minutes, so at that rate the
route would not have ended in time for a sign-off run in this session. It
was stopped, and run B was routed instead, at 14 threads in a separate build
folder, with ``ROUTE_END_ITERATION=1``. That value is the index of the last
iteration, so the router ran two:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Elapsed (min)
   * - pin access
     - \-
     - 8
   * - 0
     - 21,035
     - 30.6
   * - 1
     - 2,905
     - 75.6

The stage then stopped at fill and wrote nothing::

    [ERROR DPL-0050] No fillers found for RVTN.

The fill list held only the LVT filler, and a gap takes fill of its
neighbours' implant. The list now holds the filler of every flavour (a trial
on run B's globally routed database placed 454,017 fillers), and the routed
database is written before fill (``6_2_1_droute.odb``), so a fault there no
longer costs the route. No detailed route has reached the final stage yet,
so the whole sign-off run has not been made.

Sign-off checks before detailed routing
---------------------------------------

The checks of the sign-off command that need no routed wires ran on run
B's globally routed database, with the configuration's database pointed at
it: ``--only size,structure,crossings,placement,macros,grid,equiv,rtl,gatesim``.
All nine passed (placement 4 of 4 items, macros 15 of 15, grid 7 of 7,
structure 7 of 7, crossings 7 of 7, equiv and rtl 6 of 6, gatesim 24 of 24),
with die 39,893 um2, core 38,150 um2 and 8,017 um2 of cells. Equivalence and
the RTL match compare only with ``scan_en`` and ``scan_mode`` at 0, and the
scan outputs are not compared. Run A's globally routed database had passed
equiv, rtl and gatesim as well, and its power check failed because
extraction found no routed net, as expected before detailed routing.

The project's scan shift simulation also passed on that database
(``tests/scan_shift/run.tcl`` with its netlist, hold buffers included): all
eight chains shift, with 257 or 258 bits checked on each core chain and
1,363 on the register-port chain.

What the routed database still needs:

- Global-route adjustments above 0.25 on M2 and M3. Most markers are
  end-of-line keep-out, spacing and shorts there, and the first iteration
  takes 30 to 50 minutes.
- Less skew between the branches below the clock gates (178 ps at SS in run
  B, against the sign-off window of 60 ps at the port registers), so that
  hold repair stops costing setup.
