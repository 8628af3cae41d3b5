cts_3: gates that drive their registers directly
================================================

The three attempts of cts_1 and cts_2 balanced the clock gates and left
``clk_core`` insertion at 497.2 ps and all-register skew at 89.9 ps at SS
(signoff_6), against the plan's budgets of 400 ps and 60 ps. Those attempts
padded the short branches. This one shortens the long ones: the gated
branches lose their buffer levels, the ungated branch loses the builder's
delay buffers, and the port net loses its load. It was run on the placement
of the U1 fix (commit 28b26da), beside the released tree on the same
placement, each in a build folder of its own at 4 threads.

Cause
-----

The worst setup path of signoff_6 shows where the time goes. ``clk_core (in)``
drives 20.3 fF with a 162 ps edge and 70.7 ps of delay, and five delay
buffers (``delaybuf_42`` to ``46``, about 160 ps) sit in front of the
ungated registers only to match the gated branches. Each large gate has a
root buffer and two more BUFx12 levels below it. On the U1 placement the
released tree gives this latest register::

    clkbuf_0_clk_core                               186.4 ps   port net, 107 um from the pin
    delaybuf_44_clk_core                            219.6
    clkbuf_1_1_0_clk_core                           249.8
    clkbuf_2_2_0_clk_core                           291.0
    delaybuf_20_clk_core                            332.5
    delaybuf_19_clk_core                            382.5
    clkbuf_leaf_41_clk_core                         432.3
    g_bank[7].u_bank.g_queue[3].u_entry_gate.u_icg  462.9
    clkbuf_0_g_bank[7].u_bank.g_queue[3].entry_clock           496.1
    clkbuf_2_2__f_g_bank[7].u_bank.g_queue[3].entry_clock      530.0

Changes
-------

``flow/cts.tcl`` now does the following, and ``flow/csch.pins`` moves
``clk_core`` to x = 102.25 um, below the tree's root in the mouth of the
second bank channel (it was at 95.4 um).

- Before the tree is built, every gate over 24 registers is split into
  clones by halving its registers along the longer side of their spread,
  and each clone is placed at its group's centre (84 gates split, 264 clones).
- The builder runs without insertion delays, so it adds no delay buffers
  for the gates' subtrees.
- The builder's root and leaf buffers below every gate are removed and the
  registers hang on the gate, sized ICGx2 to ICGx5 by its load (475 gates).
- A BUFx12 beside the clock pin takes every load of the port net.
- The balancing rounds also move every net of ungated registers that is
  early (by one gate delay) behind BUFx4 delay buffers.

The release and init gates of banks 6 and 7, whose sixty registers shared
one late leaf in cts_2, are small and are not cloned. Their registers now
hang on the gates directly, and none of them is among the 60 latest
registers of this tree, which are ungated registers behind balancing
buffers and the registers of three bank gates (the result gate of bank 2 and
clones of bank 3's G4 gate and of a scheduler queue entry gate).

Two variants were run and dropped on the way, both on the same placement:

- Without the ungated registers' delay buffers, they clock one gate delay
  (about 90 ps) ahead of the gated ones, 294 ps against 398 ps at the
  median, and skew is 141.5 ps at SS.
- The ungated registers behind clock gates with the enable tied high gave
  one cell in every register's path, but the timer propagates no arrival
  through a gate with a constant enable, so 1,429 registers had no clock
  arrival. That would leave them unclocked in sign-off.

This tree's latest register is an ungated one::

    clkbuf_port_clk_core                        65.7 ps   beside the pin
    clkbuf_0_clk_core                          120.3
    clkbuf_1_0_0_clk_core                      160.2
    clkbuf_2_0_0_clk_core                      200.4
    clkbuf_3_0_0_clk_core                      255.5
    clkbuf_leaf_11_clk_core                    320.7
    clkbuf_balance_186 to 188                  361.6, 387.8, 429.9
    register clock pins                        432.1

Results
-------

Clock figures are from the target check at both corners with placement
parasitics (``scripts/check_targets.tcl`` on the stage's database). Power
is ``report_power`` at TT with the tool's default activity, since the
workload's activity exists only for the final netlist. Hold buffers are
counted by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released tree
     - This tree
   * - Insertion at SS, mean / max (ps), clock-tree stage
     - 514.9 / 536.4
     - 404.4 / 432.1
   * - Skew at SS / FF, all 8,402 registers (ps)
     - 64.4 / 35.7
     - 64.0 / 49.6
   * - Skew at SS / FF, 134 port registers (ps)
     - 37.7 / 23.9
     - 31.7 / 23.0
   * - WNS / TNS after the stage (ps)
     - -0.6 / -0.6
     - +5.9 / 0
   * - Hold SS / FF after the stage (ps)
     - +6.7 / -0.4
     - +19.0 / +3.4
   * - Clock buffers / clock gates / their area (um2)
     - 1,563 / 211 / 405.6
     - 905 / 475 / 250.0
   * - Hold buffers, after the clock-tree stage / after global route
     - 876 / 6,413
     - 961 / 5,355
   * - Insertion at SS, mean / max (ps), global route
     - 517.2 / 538.4
     - 405.1 / 434.4
   * - Skew at SS / FF after global route (ps)
     - 63.4 / 35.0
     - 65.4 / 49.6
   * - WNS before repair / after the global-route stage (ps)
     - -48.6 / +18.6
     - -48.9 / +16.0
   * - Hold SS / FF after global route (ps)
     - +30.9 / +19.3
     - +32.5 / +19.3
   * - Overflow
     - 0
     - 0
   * - Cells / cell area (um2) after global route
     - 60,609 / 8,491
     - 59,270 / 8,238
   * - Clock power at TT, default activity (mW)
     - 6.11 of 90.16
     - 4.74 of 88.64
   * - Stage run time at 4 threads, clock tree + global route (min)
     - 112
     - 90

The new tree is kept. Timing is met on both at global route, and the new
tree has about 110 ps less insertion, 1,058 fewer hold buffers, 1,339 fewer cells
and 22% less clock power, for 2.6 ps less setup slack and 14 ps more skew
at FF, which still passes there.

What is left
------------

- Insertion at SS is still over the 400 ps budget at the latest registers,
  and all-register skew at SS stays near 64 ps against 60 ps. The top tree
  has five buffer levels to the leaves, and every register is one gate or
  about three delay buffers below them.
- The release run rebuilt the tree with the moved clock pin, on a placement
  that differs slightly. Its clock-tree stage gave insertion 395.6 / 441.7
  ps and skew 73.9 ps at SS, 51.2 ps at FF. Its final figures are in the
  release record.
- The two variants were judged at the clock-tree stage only.
- The tree left the builder's double-spacing rule on the gates' nets, which
  now end on register pins, and the release run's detailed route was slow
  to converge (release_2). Commit ee306d4 takes the rule off. Neither tree
  of this record has been routed in detail.
