review_7: a row that another class's reservation empties is read again
=======================================================================

Review case V5 left a row starving behind the reservations of another
class. In the directed shape, row 30 (class 0, senders in banks 3 and 5)
takes an ordinary reservation of a bank-5 column just before each read of
row 16 (class 1, sender 1077 in bank 5). Every read of row 16 is emptied by
the reservation alone, and the class-1 group pointer then moved on to row 4,
so row 16 came round again only after the next reservation of bank 5 had
been taken. The picks settled into an 11-cycle loop in which sender 1077 was
never granted.

Two repairs were tried in the scheduler harness (``tests/sched``) on top of
2c73189:

- A claim for every row that the reservation alone empties, as for a held
  column that meets another row's reservation. It passes V5 and the W1
  shapes, but fails 9 of 3,000 random shapes. In seed 1666 every sender is in
  bank 0 and three classes share it. Row 53 of class 2 is read once in each
  round of its class, each time just after row 18 of the same class has taken
  the single claim, so it never holds one.
- The rule that ships: the class of a row that a reservation of another
  class empties sets its group pointer back to that row, as it does for a row
  that the busy banks empty. A row that a reservation of its own class
  empties still moves on, because re-reading it keeps the class from ever
  reading the reserved row (T1). The class of the reserved row comes from the
  group-class table, which the reservation's token check already reads.

With the second rule the class of the reserved row reads that row on its
own, so the reservation ends within a few picks, and the waiting row is read
at its class's next pick. In the V5 shape, row 16 then finds bank 5 busy with
row 30's reserved pick, takes the next reservation itself and is chosen at
its following read.

Results
-------

Testbench, ``signoff run --only lock,design,bench,coverage,mutants`` on
97079ab (Verilator 5.046):

.. list-table::
   :header-rows: 1

   * - Revision
     - Bench
     - Lines / branches
     - Mutants / control
   * - base
     - 16 of 16 runs pass, the V5 part and random shape 15 among them
     - 98.65% / 98.23%
     - 27 of 30 / 18 of 20
   * - ECO
     - 16 of 16
     - 99.46% / 98.54%
     - 26 of 30 / 19 of 20

Scheduler harness (``make sched-sweep`` parts, and the same random shapes on
more seeds):

.. list-table::
   :header-rows: 1

   * - RTL
     - Random shapes
     - Full bank groups at 1 to 4 credits
     - Weights up to 255, 3,000 shapes
     - V5 shape
     - W1 shapes
   * - 2c73189
     - 8 of 3,000 fail
     - 1,500 pass
     - seed 383 fails
     - fail (1,049 of 1,048)
     - pass
   * - claim for every reservation drop
     - 9 of 3,000 fail
     - not run
     - not run
     - pass
     - pass
   * - 97079ab
     - 9,000 pass
     - 1,500 pass
     - seed 383 fails
     - pass
     - pass

Seed 383 of the heavy-weight shapes has one class of 113 senders in five
rows and banks reported full at random in 16% of cycles. Sender 1009 waits
1,929 class grants against a bound of 1,928 on both RTL versions. With the
bound raised fourfold, the longest wait over 60,000 cycles is 424 class
grants with no full banks, 1,155 at 10% and 1,999 at 16%, so the wait grows
with the rate of random full banks and does not come from the reservation
rules. It stays in the sweep as a listed miss.

Trial synthesis of 97079ab gave 56,096 cells (18,752 um2 with the macros)
and a starting utilisation of 52.3%, against 56,555 cells and 52.49% for
2c73189. The change itself is a few gates on the group-pointer enables, so
most of the difference is the timing-driven mapping.

What was not run
----------------

The gate-level runs of the bench come with the release run. The interface's
rule on picks that the reservation alone empties is unchanged: such a pick
still keeps its class unit.
