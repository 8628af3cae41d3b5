Integration notes
=================

The block ``csch`` is a flat hard macro, 244.62 x 163.08 um, with its pins on
the die edge and its supply on M9. It ships in two revisions with the same
outline, pins, clock tree and macros:

- the base revision, in which a grant-path access always wins its bank over
  a waiting request update;
- the ECO revision, in which a request update wins once its bank's conflict
  queue holds three of its four entries (interface note, section Scheduling
  rules). It is made by a layout script on the base revision's routed
  database, which replaces the eight bank port arbiters and adds 16 scan
  flops.

The two revisions are meant to be interchangeable at the top: the ECO keeps
the ports, pins, outline, clock tree and macros, and its sign-off
configuration holds it to that. This note gives what the chip top needs to
place, connect, time and check the block. The ports and the register map are
in the interface note, and the floorplan and clocking in the plan. Figures
are the base revision's unless a column names the ECO revision, and each
names the run that made it.

Hand-off views
--------------

``make views`` writes the base revision's views to ``build/csch/views/``, and
``make eco-views`` the ECO revision's to ``build/csch_eco/views/`` (after the
base revision's final stage and the ECO stage). Both are rebuilt from a clean
checkout and are not kept in the repository.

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
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session
       with only its own corner loaded and from an SDC without driving cells
   * - ``csch.v``
     - netlist without taps and fill
   * - ``csch.spef``
     - parasitics of the final layout
   * - ``csch.sdc``
     - functional constraints as the block was closed

The SDC stands alone. Its port budgets are numbers, each with the register
clock pin that it counts from as ``-reference_pin``, so it sources no
script. The macros have a typical view only, so the timing models carry the
macros' 10% derate and are estimates on every path through a macro.

Pins
----

Pins sit on the die edge in the order of ``flow/csch.pins``, spread evenly
over their span and centred on the routing tracks. Spans are measured from
the south-west corner, along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Pins, in order
   * - west
     - M4
     - 19.57 to 91.32, south to north
     - ``req_valid``, ``req_ready``, ``req_data[0]`` to ``req_data[63]``
   * - east
     - M4
     - 19.57 to 91.32, south to north
     - ``grant_ready``, ``grant_valid``, ``grant_data[0]`` to ``grant_data[63]``
   * - south
     - M5
     - 14.68 to 73.39, west to east
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
   * - south
     - M5
     - 95.40 to 97.85
     - ``rst_core_n``
   * - south
     - M5
     - 101.03 to 103.47
     - ``clk_core``
   * - south
     - M5
     - 117.42 to 171.23, west to east
     - ``rxbuf_depth[0]`` to ``rxbuf_depth[23]``
   * - north
     - M5
     - 9.78 to 117.42, west to east
     - ``csr_req``, ``csr_we``, ``csr_addr[0]`` to ``csr_addr[15]``,
       ``csr_wdata[0]`` to ``csr_wdata[31]``, ``clk_csr``, ``rst_csr_n``,
       ``csr_ack``, ``csr_rdata[0]`` to ``csr_rdata[31]``

The top should place the block so that the receive parser lies west, the
transmit scheduler east and the register bus north.

Placement and routing
---------------------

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
whole block. The top connects its grid to every strap. The block's static IR
drop is taken with ideal supplies at those straps, at the sustained
workload's power and the specification's macro powers (4 mW for each bank,
2 mW for each register file):

.. list-table::
   :header-rows: 1

   * - Rail
     - Base revision (release_5)
     - At the bank port arbiters (signoff_6)
   * - ``VDD``
     - 2.81%
     - 0.84%
   * - ``VSS``
     - 2.38%
     - 0.58%

The ECO revision passed the same check in release_5. Its figures were last
read in eco_1, where they equalled the base revision's of signoff_6 (2.79%
on ``VDD`` and 2.37% on ``VSS``, with the same drop at the arbiters).

The top's own grid and bump drop add to these figures, and the two together
must stay within the specification's 3% per rail. The top therefore has
what the table leaves of 3% on each rail.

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

Both clocks are balanced inside the block. The timing models carry the
insertion delay in their arcs, so the top balances to the block's clock pins
as it does to any other clock sink. The mean insertion delay at the port
registers, from the clock pin on extracted wires, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 422 ps
     - 303 ps
     - 236 ps
   * - ``clk_csr``
     - 174 ps
     - 123 ps
     - 95 ps

These are the base revision's figures from the sign-off run of signoff_6,
the tree of release 1.0. Release 1.1 (commit ff163ba) builds a new tree (run
record cts_3), in which the clock gates drive their registers directly and
a buffer beside the clock pin takes the port's load. On extracted wires in
its release run release_5, the sign-off command's mean clock arrival figures
were 356, 260 and 205 ps for ``clk_core`` and 140, 98 and 74 ps for
``clk_csr`` at SS, TT and FF. Release 1.4 (release_8) adds the changes of
run record cts_4 to that tree and gives 356, 263 and 210 ps for ``clk_core``
and 138, 96 and 73 ps for ``clk_csr``. Release_9, the same tree scripts on
the netlist of 62acd3e, gives 357, 263 and 210 ps for ``clk_core`` and 155,
110 and 84 ps for ``clk_csr``.

