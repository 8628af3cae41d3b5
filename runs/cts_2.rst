cts_2: balancing the clock gates
================================

The clock-tree stage of commit e0c7f0e ended at WNS -33.1 ps with 1,780 hold
buffers, and the registers' clocks at SS spread over 178 ps (cts_1). This
run found where the spread comes from and added a balancing step after the
macro clock buffers. The step was tried at 3 threads from a copy of the
flow, then run as the committed stage at 3 threads in a build folder of its
own, from the placement of the main build. Both gave the same figures. The
step is in commit 8078d52.

Cause
-----

The slow-corner clock arrival of every register and of every clock
gate's clock pin was read on the stage's database, with placement parasitics. The
spread lies in the arrivals at the gates' clock pins, not below them:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Arrival at gate (ps)
     - Mean at its registers (ps)
   * - ``g_bank[7].u_bank.g_buffer[1].u_entry_gate``
     - 136
     - 313.0
     - 454.3
   * - ``g_bank[2].u_bank.u_g4_gate``
     - 62
     - 346.4
     - 474.7
   * - ``u_sched.g_group_class[14].u_gate``
     - 4
     - 463.9
     - 545.4
   * - ``g_bank[4].u_bank.u_update_gate``
     - 11
     - 532.5
     - 615.6

The trees below gates differ by about 60 ps between 4 and 136 registers,
but the builder set the gates' inputs 220 ps apart, with delay buffers in
front of the small gates. Its estimate of the large subtrees is too high.
The worst path of global routing in route_1 is the result: an ungated
register at 520.6 ps launches into a write-buffer register of a large gate
at 395.9 ps.

Fix
---

After the macro buffers, ``flow/cts.tcl`` moves each gate towards the median
register arrival of its clock, in up to three rounds on fresh arrivals. An
early gate gets BUFx4 delay buffers (about 22 ps each) in front of its clock
pin. A late gate is moved by its leaf buffer, which is hung on a net higher
up its branch, on the driver within 60 um whose arrival is closest to the
time wanted. A first version hung late gates one by one. It put the clock
pins of many gates on single trunk nets, and the 64 group-class gates went
from about 550 to 600 ps. A leaf
that drives registers directly stays where it is.

::

    gate balancing round 1: 65 of 211 gates and leaves moved, clk_core median 518.7 ps
    gate balancing round 2: 28 of 211 gates and leaves moved, clk_core median 523.4 ps
    gate balancing round 3: 6 of 211 gates and leaves moved, clk_core median 524.6 ps

Results
-------

Register arrivals are at SS with placement parasitics. The "before" ones
were read on the stage's database of route_1 run B, which has the same
tree, and the balanced ones right after balancing, ahead of timing repair,
which leaves the tree alone. Skew figures are from the target check on the
database after the stage, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Balanced
   * - ``clk_core`` register arrivals, min / median / max (ps)
     - 438 / 513 / 616
     - 504 / 527 / 595
   * - 1st to 99th percentile (ps)
     - 442 to 597
     - 506 to 554
   * - Skew SS, all registers / port registers (ps)
     - 178.2 / 78.9
     - 103.8 / 37.5
   * - Skew FF, all registers / port registers (ps)
     - 95.2 / 40.8
     - 56.8 / 31.6
   * - Setup misses before repair
     - 499
     - 120
   * - Hold buffers
     - 1,780
     - 757
   * - WNS / TNS after the stage (ps)
     - -33.1 / -486.9
     - +12.9 / 0
   * - Hold SS / FF after the stage (ps)
     - +7.0 / -1.4
     - +15.8 / +4.0
   * - Cells
     - 56,319
     - 55,347

The "before" column is the committed stage of e0c7f0e at 8 threads, the
database that went on to the first whole sign-off run (signoff_1).

What is left
------------

- Insertion at SS rose from a mean of 513 to 523 ps against the plan's
  budget of 400 ps. The clock port net alone takes 97 ps and the ungated
  registers sit below a chain of six delay buffers.
- Sixty registers below five gates (the release and init gates of banks 6
  and 7 and one overcommit release gate) still clock at about 593 ps. They
  share one leaf buffer, and no driver up its branch within 60 um gives a
  closer arrival, so it is not moved.
- The balanced tree has not been routed in detail yet.

Global route
------------

The global-route stage ran on each tree with the same per-layer adjustments
(M2 0.6, M3 0.5, M4 0.25, 0.15 above), the unbalanced one at 8 threads in
the main build and the balanced one at 3 threads in its own folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Balanced
   * - WNS before repair (ps)
     - -67.7
     - -24.4
   * - WNS / TNS after the stage (ps)
     - -61.6 / -390.7
     - +12.1 / 0
   * - Hold SS / FF (ps)
     - +19.4 / +10.0
     - +23.3 / +10.0
   * - Overflow
     - 0
     - 0
   * - Cells
     - 56,569
     - 55,451
   * - Cell area (um2)
     - 8,020
     - 7,903
