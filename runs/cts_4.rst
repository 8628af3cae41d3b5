cts_4: leaf drivers on their loads, and leaves over many gates upsized
=====================================================================

Release_7 missed the plan's clock budgets by more than release_6 had:
``clk_core`` insertion 397.7 ps mean and 464.2 ps max at SS, and skew over
all registers 108.1 ps at SS and 89.1 ps at FF on extracted wires. This run
read where the latest and earliest registers sit in that tree and changed
``flow/cts.tcl`` for what it found. Both changes were judged at the clock
tree stage on release_7's placement (commit 2c73189), in a build folder of
their own at 4 threads, against the same measurement of release_7's own
``5_cts.odb``.

Cause
-----

At SS the arrivals run from 356.1 ps to 464.2 ps, median 394.9 ps, and the
late tail is thin (95th percentile 437.7 ps). The latest register is
``g_bank[1].u_bank.buffer_data[25]_reg``::

    clkbuf_3_0_0_clk_core    ( 85.3, 101.0)  fanout 15   223.0 ps
    clkbuf_leaf_0_clk_core/A ( 43.6,  43.2)              289.4 ps  wire 66.5 ps, slew 202.0 ps
    clkbuf_leaf_0_clk_core/Y BUFx8, 20 clock gates       377.6 ps  49.6 fF
    ...u_entry_gate.u_icg_clone_3  ICGx5                 460.8 ps
    register CLK                                         464.2 ps

- The builder's level-3 branch point for banks 0 and 1 falls on the macros,
  and its legaliser puts the buffer at the north-east corner of bank 2, up
  to 116 um from the 15 leaf buffers that it drives. The far leaves get 144
  to 155 ps from that driver to their output, against 37 to 80 ps for most
  others. The buffer stands there already in the builder's own output, and
  the balancing cannot reach it, since a late leaf is hung again only on a
  driver within 60 um. These long leaf nets also came out 13 to 17 ps
  slower on extracted wires, which is most of the growth of skew from 81 ps
  at the tree stage to 108 ps after routing.
- A clock gate's clock pin loads 2.1 fF, over four times a register's, and
  the builder fills a leaf with up to 20 sinks of either kind. Below the 17
  leaves with more than 8 gates, the latest register clocked 25 ps after the
  median on average, against 6 ps below the other 91 leaves.

Changes
-------

- Each buffer that drives leaf buffers is moved onto the load from which
  its farthest load is nearest, so the long wire moves to the lightly
  loaded net above it. On release_7's placement this moved 6 of the 9 leaf
  drivers.
- A leaf buffer over more than eight clock gates becomes the largest clock
  buffer (28 leaves). Four, six, eight and twelve gates gave about the same
  result on the finished tree.

Results
-------

Target check figures at the clock tree stage, on placement estimates, both
runs from release_7's ``4_place.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release_7
     - Driver move only
     - Both changes
   * - Insertion at SS, mean / max
     - 421.9 / 467.5 ps
     - 416.4 / 460.1 ps
     - 406.9 / 446.5 ps
   * - Skew over all registers, SS / FF
     - 81.4 / 63.4 ps
     - 79.0 / 60.1 ps
     - 62.5 / 51.5 ps
   * - Port-register skew, SS / FF
     - 28.1 / 23.6 ps
     - 48.8 / 32.9 ps
     - 32.3 / 26.4 ps
   * - WNS, hold SS / FF after the stage
     - +3.9, +6.3 / +3.7 ps
     - +10.0, +19.1 / +8.2 ps
     - +8.9, +18.6 / +6.9 ps
   * - Hold buffers, cells after the stage
     - 1,187, 56,579
     - 1,156, 56,481
     - 1,036, 56,252
   * - Worst register clock-pin slew at TT
     - 47.1 ps
     - 46.9 ps
     - 46.8 ps

The driver move alone was taken through global route: insertion 430.5 /
473.8 ps and skew 80.5 / 60.5 ps on the global-route parasitics, against
437.2 / 501.5 ps and 102.7 / 84.0 ps for release_7 measured the same way,
with WNS +15.9 ps against +14.4 ps and 4,426 hold buffers against 4,390.

What was not run
----------------

Neither change was routed in detail on this placement, so no extracted
figure comes from this run. The release run of these scripts gives the
first. Insertion is still over 400 ps and skew at SS over 60 ps at the tree
stage. The latest registers are now under ``clkbuf_leaf_97``, whose cluster
straddles bank 7, and the third balancing round still moves 109 of 720
gates, leaves and nets.
