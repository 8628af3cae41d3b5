signoff_2: balanced clock tree, routed, and the second whole sign-off run
========================================================================

This run took the flow of commit 5401d7a from the clock tree to GDS in the
main build folder (clock tree and global route at 8 threads, detailed route
at 12), then ran ``make signoff SIGNOFF_ARGS=--record THREADS=14``. Against
signoff_1 it has two changes: the clock-tree stage balances the clock gates
(cts_2), and the global-route repair keeps 15% slew and 10% load margin,
since three scan inputs of signoff_1 came out over 320 ps after extraction.

Clock tree and global route at 8 threads repeated the figures that cts_2
had at 3 threads at the tree stage exactly (WNS +12.9 ps, hold +15.8 /
+4.0 ps, 55,347 cells). The global-route repair fixed 6 slew nets with 12
buffers under the new margin, and global routing ended without overflow.

Routing
-------

The detailed router converged in seven iterations and 2 h 04 min at 12
threads (peak memory 26.8 GB)::

    iteration      0       1       2    3   4   5   6
    markers   17,847   1,729   1,007   24   9   9   0
    minutes       30      37      31   17   2   0   7

Fill placed 457,760 filler cells. Signal wiring is 472,498 um.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Cells
   * - clock tree
     - +12.9
     - 0
     - +15.8 / +4.0
     - 55,347
   * - global route
     - +10.1
     - 0
     - +23.5 / +9.8
     - 55,481
   * - final, extracted
     - +10.2
     - 0
     - +17.2 / -4.6
     - 55,481

Sign-off run
------------

The whole run took 29 minutes at 14 jobs, beside a detailed route of 12
threads. It passed 25 checks. Setup, port-register skew and slew, the three
misses of signoff_1, now pass, and their ``signoff/pending`` rows were
reported as stale. Hold at FF fails by 4.6 ps::

    FAIL  slack        34 of 37 items passed, 814 s
            fail hold/func/FF: -0.004632 ns (at least 0), u_sched.last_write_mask[3]_reg/QN to u_sched.g_group_class[37].class_bits[2]_reg/SI; 4 of 18372 endpoints miss, by 0.009247 ns in all
            fail hold/shift/FF: -0.004632 ns (at least 0), u_sched.last_write_mask[3]_reg/QN to u_sched.g_group_class[37].class_bits[2]_reg/SI; 4 of 18372 endpoints miss, by 0.009247 ns in all

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_1
     - signoff_2
   * - setup, SS
     - -38.9 ps, 13 endpoints
     - +10.2 ps
   * - hold, SS / TT / FF
     - +7.6 / - / +1.8 ps
     - +10.3 / +2.9 / -4.6 ps, 4 endpoints at FF
   * - port-register skew, SS
     - 61.9 ps against 60.25 ps
     - 34.0 ps
   * - slew, SS
     - 3 pins over 320 ps
     - none, worst 307.6 ps
   * - clock-pin slew, TT
     - 59.7 ps against 60 ps
     - 58.3 ps
   * - IR drop, VDD / VSS
     - 2.79% / 2.36%
     - 2.79% / 2.36%, at the bitmap register file
   * - power, TT, sustained workload
     - 78.9 mW
     - 79.0 mW
   * - DRC, LVS, routing
     - pass
     - pass; the deck ran on 85 of 425 windows, and 34,895 markers in 16
       rules that stock blocks also break were not judged

The four hold misses are a shift link from ``u_sched.last_write_mask[3]``
to the scan input of a group-class flop, whose capture clock arrives 41 ps
after the launch clock with only 2 ps of wire between them (-4.6 ps), the
input ``rxbuf_depth[1]`` into a register 30 ps later than the mean arrival
that the input budget counts from (-3.7 ps), ``scan_in[1]`` (-0.8 ps) and a
bank-to-scheduler path (-0.1 ps). Global route had left +9.8 ps at FF
with its estimated wires. The extracted wires of the detailed route took
that margin and more, and the flow repairs hold only before detailed
routing.

Equivalence, RTL match, gate simulation (24 of 24), crossings, structure,
coverage (98.9% lines, 98.5% branches), mutants (26 of 30, 18 of 20),
placement, macros and grid pass as in signoff_1. The macros' timing and
power rest on typical-only views and the locked macro powers, so those
figures are estimates.

The project's own checks ran after it. Scan shift passed on all eight
chains, the four-state run passed and its negative run failed as it must,
and the floorplan check passed. The target check now passes the
port-register skew at both corners and the skew over all registers at FF,
and misses two items::

    MISS  clk_core slow: insertion mean 474.6 ps, max 537.6 ps over 8334 registers, limit 400 ps
    MISS  clk_core slow: skew 102.2 ps, limit 60 ps
    ok    clk_core slow: skew 43.5 ps over 134 port registers, limit 60 ps
    ok    clk_core fast: skew 58.3 ps, limit 60 ps

``signoff/pending`` now holds the hold miss at FF and the target check.
A second whole run on the same database, with those rows, took 26 minutes
beside the same route and compared its figures with ``runs/signoff.csv``,
which the first run had renewed::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN csch (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

What follows
------------

- Hold at FF needs a repair on the extracted wires of the routed database.
  A repair in a session of its own re-routes the whole design (repair_1),
  so it belongs in the route stage, after the router and before fill.
- Hold at TT passes by 2.9 ps and at SS by 10.3 ps on the buffer-depth
  inputs, and IR drop on VDD is 2.79% against 3%. Neither leaves much room
  for the ECO.
