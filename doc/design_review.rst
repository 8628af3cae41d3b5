Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan and who worked concrete cases through it.
The first review gave R1 to R10, which the plan took in before any RTL. The
second gave S1 to S5, which changed the grant pipeline (a holding stage G4 and
per-row pointers), the bank choice (a reservation) and the register-port
crossing. Each row names the failing case, its severity, the fix, and the
testbench run (``+test=NAME``) or flow run that covers it.

The fixes for S1 to S5, the ``listed`` bit of the sender state and the rule
that ends a reservation when it alone empties another row's choice came
after the second review and have not had an independent review of their own
yet. The random unit run of the scheduler found the need for that last rule.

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
