review_6: a reservation left on an inactive row, and the reservation turn
=========================================================================

Two faults of the in-row pick of 5a3535f were reported with inputs that
fail from reset. In the first, a claim became a one-read reservation in the
same cycle in which a read of its row chose the claimed column without it
and left the row inactive. No pick reads an inactive row, so the
reservation was never ended and its bank stayed closed for good. The second
is review case V5 as a shape of seven senders: row 30 (class 0) takes an
ordinary reservation of a bank-5 column just before each read of row 16
(class 1), and every read of row 16 is emptied by the reservation alone.

Both inputs are now directed parts of the ``hotspot`` run:

- four banks of eight rows at two credits (rows 13, 27, 30, 31, 54, 56, 57
  and 58, every column in banks 2 to 5, ``BDP`` 0x7FFFFF, ``DEFAULT_CAP``
  0xFFFF), then every sender at one credit, each checked for every grant
  within 4,000 and 12,000 cycles and for no sender left eligible
- a class-1 row in a reserved bank (senders 1931, 1933, 1949 and 1965 in
  class 0, 259, 275 and 1077 in class 1, 100,000 requests each taken with
  ``CTRL`` at 0, weights 1), 8,000 cycles, each sender held to 8 x N +
  1,024 grants of its own class as the interface note states it

A testbench of the scheduler alone was also written (``tests/sched``, run
by ``make sched-sweep`` outside CI and sign-off). It models a bank as a
fixed four-cycle result with the sender's outstanding count, random full
banks, class tokens and weights, and holds every sender to the same bound
in grants of its class. It drives its inputs at the falling edge, because
the design's clock gates make inputs changed at the rising edge race with
the registers (an earlier build that did so moved ``GROUP_CLASS`` writes to
the wrong group).

The reservation turn
--------------------

The first repair (2ba7f88) replaced the one-read reservations and the claim
by one request bit per row and a round robin over the rows that ask, with
the class of the reserved row reading only that row. It passed both new
parts, random shape 15 (longest gap 110 cycles) and every other bench part
on both revisions, and the harness's 3,000 random shapes. Three things
stopped it:

- Synthesis gave 59,135 cells against 55,036 (19,100 um2 against 18,650),
  a starting utilisation of 53.3%, outside the 52% within 0.5 points that
  the fixed outline allows.
- An independent reading with a harness of its own gave W1 (design review):
  a reservation of a weight-1 class stands until that class's next pick, a
  whole round of a weight-255 class later, while a full row's pointer stays
  on its column in the reserved bank. Sender 0 waited 4,335 class-0 grants
  against a bound of 1,536 (66 on 5a3535f).
- With two classes, bank 0 over four rows gave 1,715 grants in 6,000 cycles
  against 2,000.

A second form (cb40a80) finds the next turn a cycle ahead, moves the group
pointer of the reserved class to the reserved row and puts it back when the
reservation ends, and serves the reserved class with its counter at 0. It
passes W1, but the class that holds reservations gets grants beyond its
weight (10,556 class-2 grants against 142 of class 1 at equal weights in
harness shape 6, and 18,180 against 15,448 in the V5 shape), and it
synthesised to 57,497 cells (about 52.8%). Neither was kept.

The repair that ships
---------------------

2c73189 keeps the rule of 5a3535f and adds two end conditions: a
reservation ends at a read of its row that leaves the row inactive, and a
claim is dropped at such a read, also in the cycle in which it would become
the reservation. Reading the ``active`` bit of the reserved row instead cost
about 2,000 cells in the timing-driven synthesis and a starting utilisation
of 52.6%. The shipped form synthesises to 56,555 cells (18,818 um2) and
starts at 52.49%.

Testbench, ``signoff run --only design,bench`` (Verilator 5.046, seed 1):

.. list-table::
   :header-rows: 1

   * - RTL
     - Four banks at two credits, base / ECO
     - Class-1 row in a reserved bank
     - Random shape 15
   * - 5a3535f
     - pass / fail (senders 3747 and 3763 left with 1 outstanding, 1 in flight)
     - fails on both (sender 1077, 1,049 class-1 grants, bound 1,048;
       class 0 2,916 grants, class 1 1,461)
     - fails on both
   * - 2ba7f88
     - pass / pass
     - pass on both (longest gap 5 class-0 and 3 class-1 grants; 2,292
       grants each)
     - pass (110 cycles)
   * - 2c73189
     - pass / pass
     - fails on both, as 5a3535f
     - fails on both

Scheduler harness (``tests/sched`` at 2c73189 run on each RTL; shapes 6 and
7 are the two cases of W1):

.. list-table::
   :header-rows: 1

   * - RTL
     - Random shapes 1 to 3,000
     - Full bank groups at 1 to 4 credits, 1,500 shapes
     - Shape 4 (four banks, two credits)
     - Shape 5 (V5)
     - Shapes 6 and 7 (W1)
   * - 5a3535f
     - 15 fail
     - 9 fail (hang)
     - pass
     - fail (1,049)
     - pass
   * - 2ba7f88
     - pass
     - pass
     - pass
     - pass
     - fail (1,537 of 1,536 and 9,217 of 9,216 when stopped)
   * - cb40a80
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 2c73189
     - 8 fail (V5 family)
     - pass
     - pass
     - fail (1,049)
     - pass

The harness does not reproduce the exact cycles of the first input (its
shape 4 passes on 5a3535f), so the hang is shown there by the full bank
groups at one to four credits, and in the bench by the ECO revision.

Open
----

V5 stays open on both revisions and is listed with the bench, coverage,
mutants and the hotspot items of gate simulation. A fix needs the one
reservation shared among rows that wait for it without closing a bank for
a weighted round and without grants beyond a class's weight, within the
cell budget of the fixed outline. The second form was not read by a
reviewer. The project's testbench has no part with weights above 1 against
hot banks, W1 is covered only by the harness.
