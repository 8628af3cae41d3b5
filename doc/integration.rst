Integration notes
=================

The block ``csch`` is a flat hard macro, 244.62 x 163.08 um, with its pins on
the die edge and its supply on M9. This note gives what the chip top needs to
place, connect, time and check it. The ports and the register map are in the
interface note, and the floorplan and clocking in the plan.

Hand-off views
--------------

``make views`` writes the views of the final layout to
``build/csch/views/``. They are rebuilt from a clean checkout and are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``csch.gds``
     - layout, with the fakeram and fakeregfile macros as empty cells of the
       kit's names
   * - ``csch.lef``
     - abstract: outline, pins, M9 supply pins, obstructions on the layers
       that the block uses
   * - ``csch_slow.lib``, ``csch_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF, from the extracted layout
   * - ``csch.v``
     - netlist without taps and fill
   * - ``csch.spef``
     - parasitics of the final layout
   * - ``csch.sdc``
     - functional constraints as the block was closed

The macros have a typical view only, so the timing models carry the macros'
10% derate and are estimates on every path through a macro.

Placement and routing
---------------------

- Pins sit on the die edge in the order of ``flow/csch.pins``: requests on
  the west edge (M4), grants on the east edge (M4), the buffer depth, clock,
  reset and scan ports on the south edge (M5), and the register port on the
  north edge (M5). The top should place the block so that the receive parser
  lies west, the transmit scheduler east and the register bus north.
- The north-east corner, 59.94 x 39.96 um, is kept free of cells and of M1 to
  M4 for the die's process and thermal monitor and its analog routing. M5 and
  above cross the corner.
- The block routes its signals on M1 to M7 and carries power on M8 and M9.
  The abstract obstructs the whole outline on every layer that the block
  uses, except the keep-out corner on M1 to M4 and the implant layers. The
  kit's technology LEF has no overlap layer, so the outline in the abstract
  stays a rectangle and the top places the monitor as an instance that may
  overlap the block's corner.

Power
-----

``VDD`` and ``VSS`` are M9 straps, 1.6 um wide at a 21.6 um pitch, across the
whole block. The top connects its grid to every strap. The static IR figure
of the block (see the README) is taken with ideal supplies at those straps,
so the top's own grid and bump drop add to it, and the two together must
stay within the specification's 3% per rail.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Serves
   * - ``clk_core``
     - 830.08 MHz (1,205 ps), the port's MAC clock
     - everything except the register front end
   * - ``clk_csr``
     - 200 MHz, asynchronous to ``clk_core``
     - the register port

- Both clocks are balanced inside the block. The timing models carry the
  insertion delay in their arcs, so the top balances to the block's clock
  pins as it does to any other clock sink.
- The SDC sets the port budgets against the mean clock arrival at the
  block's registers, through the ``at_mean_arrival`` procedure that the
  sign-off command provides, so it needs the propagated clock tree.
- ``rst_core_n`` and ``rst_csr_n`` are active low and may be asserted at any
  time. They are released inside the block through two-stage synchronisers
  on their own clocks, so the top needs no synchronous release. After a core
  reset the block clears its sender state for 260 core cycles, and
  ``req_ready`` stays low until then (interface note, section Resets).

Port budgets
------------

Each budget is the input and output delay of a port group, the part of the
period that the top may spend outside the block, counted from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside the block
   * - ``req_*``
     - west
     - ``clk_core``
     - 480 ps
   * - ``grant_*``
     - east
     - ``clk_core``
     - 660 ps
   * - ``rxbuf_depth``
     - south
     - ``clk_core``
     - 540 ps
   * - ``csr_*``
     - north
     - ``clk_csr``
     - 2.0 ns

Every input is timed with a BUFx2 driver and every pin with a 5 fF load.
``grant_valid`` and ``grant_data`` come from registers beside the east edge,
and ``grant_ready`` goes only into the skid buffer there.

Test
----

The block has full scan with eight chains, seven on ``clk_core`` (1,190 or
1,191 flops each) and one on ``clk_csr`` (85 flops), so no chain crosses a
clock domain. ``scan_en`` selects shift and opens every clock gate, and
``scan_mode`` takes the resets to the registers past their synchronisers.
Shift runs at 100 MHz on both
clocks, and the tester drives and samples the scan ports at 30% of the shift
period. In functional use both test inputs are held low.
