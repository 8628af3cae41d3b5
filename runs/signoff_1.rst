signoff_1: first routed design and first whole sign-off run
==========================================================

This run took the flow of commit e0c7f0e from placement to GDS in the main
build folder (clock tree and global route at 8 threads, detailed route at
12), then ran ``make signoff SIGNOFF_ARGS=--record THREADS=14``: the whole
sign-off command on the final layout in both modes and at both corners,
followed by the project's own checks. The clock tree is the one before gate
balancing (cts_2).

Routing
-------

In route_1 the detailed router needed 30 to 50 minutes an iteration and
left most of its markers on M2 and M3 (end-of-line keep-out, spacing to the
rails' via stacks and shorts). The global router had left a quarter of
every layer's tracks free. It now keeps 60% of M2, 50% of M3, 25% of M4 and
15% above. Global routing still ends without overflow, and wiring moved up
to M4 and M5:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand at 0.25 (route_1, run B)
     - Demand now
   * - M2
     - 174,771 (26.2%)
     - 112,937 (34.5%)
   * - M3
     - 297,102 (33.8%)
     - 227,838 (39.0%)
   * - M4
     - 94,440 (13.9%)
     - 136,743 (20.2%)
   * - M5
     - 129,598 (15.4%)
     - 184,553 (19.4%)

The detailed router converged in nine iterations and 2 h 34 min at 12
threads (peak memory 26.7 GB)::

    iteration      0       1     2    3   4   5   6   7   8
    markers   17,570   1,825   948   38   7   5   2   2   0
    minutes       33      57    37   21   3   1   1   0   1

Fill placed 453,927 filler cells. Signal wiring is 473,536 um.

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
     - -33.1
     - -486.9
     - +7.0 / -1.4
     - 56,319
   * - global route
     - -61.6
     - -390.7
     - +19.4 / +10.0
     - 56,569
   * - final, extracted
     - -38.9
     - -117.8
     - +4.1 / -3.3
     - 56,569

The final figures are the flow's own, from its extraction with both corners
loaded. The worst setup paths end on the enable of bank clock gates::

    Startpoint: cmd_sender[11]_reg
    Endpoint: g_bank[2].u_bank.u_command_gate.u_icg
    -38.9   slack (VIOLATED)

Sign-off run
------------

The whole run took 18 minutes at 14 jobs. It passed 25 checks and failed
three::

    FAIL  electrical   11 of 13 items passed, 407 s
            fail slew/func/SS: 3 pins over; worst g_bank[2].u_bank.g4_made_reg/SI 0.3455 ns (at most 0.32), _59160_/B2 0.3443 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 412 s
            fail setup/func/SS: -0.038877 ns (at least 0), cmd_sender[11]_reg/QN to g_bank[2].u_bank.u_command_gate.u_icg/ENA; 13 of 18421 endpoints miss, by 0.1178 ns in all
    FAIL  clocks       15 of 16 items passed, 910 s
            fail port_skew/func/SS/clk_core: 0.061928 ns (at most 0.06025), g_bank[6].u_bank.buffer_data[9]_reg/CLK at 0.3715, mean 0.4335; 1 of 148 port registers over
    SIGNOFF FAIL csch (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -38.9 ps at SS in the functional mode, 13 endpoints, the
       rest of setup, hold, pulse width and minimum period pass in both
       modes at SS, TT and FF. Hold is +7.6 ps at SS and +1.8 ps at FF,
       both on ``rxbuf_depth`` inputs.
   * - clocks
     - port skew 61.9 ps at SS against 60.25 ps; TT 44.2 ps and FF 34.4
       ps pass. Clock-pin slew at TT is 59.7 ps against 60 ps.
   * - electrical
     - 3 pins over the 320 ps slew limit at SS, none at TT or FF
   * - ir
     - 2.79% on VDD and 2.36% on VSS, both at the bitmap register file,
       with the supplies fed at the 11 M9 pin shapes of each net
   * - power
     - 78.9 mW at TT on the sustained workload, 100% of pins annotated
   * - routing, drc, lvs
     - pass; the DRC deck ran on 85 of 425 windows, and 34,421 markers of
       17 rules that stock blocks also break were not judged
   * - equiv, rtl, gatesim
     - pass; 24 of 24 gate-level runs on the synthesised and final netlists
   * - mutants, coverage
     - 26 of 30 and 18 of 20 caught, 98.9% of lines and 98.5% of branches

The macros' timing and power rest on typical-only views and the locked
macro powers, so those figures are estimates.

The project's own checks ran after it. Scan shift passed on all eight
chains, the four-state run passed and its negative run failed as it must,
and the floorplan check passed. The target check missed four items::

    MISS  clk_core slow: insertion mean 462.7 ps, max 568.5 ps over 8334 registers, limit 400 ps
    MISS  clk_core slow: skew 180.0 ps, limit 60 ps
    MISS  clk_core slow: skew 70.6 ps over 134 port registers, limit 60 ps
    MISS  clk_core fast: skew 97.4 ps, limit 60 ps

The target check takes the port registers as the fan-out of the inputs and
the fan-in of the outputs and gives their whole spread, so it counts 134
registers and 70.6 ps where sign-off counts 148 and the distance from the
mean.

Every miss is a row of ``signoff/pending``. A second whole run on the same
database, with those rows, took 16 minutes and compared its figures with
``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN csch (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

What follows
------------

- Route the balanced tree of cts_2, which met setup and hold at global
  route, and run the whole sign-off again.
- The three slew misses and the last setup paths are for a repair stage on
  the routed database, which the flow does not have yet.
- Hold at FF has 1.8 ps of margin on the buffer-depth inputs, and IR drop
  on VDD is 2.79% against 3%. Neither fails, but neither leaves room for
  the ECO.
