cts_1: first clock trees
========================

The first clock-tree runs started from the placement of place_1 (commit
f7ba1fb, with the stage scripts as they were before their first commit) and
then from the 52% outline (commit fca041a). They decided how the macros join the tree, how the scan chains are
ordered and how the delay chains of the tree are treated. Timing is at SS
with placement parasitics and two corners loaded (slow and fast).

Macro clock pins
----------------

The tree builder puts the macros on a tree of their own, so their clock pins
are taken off the root before the tree is built and joined to the register
tree afterwards. The first search for the nearest register leaf followed only
buffers named ``clkbuf*`` and found 3 leaf nets. Seven banks then hung on one
net up to 141 um from its buffer::

    u_sched.u_bitmap.u_macro/wclk on clknet_leaf_50_clk_core, 141.2 um from its buffer

The tree also inserts ``delaybuf*`` cells, which the search now follows. The
nearest leaf is then 4 to 27 um away.

Hold before repair
------------------

With the macros on register leaves, hold with the test inputs free was
-80.6 ps at FF and -113.5 ps at SS, on 2,459 endpoints at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Misses at FF
     - Worst (ps)
   * - scan input from the previous flop
     - 1,418
     - -73.7
   * - macro input
     - 673
     - -80.6
   * - data input from a flop
     - 310
     - -39.3
   * - data input from a port
     - 52
     - -76.6

Hold repair inserted 7,800 buffers (+4.0% area) and was stopped while it was
still at -21.7 ps on ``u_sched.u_bitmap.u_macro/wmask_in[19]``.

- The chains were stitched by location only, so most links joined flops of
  different clock gates, whose branches differ by up to 180 ps. The stitcher
  now keeps the flops of each clock gate together. On the new placement the
  scan misses before repair fell from 1,418 to 87.
- The worst macro path launched at 242 ps (a gated flop) and the bitmap
  clock arrived at 332 ps, against a 50 ps macro hold time. The macro pins
  now join the net that feeds the nearest leaf buffer, one buffer earlier.
- The hold margin of the repair was lowered from 20 to 10 ps. The
  constraints carry 8 ps of hold uncertainty themselves.

The tree builder's options ``-no_insertion_delay`` (-98.0 ps at FF, -151.0 ps
at SS) and ``-balance_levels`` (unchanged) did not help, and
``-delay_buffer_derate`` of 0 and 0.5 gave the same tree.

Second tree
-----------

With these changes setup repair took WNS from -90.3 to +10.1 ps and hold
repair placed 3,148 buffers for 1,714 endpoints. After legalisation the stage
ended at WNS -66.1 ps, TNS -10,076 ps, hold -2.8 ps (SS) and -0.5 ps (FF),
57,688 cells and 14.2% SLVT. The worst path shows the cause::

     57.7  154.0 ^ delaybuf_51_clk_core/Y (BUFx12_ASAP7_75t_L)
     ...   (six delay buffers, 190 ps)
     51.0  508.0 ^ clkbuf_leaf_60_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
      0.7  508.7 ^ g_bank[6].u_bank.modify_from_memory_reg/CLK
    106.8  928.6 v hold8993/Y (HB4xp67_ASAP7_75t_R)
    143.7 1126.0 v hold8994/Y (HB4xp67_ASAP7_75t_R)
     ...
      0.2 1591.6 ^ g_bank[6].u_bank.buffer_data[165]_reg/CLK   (386.6 ps after the edge)
          -66.1   slack (VIOLATED)

The builder balances the tree of the ungated registers against the gated
ones with a chain of six delay buffers at its root, and here the ungated
register clocked about 120 ps after the gated register beside it. Hold repair
then put delay cells on paths that setup needs.

Shortening the delay chains
---------------------------

A step after the tree was tried that shortens each chain of delay buffers
until the registers below it clock no later than the mean of the others. It
ran in a separate build folder, from commit fca041a with the step added, at
8 threads. Against the mean, the chains were nearly right: the six-buffer chain of the ungated registers was
only 2.9 ps late, and 16 of 46 chain buffers came out::

    delay chain delaybuf_51_clk_core: 6 buffers of 32.0 ps over 1361 registers, +2.9 ps against the others, 0 removed
    delay chain delaybuf_26_clk_core: 1 buffers of 29.4 ps over 376 registers, +31.1 ps against the others, 1 removed
    delay buffers removed: 16

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Cells
   * - as built
     - -66.1
     - -10,076
     - -2.8 / -0.5
     - 57,688
   * - chains shortened
     - -88.5
     - -9,154
     - -4.2 / -0.5
     - 58,136

The spread lies between the branches below the clock gates, whose depth
differs with the number of registers behind each gate, not in the chains, so
the step was not kept. The tree as built went on to global routing
(route_1).

Macro clock buffers
-------------------

The latest registers of that tree (652 ps at SS, against a median of 482 ps)
sat below a branch that also carried a bank's clock pin::

     44.3  388.4 ^ delaybuf_12_clk_core/Y (BUFx12_ASAP7_75t_L)
    102.8  491.2 ^ delaybuf_11_clk_core/Y (BUFx12_ASAP7_75t_L)
    111.9  603.1 ^ clkbuf_leaf_39_clk_core/Y (BUFx8_ASAP7_75t_L)
     32.7  635.8 ^ g_bank[7].u_bank.u_release_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

A macro clock pin loads 25 fF, against about 0.5 fF for a register, so each
hookup slowed the branch below it by about 130 ps. Each macro now gets a
BUFx8 of its own beside its clock pins, hung two levels above the nearest
leaf buffer, so the macro still clocks about one buffer ahead of the
registers beside it. The trial ran at 6 threads in a separate build folder.

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Setup misses before repair
     - Hold buffers
     - WNS / TNS after the stage (ps)
     - Hold SS / FF (ps)
     - Skew at SS, all / port registers (ps)
     - Cells
   * - pins on tree nets
     - 705
     - 3,148
     - -66.1 / -10,076
     - -2.8 / -0.5
     - 254.5 / 132.9
     - 57,688
   * - own buffers
     - 499
     - 1,780
     - -33.0 / -482
     - +7.0 / -1.4
     - 178.2 / 78.9
     - 56,319

Skew is the spread of late clock arrivals at the register clock pins, from
the project's target check on the stage's database with placement
parasitics. The remaining spread comes from the depth of the trees below the
clock gates, and it is the next thing to work on: the specification's
port-register window at sign-off is 60 ps.
