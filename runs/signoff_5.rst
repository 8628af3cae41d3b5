signoff_5: closure run ended in its route stage
===============================================

This run was one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of commit 2f7eebc with an empty build folder: the RTL of 165c423, the
global-route repair with a 35% slew margin, and the route stage taking the
clock tree's rule off the clock nets before the router's second call
(eco_route_2). Every stage ran at 8 threads and the detailed router at 12.
The session ended while the router's second call was running, and the
build folder was lost with the machine. The figures below were read from
the stage logs while the run went on. No final stage, sign-off run or own
check ran, and ``runs/signoff.csv`` was not renewed.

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
     - 5 min
     - \-
     - \-
     - \-
     - 56,243
     - 7,639 after the scan swap
   * - floorplan, grid and placement
     - 10 min
     - -24.4
     - -81.5
     - +33.0
     - 53,632
     - 7,710
   * - clock tree
     - 10 min
     - -5.0
     - -11.6
     - +6.2 / +2.9
     - 56,036
     - 7,967
   * - global route
     - 82 min
     - +4.7
     - 0
     - +26.1 / +19.4
     - 61,736
     - 8,555
   * - detailed route, extracted
     - about 2 h 30 min
     - -27.4
     - \-
     - +0.9 (flow view)
     - 61,736
     - 8,555

Placement and the clock tree repeated signoff_4's figures exactly. In the
global-route stage the first ``repair_design`` found 86 slew violations at
its 35% margin and put 181 buffers on 83 nets (4 cells resized), and the
second pass after the fanout split found none. The setup repair took 51
buffers, 105 resized cells (77 of them threshold-voltage swaps), 6 pin
swaps and 3 clones, and the hold repair put 5,465 buffers on 5,615
endpoints. Global route ended with 0 overflow at 53.8% utilisation and
11.9% SLVT.

The router went 17,456, 1,896 and 1,110 markers in its first three
iterations (25, 45 and 30 minutes), and its last three left 11, 1 and 0.

On the extracted wires
----------------------

.. code-block:: text

   extracted before repair: setup -27.4 ps, hold 0.9 ps, 0 pins over the slew limit
   repair added 11 nets, 137 signal nets to route again

The 35% slew margin did what it was set for: signoff_4 came out of
extraction with 152 slew violations, this run with none. Hold passed on the
extracted wires before any repair. Setup came out 32 ps under the
global-route estimate, against 11 ps in signoff_4. The worst paths were not
read before the session ended, so the cause of the larger gap is not known
from this run.

The route stage's repair then ran and left 137 signal nets for the router's
second call, which is the figure that the ECO's incremental route compares
with.

Not run
-------

The router's second call did not finish, so the repaired slack, the final
stage, the views, the sign-off command and the project's own checks did not
run on this layout.
