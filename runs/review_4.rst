review_4: two rows locked into alternate columns (U1)
=====================================================

The fourth review of the design review found that two rows of one class
that G0 alternates lock into alternate columns, so that half of their
senders are never granted. A two-row part was added to the ``incast`` run's
window part (senders 0 to 127, 100,000 requests each, BDP 8,192, returns 200
to 400 cycles after each grant, every sender granted in every 256 cycles and
one grant per cycle for 4,000 cycles) and ran it on both revisions. The RTL
under ``rtl/`` had not changed since 165c423, the release 1.0 scheduler, so
the "before" runs used that RTL with the new testbench. The bench was built
with Verilator 5.046, seeds 1 to 3 for every run, then seeds 4 to 8.

Before the fix
--------------

The part fails on both revisions of 165c423 at the first window boundary,
with every even sender of row 0 and every odd sender of row 1 starved::

    [incast] cycle 10652: row 0 incast: longest gap 64 cycles
    BENCH FAIL [incast] cycle 12932: sender 0 not granted for 256 cycles
    BENCH FAIL [incast] cycle 12932: sender 2 not granted for 256 cycles
    ...
    BENCH FAIL [incast] cycle 12932: sender 62 not granted for 256 cycles
    BENCH FAIL [incast] cycle 12932: sender 65 not granted for 256 cycles

The review expected sender 1 to be the first one starved. Which of the two
column sets a row keeps depends on the phase in which the rows start, and
here row 0 keeps the odd columns.

Fix
---

The row pointer now stays on the first eligible column that the search
passed over only for the bank mask, and a flag per row lets it stay only
once before it moves past the choice again. The search order already gives
that column: it is the first pick of the blocked search that ``G1`` runs
for the reservation, and the round-robin module now also says whether a
pick wrapped past column 63, so the two picks' order is a 6-bit compare.

Two other versions were run first and failed:

- The pointer stayed on the masked column for as long as it stayed masked.
  The ECO revision's ``incast`` run then failed in its starved-bank part
  (``sender 72 eligible and not granted while class 0 made 9464 grants``),
  because a bank that is full for many cycles held the pointer of a mixed
  row, and the row's picks kept to the few columns just past it.
- The pointer stayed only for the banks of the two previous picks, not for
  full banks. The two-row part then failed on the base revision with a
  longest gap of 257 cycles, because the full flag closes a bank in the two
  cycles after its command, so most of the skipped columns were masked by
  it and not by the previous picks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Part (run)
     - 165c423 base
     - 165c423 ECO
     - Fix, base
     - Fix, ECO
   * - Two rows, U1 (``incast``)
     - fail, sender 0 and every second sender after it
     - fail, the same
     - pass, longest gap 128 cycles
     - pass, 128
   * - One row, T2 (``incast``)
     - pass, longest gap 64 cycles
     - pass, 64
     - pass, 64
     - pass, 64
   * - Bank 0 over four rows, T1 (``hotspot``)
     - pass, longest gap 96 cycles
     - pass, 96
     - pass, 96
     - pass, 96
   * - Class without refill, T3 (``pacing``)
     - pass, at least 125 grants per 1,000 cycles
     - pass, 125
     - pass, at least 124
     - pass, 124
   * - Bank at cap 2 (``caplimit``, ECO part)
     - \-
     - pass, fewest 500 in 2,000 cycles
     - \-
     - pass, 500
   * - Sustained workload (``workload``)
     - 1,000 grants per 1,000 cycles
     - 1,000
     - 1,000
     - 1,000

All 12 runs pass on both revisions with the fix, seeds 1 to 8. The sign-off
command's bench, coverage and mutant checks of the base revision pass on the
new RTL (``signoff run signoff/csch.toml --only lock,design,bench,coverage,mutants``,
10 min 34 s), with the same base survivors (18, 19, 20 and 24) as before.

Timing at placement
-------------------

The pointer update sits at the end of the ``G1`` pick. On the placed
database of the new RTL, before the clock-tree stage's repair, the worst
path into a row pointer register starts at the pick register of the
previous cycle, runs through the in-flight compare and the pick and ends at
``u_sched.row_pointer[50][3]_reg`` with -9.2 ps, against +35.6 ps into the
same registers on the placement of 165c423. The last three gates of the
path are the row-select and pointer multiplexers, with fanouts of 7 to 11
at 97 to 128 ps each. The clock-tree stage's setup repair takes it up. On
that stage's database of the released tree, read the same way (ideal clocks,
placement parasitics), the worst path into a row pointer has +74.3 ps.
