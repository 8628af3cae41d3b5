Port traces of the mutant survivors (eco_mutants_3)
===================================================

The ECO revision's mutant check caught 25 of 30 mutants on commit 6e954c1,
with survivors 12, 18, 19, 20 and 24. The first two attempts (eco_mutants_1
and eco_mutants_2) were aimed at survivor 12 alone and looked for a load that
exposes it. This attempt started from the outputs: every survivor was run
against the unmutated design in all twelve bench runs, with every top-level
output recorded in every cycle, and each difference was held against the
interface note (section Scheduling rules).

What was run
------------

The ECO revision's bench was built on the command's own mutated netlist of
that run, so that one binary carries all mutants and takes the mutant number
as a plusarg. The build used the command's two Verilator steps and flags. A
trace module was bound to ``csch`` in that private build only. It writes
``req_ready``, ``grant_valid``, ``grant_data`` and ``scan_out`` at every
falling edge of ``clk_core``, and ``csr_ack`` and ``csr_rdata`` at every
falling edge of ``clk_csr``, whether or not a valid is high. Each of the
twelve runs was made with no mutant and with each survivor on, and the
traces were compared line by line.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Register cycles
   * - workload
     - 9,188
     - 2,215
   * - lone
     - 12,085
     - 2,913
   * - hotspot
     - 109,047
     - 26,281
   * - incast
     - 41,827
     - 10,081
   * - caplimit
     - 52,873
     - 12,743
   * - remap
     - 6,056
     - 1,460
   * - core_reset
     - 29,222
     - 7,043
   * - returns
     - 17,661
     - 4,257
   * - csr_reset
     - 5,010
     - 1,208
   * - pacing
     - 57,794
     - 13,929
   * - backpressure
     - 9,371
     - 2,259
   * - overcommit
     - 9,595
     - 2,313

Every run passed with every survivor on. Only survivor 12 changed an
output, and only in the ``incast`` run.

Results by survivor
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 24 30 38

   * - Survivor
     - Change
     - Outputs that differ
     - Check or reason
   * - 12
     - Bank 6's starvation count wraps from 3 to 0 instead of holding
       (ECO revision only)
     - ``incast``, from core cycle 32,540 (the bank 6 part of the starved-bank
       load): ``grant_data`` carries sender 66 where the design sends sender
       126 in the same grant slot, and the grant sequence differs from then
       on. ``csr_ack`` moves from register cycle 8,788, because the bench's
       register accesses follow grant progress. The run ends 46 cycles later.
     - None. Both sequences are legal, and the interface leaves the
       cycle-exact order of grants free. The bank 6 part gave 1,277 grants
       in 1,500 cycles against 1,280, inside the spread of 1,274 to 1,280
       over the other banks.
   * - 18
     - Bank 3's SRAM ``ce`` stuck at 1
     - None in any cycle of the twelve runs
     - None. The macro then reads in idle cycles, and its read data is used
       only in the cycle after a real read. Writes still need ``we``. No
       output can change.
   * - 19
     - The output queue's read enable stuck at 1
     - None in any cycle of the twelve runs
     - None, for the same reason as survivor 18.
   * - 20
     - Bank 0's ``init_done`` left out of the AND that gives ``STATUS[0]``
     - None in any cycle of the twelve runs
     - None. The eight init counters are cleared by one reset and count the
       same 256 words, so every bank finishes in the same cycle from any
       start state. ``init_address`` and ``init_done`` are both reset.
   * - 24
     - Row 49's pointer is not cleared by a core reset (its reset write goes
       to row 33)
     - None in the twelve runs as they stood. In none of them did the
       pointer that the reset missed change a pick after a core reset.
     - New ``core_reset`` part. The interface now states the in-group order
       after a core reset.

Survivor 24
-----------

A group's in-group pointer decides which of its eligible senders is picked
first. The design clears every pointer at a core reset, so the first pick of
a group after the reset takes its lowest eligible sender whose bank is free.
A chip-level bring-up test that issues requests after a reset and compares
grant order against a reference can rely on that, and the block owner can
promise it because it is a reset value and not a timing. The Scheduling rules
section of the interface note now gives it, and its Resets section lists the
in-group pointers among what a core reset clears.

