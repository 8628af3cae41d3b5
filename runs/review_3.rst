review_3: the third review's cases on the RTL before and after the fix
=====================================================================

The third table of the design review lists five cases, T1 to T5, against
the changes made after the second review. Each got a directed part in one
of the bench's runs, and those parts ran on the RTL of f1b0a7d (the
freeze, 3eef8ef, plus flow changes only), on commit 41abc1d with the first
scheduler fix, and on the second fix that followed. The bench was built
with Verilator 5.046 from the committed testbench of 36e9f1d in each case.
The parts were first written as runs of their own and then folded into
existing runs, because the sign-off command takes at most 12 runs.

Before the fix the three reservation cases starve::

    BENCH FAIL [hotspot_rows] cycle 1023: sender 0 not granted for 300 cycles
    BENCH FAIL [hotspot_classes] cycle 1110: sender 64 not granted for 300 cycles
    BENCH FAIL [incast_window] cycle 789: sender 0 not granted for 128 cycles
    BENCH FAIL [reserve_tokens] cycle 6789: round 0: class 0 bank 0 has 16 grants in window 0 of 1000 cycles

.. list-table::
   :header-rows: 1

   * - Case
     - Part (run)
     - f1b0a7d
     - 41abc1d
     - Second fix
   * - T1, one class
     - bank 0 over four rows (``hotspot``)
     - fail
     - pass, longest gap 96 cycles
     - pass, 96
   * - T1, two classes
     - the same with two classes (``hotspot``)
     - fail, sender 64 never granted
     - pass, 96
     - pass, 96
   * - T2
     - one-row incast window (``incast``)
     - fail
     - pass, longest gap 64 cycles
     - pass, 64
   * - T3
     - class without refill (``pacing``)
     - fail, 16 grants per 1,000 cycles
     - pass, at least 125
     - pass, at least 125
   * - T4
     - core reset around the acknowledge (``core_reset``)
     - pass
     - pass
     - pass
   * - T5
     - ``DEFAULT_CAP`` raised over a held sender (``caplimit``)
     - pass
     - pass
     - pass

The first fix made a class read again any row that the bank mask had
emptied. The ECO revision's bench then hung in ``pacing``: a displaced read
kept bank 0 full for one more cycle exactly when the reserved row was read,
and from then on both classes re-read rows that only the reservation
closed, so the reserved row was never read again and no grant was made for
about 3,300 cycles. The base revision did not hang in 12 seeds, but nothing
in it prevents the same order of events under request traffic. The second
fix sets the pointer back only when the busy banks emptied the row. With it
all 12 runs pass on both revisions, and ``pacing`` passes on seeds 1 to 6
on both.

The base revision's mutant and coverage checks were run on 41abc1d
(passed, with four survivors over all modules and two in control, of the
kinds that mutants_1 describes; coverage passed). They were not run again on the second fix.
