Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan and who worked concrete cases through it.
The first review gave R1 to R10, which the plan took in before any RTL. The
second gave S1 to S5, which changed the grant pipeline (a holding stage G4 and
per-row pointers), the bank choice (a reservation) and the register-port
crossing. Each row names the failing case, its severity, the fix, and the
testbench run (``+test=NAME``) or flow run that covers it.

The fixes for S1 to S5, the ``listed`` bit of the sender state, the
reservation's release rule and the register-port reset rules came after the
second review. A third review worked cases through them from the
requirements, the plan, the interface note and this table, and gave T1 to
T5. Each T case got a directed part in the run named, which was run on the
RTL before and after the fix. A fourth review read the scheduler after the
T1 to T3 fixes and the ECO revision's bank port rule and gave U1, which got
a directed part in the same way. A fifth review traced the in-row pick after
the U1 fix by hand and gave V1 and V2. The first fix for them was read by
one more reviewer before the release run, with a harness of the scheduler
alone, and gave V3 and V4. Its random shapes over two classes, also in the
bench now, show V5 (record review_5). A reservation taken in turn by the
rows that ask for it (2ba7f88) passed V5, and one more reader gave W1 against
it, so the rule of 5a3535f was kept (record review_6). V5 was then fixed in
the group-pointer rule (record review_7), and one more reader, with a
harness of the same kind, gave X1 to X3 against that RTL. X1 and X2 also
fail on 2c73189. Both were fixed in 62acd3e (record review_9), which also
passes X3's harness shape, while X3 at the ports still fails under some
traffic patterns and stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - All senders active after init, pointers aligned. The first 64 picks
       all land in bank 0, its write buffer fills and the bank falls to one
       grant in two cycles.
     - serious
     - G1 masks the banks of the two previous choices and any full bank, so
       a bank takes at most one grant read in three cycles. 2-entry write
       buffer.
     - ``workload`` from reset, ``hotspot``
   * - R2
     - Only group 0 active. Clearing the summary bit at G0 halves the rate of
       the group and of a one-group class.
     - serious
     - A pick leaves the summary set. G1 clears active[g] only when the row
       less the in-flight senders and the chosen one is empty.
     - ``incast``
   * - R3
     - A request-path set of sender 600 lands in the cycle in which G0 reads
       row 9. G1 sees the old row, clears the summary and strands the sender.
     - serious
     - The bitmap write of the previous edge is bypassed into the G1 row, and
       a set of active[g] wins over a clear.
     - ``lone`` (set in the pick cycle of its row)
   * - R4
     - ECO revision: a request takes the bank port from a grant read, and the
       grant's state is computed from the wrong word.
     - serious
     - Results carry made and eligible-after separately. A displaced read is
       held and done in the next cycle, and a grant not made is returned and
       picked again. The ECO touches only the port arbiter.
     - ECO revision bench (not built yet)
   * - R5
     - Cap of one credit and one-unit returns need two bitmap writes per
       grant on the single write port, so the rate settles at 0.5.
     - serious
     - Grant-path writes first, request-path writes in a merging queue that
       stalls the banks when full. The interface note states the bound of one
       eligibility change per cycle.
     - ``caplimit``
   * - R6
     - Group 9 moves from class 2 to class 5 in traffic and ends up served by
       both classes.
     - serious
     - The summary is the AND of one active bit and a registered one-hot
       class table, so a table write moves the group in the next cycle.
     - ``remap``
   * - R7
     - A credit return after a core reset, or a duplicated one, wraps the
       sender's credit in flight and the block total, and the port stops.
     - serious
     - Returns are clamped at the sender's credit in flight, the clamped
       amount leaves the block total and ``STAT_CLAMPED`` counts them. A
       sender reset releases its credit in flight.
     - ``returns``, ``core_reset``
   * - R8
     - A CSR reset alone during a slow indirect write. The late acknowledge
       of the write completes the next access with stale data.
     - serious
     - The core cancels an access whose request level falls before it is
       acknowledged, and a new access starts only after the old handshake
       has closed.
     - ``csr_reset``
   * - R9
     - Tokens charged at G5 but tested at G0 let five grants leave on one
       token.
     - moderate
     - Tokens are charged at G0 and returned at G5 if the grant is not made.
     - ``pacing``
   * - R10
     - 14 um bank channels hold about 640 um2 of cells each at 76% density.
     - moderate
     - Channels of about 20 um, the FIFO and output queue in the north band,
       outline from the first synthesis.
     - placement run record (channel density and congestion map)
   * - S1
     - One class: senders 0, 8, 16 (bank 0), 64 (bank 0) and 130, 138, 146
       (bank 2). Each time group 1 comes round, bank 0 was chosen the cycle
       before, so sender 64 never gets a grant while the others have demand.
     - serious
     - G1 reserves a sender that only the bank mask blocks. Other choices
       avoid its bank until it is chosen or found not eligible.
     - ``hotspot`` (the seven senders above)
   * - S2
     - ECO revision, only sender 0 eligible, returns for bank 0 every cycle.
       Each lost read adds 6 cycles to the re-grant gap (12 against 7), and
       with all senders active each loss costs a grant slot for good.
     - serious
     - The base pipeline has a holding stage G4. A displaced read is held and
       done in the next cycle, never displaced twice, and its result returns
       at the same stage, so the gap stays at 6 and no slot is lost.
     - ``lone`` (base), ECO revision bench (not built yet)
   * - S3
     - ECO revision: a grant that loses its read has no valid eligibility,
       and a 0 would strand the sender. In the base netlist the loss signal
       is constant and synthesis removes the logic behind it.
     - serious
     - A displaced read is held and done in the next cycle, so every grant
       read returns a valid eligibility. The bank port arbiter is its own
       module and is kept as a hierarchy in synthesis, so the base netlist
       keeps the held-read path that the ECO revision drives.
     - ECO revision bench (not built yet)
   * - S4
     - One shared in-row pointer with all senders eligible: group g always
       gets column g, and 4,032 senders wait while the throughput figure
       reads 1,000.
     - serious
     - One 6-bit pointer per row, with its update forwarded when one row is
       picked in consecutive cycles.
     - ``workload`` (every sender drained to zero)
   * - S5
     - A core reset alone while a read's acknowledge is crossing to
       ``clk_csr``. The core clears its acknowledge and read data, and the
       front end completes the read with 0.
     - serious
     - The acknowledge level and the read-data holding register are kept out
       of the core reset, and the acknowledge falls only after the request
       level. An access acknowledged before a core reset completes with its
       data.
     - ``core_reset`` (a read open across the reset)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - One class, only bank-0 senders: row 0 holds 0 and 8 to 56, row 1
       holds 64, rows 2 and 3 hold eight each. Row 1 reserves 64, row 3's
       choice is emptied by the reservation alone, which ended it, and row
       0 took bank 0 again. Sender 64 and rows 2 and 3 were never granted.
       With two classes of two rows each, the group pointers fell into
       step with the bank and two rows were never chosen.
     - serious
     - The end rule is gone. A pick that the reserved bank alone empties
       keeps its class unit, so the class counters still reload, and a
       class whose row the busy banks empty reads that row again at its
       next pick. A first version did that for rows that the reservation
       emptied too, which hung the ECO revision's ``pacing`` run once a read
       of the reserved row met a full bank.
     - ``hotspot``: both cases, every sender granted within 300 cycles.
       Failed before the fix (sender 64 never granted), longest gap 96
       cycles after it.
   * - T2
     - Row 0 alone with 64 eligible senders. A reservation taken while the
       row still had a choice restarted each search at the reserved
       sender, and choices stayed in banks 0 to 2.
     - serious
     - A reservation is taken only when the bank mask empties the row's
       choice.
     - ``incast``: every sender granted in every 128 cycles at one grant per
       cycle. Failed before the fix, longest gap 64 cycles after it.
   * - T3
     - Class 1 with burst 1 and no refill has sender 0 reserved, then
       spends its token on sender 67. Row 0 is never read again, the
       reservation never ends and the 496 class-0 senders of bank 0 starve.
     - serious
     - The reservation ends once the class of the reserved row has held no
       token for eight cycles, longer than a dropped pick takes to return
       its token.
     - ``pacing``: three orders of the two class-1 requests, at least 60
       grants per 1,000 cycles to class 0's bank-0 senders. Failed before
       the fix (16), at least 125 after it.
   * - T4
     - An access acknowledged in core cycle k and a core reset in k+1: a
       request synchroniser in the core reset would let the acknowledge
       fall early and the core repeat the access.
     - serious
     - Already handled. The core-side request synchroniser has no reset,
       like the acknowledge level. The plan now says so.
     - ``core_reset``: the reset at every cycle from the request's rise to
       6 cycles past the acknowledge, for a read and a ``CTRL`` write. Both
       outcomes occur and each matches the interface note, before and after.
   * - T5
     - A sender held at its ``DEFAULT_CAP`` stays unpicked after the cap is
       raised until a message for it arrives, which conflicted with the
       plan's wording that no clear bit is stale.
     - moderate
     - Settled in the interface note: a ``DEFAULT_CAP`` write applies to a
       sender at its next message or grant, and a held sender has credit in
       flight, so its next return re-evaluates it. The reference model
       follows the same rule. No RTL change.
     - ``caplimit``: no grant for 700 cycles after the raise, then all 36
       remaining grants after one return.