The first version of the part granted sender 3,176 (row 49, column 40),
reset the core and then checked the order of senders 3,187 and 3,138 in
row 49 alone. It hung once on both revisions, because the part before it
ends with ``CTRL`` at 0::

    BENCH FAIL [core_reset] cycle 40342: watchdog: run did not finish

A check of one row, the row that the draw happened to hit, is too narrow,
so the part that was committed (5a3535f) covers every group. It sets
``CTRL`` to 1 first, grants
column 40 of all 64 rows, which leaves each row's pointer at 41, resets the
core, sends one-unit requests for columns 50 and 2 of every row with
``CTRL`` at 0, and then sets ``CTRL`` to 1. Both columns are in bank 2, so
the bank mask cannot reorder them, and in every row column 2 must be
granted first. A pointer that the reset missed picks column 50 first.

Power-up state
--------------

None of the five survivors depends on a power-up state that the bench does
not set. Survivor 24 needs a row pointer that differs from 0 at the reset,
which the bench now sets by a grant. From power-up alone it would show only
with a random start value in that pointer. The command's mutant runs start
Verilator's variables at all ones (``+verilator+rand+reset+1``), and a
pointer at column 63 picks the same sender as one at column 0 whenever
column 63 is not eligible. Built with ``--x-initial unique``, Verilator
can also start every register and the macro models' arrays from random
values (``+verilator+rand+reset+2``), as the gate-level runs do. That would
not help the other survivors. Survivors 18 and 19 only add reads, which
leave the memory as it was, and survivor 20 needs the banks' init counters
to differ after a reset, which they cannot because they are reset.

Result
------

With the first version of the part, on the RTL of 6e954c1, the mutant check
was run on both revisions (``signoff run signoff/csch_eco.toml --only
mutants`` and the same for ``signoff/csch.toml``, 4 jobs each). Survivor 24
was caught by the ``core_reset`` run in both::

    BENCH FAIL [core_reset] cycle 9694: row 49 after a core reset granted column 51 in cycle 9679 ahead of column 2 in cycle 9680
    PASS  mutants      3 of 3 items passed, 275 s

.. list-table::
   :header-rows: 1

   * - Revision (6e954c1, first version of the part)
     - All, before (26 needed)
     - All, after
     - Control, after (14 needed)
     - Survivors after
   * - ECO
     - 25 of 30
     - 26 of 30
     - 19 of 20
     - 12, 18, 19, 20; control 108
   * - Base
     - 26 of 30
     - 27 of 30
     - 18 of 20
     - 18, 19, 20; control 106, 110

The part that covers every row was checked on a copy of the RTL of 5a3535f
in which the reset of row 49's pointer is left out, which is what mutant 24
does. The ``core_reset`` run fails on both revisions::

    BENCH FAIL [core_reset] cycle 10640: row 49 after a core reset granted column 50 in cycle 10406 ahead of column 2 in cycle 10598

On 5a3535f the mutant check cannot be run, because the ``hotspot`` run
fails with no mutant on (random shape 15, review case V5 in review_5):

    error run: with no mutant on, run test=hotspot of csch_tb does not pass on the RTL as Yosys reads it

The check stays listed in ``signoff/pending`` for both revisions until V5 is
fixed, and the figures above are the last that it gave.

Open
----

- Survivors 12, 18, 19 and 20 remain. Survivor 12 changes grant order only,
  which the interface leaves free, and the other three change no output in
  any of the twelve runs and, by the reasoning above, under any input.
- The traces were taken with seed 1 only, as the command runs the bench.
- The trace build took 22 minutes, so the new part was not run on a private
  build of the command's mutated netlist. Its first version failed on
  survivor 24 in the command's own mutant runs, and the committed version
  on a hand-made copy of that mutant.
- The mutant check has not measured the committed bench (see Result).