The ECO revision keeps the base revision's clock tree. Its 16 new flops hang
on existing leaf nets of ``clk_core``.

- ``rst_core_n`` and ``rst_csr_n`` are active low. Each reset must be held
  low for at least four cycles of its own clock, which must run meanwhile.
  It takes effect at the third edge, and at power-up the outputs are
  undefined until then. They are released inside the block through two-stage synchronisers
  on their own clocks, so the top needs no synchronous release. After a core
  reset the block clears its sender state for 260 core cycles, and
  ``req_ready`` stays low until then (interface note, section Resets).
- In the ECO revision a core reset also clears the bank port arbiters'
  starvation counts.

Port budgets
------------

Each budget is the input and output delay of a port group, the part of the
period that the top may spend outside the block, counted from the mean clock
arrival at the block's registers. They are the same in both revisions.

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

Timing, congestion and IR
-------------------------

The figures below are from release_10, the release run of commit e1c8088,
whose layout is the same as release_9's, on extracted wires with 5% OCV. Hold includes the macros' 10% early derate.
Paths through the macros are estimates, since the macros' Liberty is typical
only.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Worst setup path
   * - func, SS
     - +30.3
     - +32.3
     - ``g_bank[5]`` write-buffer select to its buffer data
   * - func, TT
     - +231.6
     - +19.6
     - ``grant_ready`` to the skid buffer's clock gate
   * - func, FF
     - +297.0
     - +10.5
     - ``grant_ready`` to the skid buffer's clock gate
   * - shift, SS / TT / FF
     - +6,006 / +6,248 / +6,381
     - +32.3 / +19.6 / +10.5
     - ``scan_mode`` to the register front end

The worst hold path at FF runs from the indirect data register to a class
rate register. The detailed router ended with no marker and 457,542 um of
wire, and the route stage's repair had nothing to do (setup +30.3 ps and
hold +10.5 ps on extracted wires). Static IR drop is 2.80% on ``VDD`` and
2.37% on ``VSS``.

The ECO revision (release_10) has setup +22.3 ps at SS on a bank 0 path from
the conflict queue head to the write buffer, and hold +32.3 / +19.6 / +10.5
ps at SS, TT and FF. Its IR drop is the same. Its stage added 160 cells and
moved none, routed 243 nets again in one router run, and closed with no
marker.

The figures of release 1.0 (signoff_6 and eco_1) follow for comparison.
The worst hold path at FF is the bitmap register file's write data. Global
routing after placement uses at most 34% of any layer's tracks (M3) with no
overflow, and 88% in the worst bin of 4 x 4 gcells, in the channels between
the bank pairs (``runs/signoff_6/congestion.png``). The global route after the
tree's and the timing repairs uses 39% of M3 and 35% of M2, with no
overflow. The detailed router ended with no marker after seven iterations
and 481,257 um of wire. Static IR drop is 2.79% on ``VDD`` and 2.37% on
``VSS``, worst at the bitmap register file in the north band, and 0.84% at
the bank port arbiters (``runs/signoff_6/ir_vdd.png``).

The ECO revision (eco_1) keeps these figures within a few picoseconds:
setup +7.2 ps at SS on the same bank 1 path, hold +31.5 / +23.2 / +9.8 ps at
SS, TT and FF, and the same IR drop. Its stage rerouted 243 nets, which the
router closed with no marker, and its paths through the new arbiters have
+148.5 ps of setup at SS and +22.7 ps of hold at FF
(``runs/eco_1/arbiters.txt``).

Test
----

The block has full scan with eight chains, seven on ``clk_core`` and one on
``clk_csr``, so no chain crosses a clock domain. The ECO stitches each new
flop into the ``clk_core`` chain that passes nearest, so its chain lengths
differ from the base revision's (signoff_6's chain file):

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops, base revision
     - Flops, ECO revision
   * - 0
     - ``clk_core``
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,191
     - 1,195
   * - 1
     - ``clk_core``
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,191
     - 1,191
   * - 2 to 5
     - ``clk_core``
     - ``scan_in[2]`` to ``scan_in[5]``, ``scan_out[2]`` to ``scan_out[5]``
     - 1,191 each
     - 1,193 each
   * - 6
     - ``clk_core``
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,192
     - 1,196
   * - 7
     - ``clk_csr``
     - ``scan_in[7]``, ``scan_out[7]``
     - 85
     - 85

The ECO revision adds 16 flops, two beside each bank, to the ``clk_core``
chains that pass nearest (eco_1), and its chain file gives their places.

These lengths are signoff_6's and eco_1's. The target check counts 8,402
``clk_core`` registers in release_5 against 8,338 in signoff_6, and no run
record gives release 1.1's chain lengths.

``scan_en`` selects shift and opens every clock gate, and ``scan_mode`` takes
the resets to the registers past their synchronisers. Shift runs at 100 MHz
on both clocks, and the tester drives and samples the scan ports at 30% of
the shift period. In functional use both test inputs are held low. The chain
order of each revision is written to ``scan_chains.txt`` in its build folder.
