Placement of the trial netlist (place_1)
========================================

This is the first placement of the full-size netlist at ``NUM_CLASSES`` = 4,
run as ``make ci-flow`` at 8 threads from a clean clone of commit 97a2b37. It took 14 minutes:
synthesis 3.5, floorplan 0.3, power grid 1.3, placement 7.2, mode checks 0.7.
The congestion map comes from ``make place`` on the same inputs.

Flow
----

Synthesis maps to LVT, RVT and SLVT at the slow corner and keeps the bank
port arbiters as modules. The floorplan swaps every flop for its scan twin,
sizes the outline from the swapped netlist, places the macros by query and
cuts the rows at the keep-out. Placement removes the synthesis buffers,
places with timing driven, stitches the eight chains, buffers the ports,
repairs slew and capacitance and legalises. Timing is read at SS with the 5%
derates (10% on the macros), 36 ps setup and 8 ps hold uncertainty, ideal
clocks and placement parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells, synthesis
     - 55,607 and 11 macros
   * - Cells, placed (without taps)
     - 52,808, SLVT 15.4%
   * - Outline
     - 252.72 x 168.48 um, keep-out 61.88 x 41.31 um (6.0%)
   * - Utilisation
     - 48.1% of the core (48.5% of the core less the keep-out)
   * - Setup, SS
     - WNS +45.5 ps, TNS 0
   * - Hold, SS
     - +32.5 ps
   * - Global route (M2 to M7)
     - 15.2% used, 0 overflow, worst bin 84%
   * - Scan chains
     - 7 x 1,190 or 1,191 flops on ``clk_core``, 85 on ``clk_csr``

The worst path is the G3 bank read, as the plan expected:

::

    g_bank[7].u_bank.u_sram.u_macro/rd_out[53] (fakeram_256x128)   239.8
    ... 20 cells of merge, half select and arithmetic ...
    g_bank[7].u_bank.res_payload[28]_reg/D                         1099.7
    data required time                                             1145.3
    slack (MET)                                                      45.5

The macro's clock-to-output carries the 10% derate of a typical-only view,
so this slack is an estimate. Trial placements of earlier RTL and flow
versions read between -7.6 and +13.5 ps, one of them with a path from
``default_cap`` out to all eight banks. Which change moved
the figure was not isolated.

The two pictures are generated files: flow/picture.tcl draws the placement
and flow/congestion.tcl the global-route use, both from the placed database.

.. image:: place_1/layout.png

.. image:: place_1/congestion.png

The densest bins are the bank channels and the band just north of the bank
row, where the bank units spill out of their channels and the scheduler's
commands fan out to all eight banks. Nothing overflows.

Scan shift
----------

The shift simulation (tests/scan_shift/run.tcl) on this database first failed
to compile:

::

    scan_shift_tb.sv:11: vvp.tgt error: uwire "scan_out" must have a single
    driver, found (2).

Synthesis had shared one tie-low net, named ``scan_out[0]`` after the port,
with constant pins of a register file. Stitching moved the port to the end of
chain 0 and left that net, still named after the port, on its tie cell, so
the written netlist gave ``scan_out[0]`` two drivers. The database itself was
connected correctly, which is why the floorplan check passed. The stitch
script now renames such a net. After rebuilding the same inputs with the fix
(the timing and congestion figures above came out unchanged), the shift
simulation passed on all eight chains::

    chain 6: 1191 flops, 257 bits checked
    chain 7: 85 flops, 1363 bits checked
    SCAN SHIFT PASS

Not checked
-----------

Clock tree, routing, hold at the fast corner, IR drop and the decks were not
run. The shift mode was checked only for constrained endpoints, with
``scan_en`` released, because OpenSTA passes no clock through a clock gate
whose test enable is held high.
