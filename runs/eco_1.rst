eco_1: the ECO revision on signoff_6's routed database
======================================================

The ECO changes the bank port rule (interface note, section Scheduling
rules): a waiting request update wins its bank once the bank's conflict
queue holds three of its four entries, tracked by a 2-bit starvation count
per bank. The patch in ``eco/`` replaces the eight ``csch_bank_arbiter``
instances. Synthesised with the base flow's script and settings, the patched
netlist has 56,592 cells against the base revision's 56,243. The ECO stage
(``flow/eco.tcl``) starts from signoff_6's final database, and these runs
are its first on a base database that signs off.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Router
     - Outcome
   * - A
     - 63e6308, in ``make signoff`` after signoff_6
     - stopped at 40% of its first iteration
     - DRT-1231 on two pins
   * - B
     - A's stage with a retry of the router in the same session (not
       committed)
     - three calls; the third ran 64 iterations
     - 367 markers left
   * - C
     - B's stage in a new session, with the three nets of the DRT-1231 stops
       unrouted from the start (scratch folder)
     - 971, 87, 54, 5, 5 and 0 markers
     - routed clean
   * - D
     - 56df45b, ``make eco-signoff``
     - three runs of the stage: DRT-1231 on two nets, then on a third, then
       971, 87, 54, 5, 5 and 0 markers
     - routed clean, as C

Run A stopped in the router's first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pacer.u_port_bucket.whole\[10\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_sched.row_pointer\[9\]\[2\]_reg/SE does not have access point
   Error: eco.tcl, 624 DRT-1231

Both pins belong to flops that the ECO does not move, on nets (``_01427_``
and ``net9030``) that it does not change. The router finds the access points
of every pin again in its own session and raises DRT-1231 when none of a
pin's access points lies inside the tile in which the pin's old wire ends.
Why the access points of these two pins differ from the
ones that signoff_6's router used was not found. A first try ran ``pin_access`` before the
incremental global route: after it the stage found all 63,180 nets
without wires, and the run was stopped.

Run B caught the error, took the wires off the two nets and called the
router again in the same session. Its second call stopped in the third
iteration on a third such pin (``g_bank[1].u_bank.g_queue[3].entry[0]_reg/SI``,
net ``net11835``), and its third call went 1,335, 457, 425 and 370 markers
and then stayed at 367 for 60 iterations: 184 shorts, 111 end-of-line
keep-out and 20 spacing markers, mostly on M2 and M3. 211 of them lay within
12 um of an ECO site, the rest along rerouted scan links and arbiter port
nets.

Run C ran the stage in a new session with the same three nets unrouted from
the start, and the router converged in six iterations (eco_route_2 on
signoff_2's database: 957, 80, 38 and 0). This points to the router's state
after the error as the cause of B's stall, not to the nets or the
placement. The
committed stage writes the nets of a DRT-1231 stop to a file and fails with
``ECO STAGE AGAIN``, and make runs the stage again (at most five times),
which takes those nets' wires off before the router starts.

Run C's report:

.. code-block:: text

   cells_added      160
   cells_removed    40
   cells_resized    0
   cells_moved      0
   nets_rerouted    243
   added_and_moved  160 of 400
   ECO nets on extracted wires: setup 31.2 ps, hold 22.7 ps

The new cells stand beside each bank port in the room that the floorplan
keeps below the macro address pins (sites at y = 90.96 um), and no start
cell moved. Each arbiter's two new flops hang on the leaf buffer of the
bank's own registers (for example ``clkbuf_leaf_2_clk_core_regs`` for banks
0 and 1) and are stitched into the chain that passes nearest. The ECO's own
nets met setup and hold on the extracted wires, so the stage's repair did
not run.

Run D: the committed stage and the ECO sign-off
-----------------------------------------------

``make eco-signoff`` on signoff_6's database ran the stage three times. The
first run stopped on ``_01427_`` and ``net9030`` as in A, the second, with
those two nets unrouted, on ``net11835`` as in B, and the third repeated C
exactly: the same markers per iteration, the same report and the same slack
on the ECO's nets. The final stage, the views and the sign-off run of
``signoff/csch_eco.toml`` followed. With the 16 new flops and the 40 removed
cells listed under ``[frozen] except``, the command passed every check but
one:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   FAIL  mutants      2 of 3 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           survivor 12 (all): csch_bank_arbiter.sv:28: '~&starvation_count' stuck at 0 ...
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL csch_eco (not signed off): 28 passed; failed: mutants

Equivalence proved all 99 outputs and the next states of all 8,439
registers equal to the patched RTL's netlist. The surviving mutant was
first read as one bank's starvation count held at 0. The mutated netlist shows
instead a count that wraps from 3 to 0 (run record eco_mutants_1, which
covers the test added for it). The miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision (signoff_6)
     - ECO revision (run D)
   * - setup, func, SS
     - +12.1 ps
     - +7.2 ps, the same ``g_bank[1]`` path
   * - hold, func, SS / TT / FF
     - +32.7 / +22.7 / +10.0 ps
     - +31.5 / +23.2 / +9.8 ps
   * - setup at SS through the bank port arbiters
     - +496.5 ps (bank 3 address)
     - +148.5 ps (bank 3 address)
   * - hold at FF through the bank port arbiters
     - +46.2 ps
     - +22.7 ps (scan inputs of the new flops)
   * - IR drop, VDD / VSS
     - 2.79% / 2.37%
     - 2.79% / 2.37%
   * - IR drop at the bank port arbiters, VDD / VSS
     - 0.84% / 0.58%
     - 0.84% / 0.58%
   * - cells
     - 61,747
     - 61,867
   * - wire
     - 481,257 um
     - 483,690 um
   * - power at TT, sustained workload
     - 78.8 mW
     - 78.9 mW
   * - cells added and moved
     - \-
     - 160 added, 0 moved (40 removed, 0 resized), 243 nets rerouted

The arbiter paths are in ``eco_1/arbiters.txt`` and the IR map in
``eco_1/ir_vdd.png``.

The project's own checks on the ECO layout: scan shift passes through all
eight chains with the new flops (1,191 to 1,196 flops on ``clk_core``),
four-state passes on the patched RTL, and the target check misses the
plan's clock-tree budgets as the base revision does (496.9 ps, 89.7 ps). Two
misses were new. The target check did not measure the starting
utilisation, since the ECO build folder has no floorplan database. It now
reads the base revision's floorplan for the ECO revision, and run by hand
on D's database it gave 52.3% and only the two clock-tree misses. The
floorplan check finds the ``clk_core`` chains unbalanced (1,191 to 1,196),
because each new flop joins the chain that passes nearest, and that miss
stands in ``signoff/pending``.

Times
-----

The three runs of the stage in D took 4.5, 10 and 12 minutes at 14 threads
(18:37 to 19:04), and the ECO sign-off run 16 minutes at 8 jobs. A stage
that routes clean on its first run would take about 12 minutes.
