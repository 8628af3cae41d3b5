review_8: cases X1 to X3 against the V5 repair, and a candidate that misses the outline
========================================================================================

One more reader took the RTL of 97079ab (the V5 repair, record review_7),
the interface note, the plan and the design review, and worked cases
through them with a copy of the scheduler harness. The reader found no
deadlock, no bank closed for good, and no loss of rate with all 4,096
senders eligible (19,995 grants in 20,000 cycles), and the lone sender is
granted every 6 cycles. Three faults were shown (design review X1 to X3):

- X1. A class whose one pick in each round of the class counters meets
  another class's reservation makes almost no grants. Every pick that the
  reservation alone empties keeps its class unit, so the class never picks
  again before the next reload. In random seed 385 (three classes at weight
  1, every sender in bank 5) class 0 made 1 grant in 60,000 cycles against
  8,580 and 8,576. The per-sender bound counts grants of the sender's own
  class, so the harness did not see it. It fails on 2c73189 too.
- X2. A read of the reserved row that meets its bank full for one cycle
  chooses another column, and the reservation then stands until that class
  comes round to the row again: 10,241 cycles with 40 rows in the class.
  It fails on 2c73189 too.
- X3. The V5 repair keeps a class on a row that another class's reservation
  empties, so a class picked in back-to-back cycles alternates between that
  row and the next, and in sparse shapes the rate falls (random seed 5 of
  three classes from 0.996 to 0.872 grants per cycle).

The harness now has a class-level check (a class with an eligible sender
is granted within W + 1,024 grants of the block, W the sum of the weights),
shape files (``tests/cases/sched``) and a one-cycle full pulse at a read of
the reserved row. These parts fail on the release RTL and stay in ``make
sched-sweep`` as listed misses.

Candidate
---------

The reader's sketch, written into ``rtl/csch_sched.sv`` of 97079ab and not
committed as RTL::

    drop_keep_q <= reserve_drop & drop_spared[g1_class];
    assign reserve_passed = g1_valid & reserve_here & ~reserve_once & chosen_found
                            & (chosen_column != reserve_column) & row_bits[reserve_column];
    // group pointer set back to g1_row also on reserve_passed
    // drop_spared[c]: cleared at each reload, set by a reservation drop of class c

The first reservation drop of a class after each reload gives its unit
back and later ones keep it (X1), and a read of the reserved row that
chose another column while the reserved sender stays eligible reads the
row again at its class's next pick (X2).

.. list-table::
   :header-rows: 1

   * - ``make sched-sweep`` part
     - 97079ab (release)
     - Candidate
   * - Random shapes, 3,000
     - 17 fail (class wait)
     - pass
   * - Full bank groups at 1 to 4 credits, 1,500
     - pass
     - pass
   * - Weights up to 255, 3,000
     - 33 fail (seed 383 among them)
     - pass
   * - Three classes in one bank, 800
     - 33 fail
     - pass
   * - Same at weights up to 255, 400
     - 9 fail
     - pass
   * - X2 shapes at 10% random full banks, 12 seeds each
     - 10 and 9 fail
     - pass
   * - X2 and X3 shapes with one full cycle
     - fail (sender 176, 1,545 class grants against 1,544; sender 206,
       1,425 against 1,424)
     - pass
   * - V5 and W1 shapes, four banks at two credits
     - pass
     - pass

Trial synthesis of the candidate gave 56,807 cells (18,839 um2 with the
macros) against 56,096 (18,752 um2) for 97079ab. The floorplan check read a
starting utilisation of 52.5% (19,703 um2 of cells and macros in 37,497
um2), which misses the fixed outline's 52% within 0.5 points by 17 um2. The
logic itself is four flops and a few gates, so most of the 87 um2 is the
timing-driven mapping of the changed cones. The candidate was therefore not
put into the release, and it was not run in the project's bench. The
reader's own runs also showed that one reservation can still last 12,801
cycles when the full cycle is timed at every read of the reserved row, and
one random shape lost 10% of its rate with the X1 change alone.

What was not run
----------------

The candidate was not laid out and not run in the bench, coverage or
mutant checks. The interface note and the plan describe the release RTL.
