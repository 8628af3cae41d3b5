review_9: the class-unit rule for X1 and the reserved-row rule for X2
=====================================================================

The candidate of record review_8 returned a class's unit only at its
first reservation drop after each reload. It passed every part of ``make
sched-sweep`` of that time, which used at most three classes. Run at four
classes (``+classes=4``) and, with the harness's class count now a
parameter (``CLASSES=12 tests/sched/run.sh``), at ``NUM_CLASSES`` = 12, it
still failed the class-level bound in about 1% and 2% of the shapes. All of
these have every sender in one bank. After each grant the bank is busy for
two picks, the first of them takes the reservation, and the bank is then
open only to the reserved row. The class order falls in step with that
cycle, so one class reads only while another class's reservation stands.
It gets its unit back once per round and loses it at the second drop, and
in seed 147 (four classes at weight 1, all 19 senders in bank 1) class 2
made 1 grant against 344 for each other class.

Fix
---

A pick that another class's reservation alone empties now gives its unit
back while the class of the reserved row still holds units, and keeps it
otherwise, as a pick emptied by its own class's reservation does (62acd3e).
The class of the reserved row reads that row before the next reload, so
the reservation ends, and the class whose pick was dropped is picked again
until one of its reads finds the bank open, which breaks the lock step.
Keeping the unit when the reserved row's class has none left lets the
counters reload, which was the reason for keeping it at all (T1). The
units count those that drops and unmade grants are returning in the same
cycle. Without them (variant C below) a class that had just been dropped
for a busy bank read as having none, and one shape in 3,000 still failed.
The X2 part of the candidate (the reserved row is read again when its read
chose another column) is kept. The four ``drop_spared`` flops are gone.

Harness parts of ``make sched-sweep``, shapes failing:

.. list-table::
   :header-rows: 1

   * - Part
     - 8f597bd (release 1.4)
     - Candidate of review_8
     - 62acd3e
   * - Random shapes, 3,000
     - 17
     - 0
     - 0
   * - Full-bank credit shapes, 1,500
     - 0
     - 0
     - 0
   * - Weights up to 255, 3,000
     - 33
     - 0
     - 0
   * - Three classes in one bank, 800
     - 33
     - 0
     - 0
   * - The same at weights up to 255, 400
     - 9
     - 0
     - 0
   * - Four classes, 1,000 (new)
     - 28
     - 11
     - 0
   * - ``NUM_CLASSES`` = 12, 12 classes used, 1,000 (new)
     - 39
     - 23
     - 0
   * - The same at weights up to 255, 500 (new)
     - 34
     - not run
     - 0
   * - X2 shapes at 10% random full banks, 12 seeds each
     - 10 and 9
     - 0 and 0
     - 0 and 0
   * - One-cycle full pulses of X2 and X3
     - both fail
     - pass
     - pass
   * - Modes 4 to 7 (V5, W1, all senders)
     - pass
     - pass
     - pass

Two variants were run on the four-class and twelve-class parts before
62acd3e and not kept:

- A, the candidate with a claim left by every pick that another class's
  reservation empties: 7 of 1,000 four-class shapes failed, three of them
  on the per-sender bound.
- C, the rule of 62acd3e without the units being returned: 0 of 1,000
  four-class shapes, but 1 of 3,000 random shapes (seed 290) and 2 of 500
  twelve-class shapes failed.

The rate of random seed 5 of three classes is 0.875 grants per cycle on
both 8f597bd and 62acd3e (0.909 with the candidate). Each pick that finds
two banks busy and the third reserved gives no grant, and no rule of the
interface note covers such shapes, so X3's rate part stays open.

Synthesis
---------

Timing-driven mapping moves the cell area by tens of um2 for small RTL
changes. Five forms of the review_8 candidate, with the same function,
gave 7,663 to 7,718 um2 of standard cells after the scan swap, a starting
utilisation of 52.4% to 52.5% against the 52.5% that the fixed outline
allows. 62acd3e gives 55,372 cells after synthesis (18,690 um2 with the
macros) and 7,568 um2 after the scan swap, so the starting utilisation is
52.1% (19,553 um2 in 37,497 um2), against 52.3% for release 1.4.

The block's own bench on 62acd3e with the bench of 8f597bd, by ``signoff run
--only lock,design,bench,coverage,mutants``: bench 16 of 16, coverage and
mutants pass, with the survivors of release 1.4 (18, 19 and 20, control 98
and 99).

Bench parts and their traffic patterns
--------------------------------------

The bench's ``remap`` test now starts with parts for X1 to X3 at the ports
(commits 8f9e25a and e1c8088): the X1 shape with requests taken before
and under grants, and the X2 and X3 shapes under three patterns each of
background credit returns of 0 and sender resets to idle senders of the
same banks (39% and 11% of cycles). Each part checks the class-level and
the per-sender bounds. All three fail on 8f597bd and pass on 62acd3e in
their own patterns. They first ran as a thirteenth bench test, which the
sign-off design check refuses (``bench/runs: 13 runs (at most 12)`` in
release_9), so they moved into ``remap``.

``make classes-sweep`` runs the same parts under 180 more patterns (seeds 1
to 180, three to a run). On 62acd3e 12 of its 60 runs fail, each in one X3
pattern and never in the first of its run::

    FAILED seeds 37: BENCH FAIL [classes] cycle 92021: rows alternating, traffic seed 38: sender 0 granted after 4950 grants of class 0, bound 1424

A trace of seed 38 (state every cycle from 82,020, then every 1,000
cycles) shows the cause. A one-read reservation of class-1 row 7, column 0,
started from a claim, stands from before cycle 82,020 to about 91,900.
Class 1's group pointer is at row 10 when it starts and moves one row per
class-1 pick, about every 256 cycles at weights 255 and 1, until it comes
round to row 7. Meanwhile every read of class-0 row 0, whose only sender is
in bank 0, is emptied by the reservation alone and read again at the next
class-0 pick, so class 0 alternates between row 0 and its other rows and
half the picks give no grant (4,976 grants in 10,000 cycles). The trace does
not show why the claim started while the pointer was past its row. A
one-read reservation that ends when its class reads another row, or a claim
that always sets the pointer, is the next thing to try. It is not done, so
the ``classes-sweep`` row stays in ``signoff/pending``.

Seen in the bench runs and not mended:

- The background pattern depends on the cycle at which each part starts,
  and the sign-off runs reseed the bench's other random draws, which move
  the register writes. Over ``+verilator+seed`` values 1 to 40 with the
  bench's own patterns, 62acd3e failed X3 once (seed 26), and so did its ECO
  revision. The sign-off runs of release_9 (seeds 1 to 3 and the all-ones
  run) passed.
- In a trace of seed 104 the standing one-read reservation is of row 11
  after class 1 read that row and chose sender 705 while the reserved
  sender 704 stayed eligible. The X2 rule (read the reserved row again)
  leaves out one-read reservations.
- At weights 255 and 1, class 1 makes too few grants in the X2 and X3
  windows to reach its per-sender bound, so only class 0's senders are held
  to it there. Waits that start while requests still arrive are counted
  from 300 cycles after the last request.
- On 8f597bd, X1 and X2 failed for all 40 bench seeds and X3 for 20 of them.