Fourth review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - U1
     - Senders 0 to 127 (rows 0 and 1, one class) all eligible, so G0
       alternates the two rows. Each row's pointer moves to the chosen
       column plus one, which is the column whose bank the other row took
       one cycle earlier. The bank mask skips it, no reservation is taken
       because the row still has a choice, and each row keeps to every
       second column. Half of the senders of both rows are never granted.
     - serious
     - A row pointer stays on the first eligible column that the search
       passed over only for the bank mask, once, and then moves past the
       choice again. Staying on a masked column for as long as it stays
       masked failed the ECO revision's ``incast`` run, because a full bank
       then held a row's picks on the next few columns.
     - ``incast``: rows 0 and 1 at 100,000 requests each, every sender
       granted in every 256 cycles at one grant per cycle for 4,000 cycles,
       on both revisions. Failed before the fix (sender 0 and every second
       sender after it not granted for 256 cycles), longest gap 128 cycles
       after it.

Fifth review
------------

Both cases also fail with the rule of release 1.0. Setup of both: every group
in class 0 at default weight and rates, ``DEFAULT_CAP`` 0xFFFF and ``BDP``
0x400000, 100,000 requests per sender taken with ``CTRL`` at 0, then ``CTRL``
at 1, no credit returns, ``grant_ready`` high. The bound is the bench's sweep
bound of 8 x eligible senders + 1,024, held in cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - Row 0 has senders 0, 8, 9 and 10 eligible and row 1 has 64, 72, 73
       and 74. The picks settle into a 6-cycle pattern. Whenever bank 0 is
       free at a read of a row, its pointer has just moved past column 8,
       and whenever the pointer is held on 8, bank 0 is busy with the other
       row's pick. Senders 8 and 72 are never granted.
     - serious
     - A masked column holds the row pointer until it is chosen. When the
       mask passes over the held column a second time, the row takes the
       bank reservation for its next read and its class reads the row again
       at its next pick, so the bank is closed for about two cycles. If the
       column is still blocked at that read (a full write buffer), the
       pointer moves past it. A first version kept the reservation until
       the row came round again, which closed bank 0 for up to 62 cycles
       and failed the T3 part of ``pacing`` (13 grants per 1,000 cycles).
       Holding the column for as long as a full buffer blocks it failed the
       ECO revision's starved-bank part of ``incast``.
     - ``hotspot``: rows 0 and 1 at columns 0, 8, 9 and 10 for 2,500 cycles,
       bound 1,088 cycles, on both revisions. Failed before the fix
       (senders 8 and 72 not granted for 1,088 cycles), longest gap 12
       cycles after it on both revisions.
   * - V2
     - Rows 0 and 1 have all 128 senders eligible and row 2 has 128, 136,
       144 and 152, all in bank 0. Row 2 picks bank 0 at every third cycle,
       so bank 0 is busy at every read of rows 0 and 1, which always have
       another choice and never reserve. Their 16 bank-0 senders are not
       granted after the first cycle.
     - serious
     - As V1. The second pass over a held bank-0 column of row 0 or 1
       reserves bank 0, and row 2's next read is dropped by the reservation
       alone and keeps its class unit.
     - ``hotspot``: this case for 3,500 cycles, bound 2,080 cycles, and 16
       random sparse row shapes (two to eight rows of class 0, one to five
       columns each, over one to three banks). Failed before the fix (all
       16 bank-0 senders of rows 0 and 1 not granted for 2,080 cycles, and
       random shapes 2, 5, 7 and 8 on both revisions, where the run stopped
       at its error limit). After it the longest gaps are 240 cycles (base)
       and 352 cycles (ECO) for V2 and 160 and 144 cycles over the random
       shapes.
   * - V3
     - Row 0 at sender 8, row 1 at 72 and 73, row 2 full. A one-read
       reservation of row 2 is spent by a read of row 2 that G0 had already
       picked while bank 0 was still busy, and the pointer then moves past
       the column. All eight bank-0 senders of row 2 are never granted, on
       0663841 too.
     - serious
     - The reservation is spent only at a read after the bank's last pick,
       and a read before that reads the row again.
     - ``hotspot``: this case, bound 1,560 cycles. Starved before, longest
       gap 200 cycles after on both revisions.
   * - V4
     - Row 0 at senders 0 to 3 in class 0, row 1 at 64, 72, 80 and 88 in
       class 1. Row 1 takes the bank-0 reservation again each time it ends,
       and row 0's held column 0 meets it at every read. Senders 0 and 3 are
       never granted (sender 0 on 0663841), and 62 senders with row 0 full.
     - serious
     - A held column that meets another row's reservation leaves a claim,
       which becomes the next reservation with its row read again.
     - ``hotspot``: both shapes, bound doubled for two classes. Starved
       before, longest gaps 20 and 256 cycles after on both revisions.
   * - V5
     - Two classes over banks 1 and 3 (random shape 15): class-0 rows with
       only bank-1 senders keep bank 1 reserved, bank 3 is busy or full, and
       every read of the class-1 row 19 is dropped by the reservation alone.
       Its four senders are never granted, on 0663841 and 6e954c1 too.
     - serious
     - A row that a reservation of another class empties is read again at
       its class's next pick, as a row that the busy banks empty is. A row
       that a reservation of its own class empties still moves on (T1).
       Claims for such rows, a timeout on one-read reservations and the
       reservation turn of 2ba7f88 were tried first (record review_6).
     - ``hotspot`` random shape 15 and the directed part of a class-1 row in
       bank 5 (row 16, sender 1077 behind row 30's reservations), which
       failed before on both revisions and pass after. The scheduler
       harness (``make sched-sweep``) runs the same shape and random
       shapes at weights up to 5 and up to 255 (record review_7).
   * - W1
     - Against 2ba7f88: class 0 at weight 255 with row 0 full, classes 1
       and 2 at weight 1 with senders 64, 128, 192 and 256, all in bank 0.
       A reservation of a weight-1 row stands until its class's next pick,
       a round of class 0 later, and row 0's pointer stays on its bank-0
       column meanwhile. Row 0's senders wait up to 4,335 class-0 grants
       against a bound of 1,536 (66 on 5a3535f). With every sender eligible
       and weights 255, 1, 1, 1, 87 class-0 senders pass the bound.
     - serious
     - 2ba7f88 was not kept. Serving the reserved class with its counter at
       0 (cb40a80) passes both shapes but gives that class grants beyond its
       weight.
     - Scheduler harness shapes 6 and 7, which pass on the RTL of 5a3535f
       and on the current RTL.

   * - X1
     - Three classes at weight 1, all 32 senders in bank 5, class 0 with
       only row 34 (harness random seed 385). Each round the counters
       reload, class 0 is served first, and its one read falls while a
       class-1 row holds the bank-5 reservation. The drop keeps the class
       unit, so class 0 makes 1 grant in 60,000 cycles against 8,580 and
       8,576 for classes 1 and 2. Also seeds 23, 255, 290 and 347, seed 713
       of three classes in bank 0, and heavy-weight seeds 41 and 330 (330
       only on 97079ab). The per-sender bound counts grants of the sender's
       own class, so it does not see a class that makes none, and the weight
       ratio of the interface note leaves out windows with such drops.
     - serious
     - A pick that another class's reservation alone empties gives its
       unit back while the class of the reserved row still holds units,
       counting units on their way back (62acd3e). Returning the unit only
       at a class's first such drop after each reload (record review_8)
       still failed 11 of 1,000 shapes of four classes (record review_9).
     - Scheduler harness: a class must be granted within W + 1,024 grants
       of the block (W the sum of the weights) in every part, with 1,000
       shapes of four classes and 1,500 at ``NUM_CLASSES`` = 12, which
       fail 28 of 1,000 and 12 of 200 on 8f597bd. Bench test ``remap``,
       part X1 at the ports.
   * - X2
     - A read of the reserved row meets its reserved bank full for one
       cycle and chooses another column. The reservation stands and the
       class moves on to its other rows, so it ends only when that class
       comes round to the row again. With class 1 over 40 rows, one such
       cycle left a reservation standing for 10,241 cycles and sender 176
       waited 5,150 class-0 grants against a bound of 1,544. With banks
       full at random in 10% of cycles, 8 to 11 of 12 seeds of two such
       shapes exceed the bound (worst 4,092 against 1,144).
     - serious
     - The reserved row is read again at its class's next pick when its
       read chose another column while the reserved sender stays eligible
       (62acd3e).
     - Scheduler harness: the two shapes at 10% random full banks, 12
       seeds each, and one full cycle at a read of the reserved row, which
       fail on 8f597bd and pass on 62acd3e. Bench test ``remap``, part
       X2 at the ports.
   * - X3
     - Made worse by the V5 repair: a class picked in back-to-back cycles
       whose row is held by another class's reservation alternates between
       that row and the next, so its other rows are not read while the
       reservation stands (with one full cycle, sender 206 waited 4,513
       class grants against 1,424). In sparse shapes the rate also falls:
       random seed 5 of three classes from 0.996 to 0.872 grants per
       cycle, heavy-weight seed 146 from 0.988 to 0.912.
     - moderate
     - Open. The harness shape passes with the X1 and X2 fixes (62acd3e),
       and so does the bench's part at the ports under its three traffic
       patterns. Under 180 other patterns (``make classes-sweep``) the
       part fails in 12: sender 0 waits about 4,950 class-0 grants against
       1,424 and the rate falls to about 0.5 grants per cycle, never in
       the first pattern after the test starts. A trace of traffic seed
       38 shows a one-read reservation of class-1 row 7, started from a
       claim, that stands for about 9,900 cycles, while class 1's group
       pointer is already past row 7 and walks its 40 rows at one pick a
       round. Every read of class-0 row 0 meets it and is read again, so
       half the picks give no grant. Not fixed.
       The rate of harness seed 5 stays at 0.875 grants per cycle, since
       each pick that finds two banks busy and the third reserved gives
       no grant, and no rule of the interface note covers it.
     - Scheduler harness: the shape with one full cycle, which fails on
       8f597bd and passes on 62acd3e. Bench test ``remap``, part X3 at
       the ports, and ``make classes-sweep`` (listed).
