review_5: held row pointers that never meet a free bank (V1, V2)
================================================================

The fifth review traced the in-row pick of 0663841 by hand and found two
more row shapes in which eligible senders of a served class are never
granted (V1 and V2 of the design review's fifth table). Both come from the
U1 rule holding a masked column for one read only: a column whose bank is
busy again at the next read of its row gets no reservation while the row
still has another choice.

Three parts were added to the ``hotspot`` run, each with the setup of the
review (class 0 only, ``DEFAULT_CAP`` 0xFFFF, ``BDP`` 0x400000, 100,000
requests per sender taken with ``CTRL`` at 0, no credit returns) and each
sender held to the bench's sweep bound of 8 x eligible senders + 1,024,
counted in cycles:

- rows 0 and 1 at columns 0, 8, 9 and 10, for 2,500 cycles (bound 1,088)
- rows 0 and 1 full and row 2 at 128, 136, 144 and 152, for 3,500 cycles
  (bound 2,080)
- 16 random sparse shapes from seed 1: two to eight distinct rows, one to
  three banks, one to five columns per row in those banks, each for 8 x N +
  1,500 cycles, with the senders reset and the totals checked after each

The bench was built with Verilator 5.046 (the sign-off command's flags),
seed 1. ``+shape_seed`` and ``+shape_trials`` change the random part for
runs outside sign-off.

Before the fix
--------------

The RTL of 0663841 with the new testbench fails all three parts on both
revisions. The base revision's lines (the ECO revision's are the same
senders, a few cycles earlier)::

    BENCH FAIL [hotspot] cycle 56256: sender 8 not granted for 1088 cycles
    BENCH FAIL [hotspot] cycle 56256: sender 72 not granted for 1088 cycles
    BENCH FAIL [hotspot] cycle 57344: sender 8 eligible and not granted while class 0 made 1536 grants (limit 1088)
    [hotspot] cycle 58358: rows 0 and 1 at columns 0, 8, 9 and 10: longest gap 1089 cycles, bound 1088
    BENCH FAIL [hotspot] cycle 60646: sender 0 not granted for 2080 cycles
    BENCH FAIL [hotspot] cycle 60646: sender 8 not granted for 2080 cycles
    ...
    BENCH FAIL [hotspot] cycle 60646: sender 120 not granted for 2080 cycles
    BENCH FAIL [hotspot] cycle 61440: sender 0 eligible and not granted while class 0 made 2560 grants (limit 2080)
    BENCH FAIL [hotspot] cycle 69385: sender 2672 not granted for 1184 cycles
    [hotspot] cycle 70570: row shape 2, row 41: 48 47 0 row 12: 31 37 row 7: 21 16 ... longest gap 1185 cycles, bound 1184
    BENCH FAIL [hotspot] cycle 76682: sender 1653 not granted for 1128 cycles
    [hotspot] cycle 77873: row shape 5, row 28: 61 row 43: 13 46 30 59 19 ... longest gap 1129 cycles, bound 1128
    BENCH FAIL [hotspot] too many errors, stopping

Both directed parts starve the senders that the review named: 8 and 72 in
V1, and all 16 bank-0 senders of rows 0 and 1 in V2. Random shapes 2, 5 and
7 fail, and the run stops at its error limit in shape 8.

Fix
---

A column passed over only for the bank mask now holds the row pointer until
it is chosen. When the mask passes over the held column a second time, the
row takes the bank reservation for that column although it still has a
choice, and its class sets its group pointer back to the row, so the row is
read again at the class's next pick and the bank is closed for about two
cycles. That reservation ends at the read in any case, and if the column is
still blocked there (a full write buffer), the pointer moves past it.

Four earlier versions failed other parts, and each failure set the next
step:

.. list-table::
   :header-rows: 1

   * - Version
     - Result
   * - Column held until chosen, reservation on the second pass, kept until the reserved sender is chosen
     - V1, V2 and the shapes pass. The T3 part of ``pacing`` fails on both revisions, 12 to 30 grants per 1,000 cycles to bank 0 against at least 60: with 62 active rows a reservation waits up to 62 cycles for its row, and the bank is closed all that time
   * - As above, reserving only on the third or fourth pass
     - The third pass still fails T3 (14 to 30). The fourth passes the base revision, but the reservation still closes a bank for a whole round of the class, so no threshold was kept
   * - Reservation on the second pass with the row read again at the class's next pick
     - T3 still fails (28 grants). A trace of the scheduler showed the reread meeting a full write buffer, after which the reservation (row 59, column 6) stood from cycle 21,224 past 21,280
   * - As above, the reservation ending at the reread
     - The base revision passes every run. The ECO revision's starved-bank part of ``incast`` fails (sender 689 not granted while class 0 made 9,298 grants, limit 9,184): the pointer stayed on a column behind a full bank and the row kept choosing the columns just after it
   * - As above, holding only columns whose bank is not full
     - V1 and V2 fail again, because a bank reports full for about two cycles after every pick of it
   * - Final: as the fourth version, and the pointer moves past a column still blocked at the reread
     - Every run passes on both revisions

After the fix
-------------

All twelve runs pass on both revisions (``signoff run --only design,bench``
of each configuration), and the base revision's coverage and mutant checks
pass. The ECO revision's mutant check stays at 25 of 30 with the same
survivors.

.. list-table::
   :header-rows: 1

   * - Part
     - 0663841, base / ECO
     - After, base / ECO
   * - V1 rows, longest gap (cycles)
     - 1,089 / 1,089 (8 and 72 starved)
     - 12 / 12
   * - V2 rows, longest gap (cycles)
     - 2,081 / 2,081 (16 senders starved)
     - 240 / 352
   * - 16 random shapes, longest gap (cycles)
     - shapes 2, 5 and 7 fail, stopped in 8
     - 160 / 144
   * - 600 more shapes per revision (seeds 2 to 21, 30 each), longest gap
     - not run
     - 178 / 178
   * - T1 rows (``hotspot``), longest gap (cycles)
     - 96 / 96
     - 96 / 96
   * - T2 and U1 windows (``incast``), longest gap (cycles)
     - 64 and 128
     - 64 and 128
   * - T3 (``pacing``), fewest bank-0 grants per 1,000 cycles
     - 124 / 124
     - 117 / 117
   * - ECO starved-bank part, grants per 1,500 cycles
     - 1,314 to 1,318
     - 1,274 to 1,280

The ECO revision's starved-bank rate falls by about 3%, because a
reservation taken on the second pass closes a bank that would otherwise be
free. The part's bound still holds.

Placement
---------

The RTL was synthesised and placed in a build folder of its own (``make
place``, 8 threads). Synthesis gives 56,241 cells against 55,220 in
release_5. The G1 and reservation registers were read with placement
parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst setup slack (ps)
   * - ``u_sched.row_pointer``
     - -24.3
   * - ``u_sched.pointer_held``
     - -19.2
   * - group arbiter pointers
     - -6.1
   * - ``u_sched.reserve_*``
     - +17.0
   * - whole design
     - -24.3 (release_5's placement: -28.2)

All start at the G1 row register (``cmd_sender[7]_reg``), as in release_5,
whose repair closed the same path family to +5.3 ps after routing.

Independent reading of the fix
------------------------------

Before the release run, the fix of 6e954c1 was read by a reviewer who had no
part in it, against the cases of the design review's fourth and fifth
groups. The reviewer built a harness of the scheduler alone (the RTL of
``csch_sched`` with a behavioural bank whose full flag covers the two cycles
after each command) and repeated the earlier reviews' figures on 0663841
with it. It reported two serious faults, both also seen in the bench:

- Fault B: a one-read reservation can be spent by a read of its row that G0
  had already picked, while the bank is still busy from an earlier pick. Row
  0 at sender 8, row 1 at 72 and 73 and row 2 full: all eight bank-0 senders
  of row 2 are never granted, on 0663841 as well (bench: ``sender 128
  eligible and not granted while class 0 made 2048 grants (limit 1560)``).
- Fault A: a held column that meets a reservation of another row keeps the
  pointer, and a class-1 row with only bank-0 senders takes the reservation
  again each time it ends. Row 0 at senders 0 to 3 (class 0) and row 1 at
  64, 72, 80 and 88 (class 1): senders 0 and 3 are never granted, against
  only sender 0 on 0663841. With row 0 full, 62 senders starve (8 on
  0663841).

Its harness also drew 1,500 random shapes of two to eight rows, half of
them over two classes: 226 failed on 6e954c1 and 1,027 on 0663841, every
one it read being fault A or B. The reviewer found the rest of both groups'
cases held (U1, three, four and eight full rows, the one-row incast, rows
in banks 0, 1, 0, 1, two classes at weights 3 and 1, the wrap at column 63,
T3's class without tokens), and did not work the cases with credit returns,
caps or overcommit limits, group-class moves, a core reset while a pointer
is held, or the timing of the new group-pointer term.

Second fix
----------

Commit 5a3535f changes three things, each judged with the reviewer's
harness (1,500 random shapes and the named cases) and then with the bench:

- A one-read reservation is spent only at a read of its row that comes after
  the bank's last pick (``bank_picked``, the two previous picks without the
  full flag). A read of the row while the bank is still busy keeps the
  reservation and reads the row again. This closes fault B.
- A held column that meets another row's reservation leaves a claim (row,
  column and class). When the reservation ends, the claim becomes the next
  one-read reservation, and its class reads the row again. A claim is
  dropped when its row picks with no reservation in its way. This closes
  fault A.
- At the read that spends a one-read reservation, the pointer moves past only
  the reserved column itself.

.. list-table::
   :header-rows: 1

   * - Harness result (1,500 random shapes)
     - 0663841
     - 6e954c1
     - 5a3535f
   * - Shapes with a sender over the bound
     - 1,027
     - 226
     - 4
   * - Fault A, row 0 at 0 to 3 (longest gap, cycles)
     - sender 0 starved
     - senders 0 and 3 starved
     - 20
   * - Fault A with row 0 full
     - 8 starved
     - 62 starved
     - 256
   * - Fault B
     - 8 starved
     - 8 starved
     - 216

Two of the four shapes left are over the harness's bound in cycles only
(1,896 and 1,784 cycles against 1,648 and 1,640, with the grants shared by
two classes), and their senders are granted. The other two (seeds 676 and
1,231) starve a row whose candidates sit in a bank that rows of another
class keep reserved, so that each of its reads is dropped by the
reservation alone. Both fail in the same way on 0663841 and 6e954c1. Three
attempts at this family were judged with the harness and not kept: a claim
also for a row that the reservation empties (8 shapes failed, and a claim
that became a reservation without a reread left it standing while its class
cycled on dropped rows), the same with a timeout of eight cycles on one-read
reservations (24), and the same with such claims kept as ordinary
reservations (16).

The bench's random part now draws every second shape over two classes of
weight 1, with the bound in cycles doubled, and the two review cases are
directed parts. On 5a3535f every run passes on both revisions except
``hotspot``, where random shape 15 (rows 28, 56, 53 and 19 in class 1, rows
41 and 59 in class 0, banks 1 and 3 only) starves all four senders of row
19, on both revisions::

    BENCH FAIL [hotspot] cycle 127962: sender 1259 not granted for 2288 cycles
    BENCH FAIL [hotspot] cycle 127983: sender 1251 not granted for 2288 cycles
    BENCH FAIL [hotspot] cycle 128007: sender 1257 not granted for 2288 cycles
    BENCH FAIL [hotspot] cycle 128018: sender 1217 not granted for 2288 cycles

The harness starves the same row with the RTL of 0663841, 6e954c1 and
5a3535f, so the shape shows a fault that the earlier benches did not reach,
not one that the fix made. It stays in the bench as a listed miss.

.. list-table::
   :header-rows: 1

   * - Part (bench, 5a3535f)
     - Base
     - ECO
   * - V1 rows, longest gap (cycles)
     - 12
     - 12
   * - V2 rows
     - 240
     - 352
   * - Fault B rows
     - 200
     - 200
   * - Fault A rows, row 0 at 0 to 3 / row 0 full
     - 20 / 256
     - 20 / 256
   * - T3 (``pacing``), fewest bank-0 grants per 1,000 cycles
     - 123
     - 123
   * - ECO starved-bank part, grants per 1,500 cycles
     - \-
     - 1,273 to 1,282
   * - Random shapes
     - shape 15 fails
     - shape 15 fails

Not run
-------

- The second fix was not read again by a reviewer before the release run.
- Placement of 5a3535f was read only in the release run.

- The 0663841 RTL was not run with more random seeds.
- The random part draws rows of one class only, with no credit returns.
  V1 with returns was not worked.
