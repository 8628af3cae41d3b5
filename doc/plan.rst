Maputo-CSCH plan
================

Maputo-CSCH is the receiver-driven pull-credit scheduler of one 800G port,
built for ASAP7 at 830.08 MHz (SS, 0.63 V, 100 C). Remote senders ask for
credit, and the block grants it, one 128-byte credit unit per grant and up to
one grant per core cycle, which is 850 Gb/s. The NIC has one block per port.
This is the specification of the block: the interface is in the interface
note, and this plan gives the units, the pipeline, the memories, the clocks
and the floorplan, with the sizes and margins derived.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Contents
     - Place
   * - ``csch_intake``
     - Port register, 64x64 request FIFO, message decode, the request bus to
       the banks, indirect sender commands from the registers.
     - west
   * - ``csch_bank`` (x8)
     - One 256x128 sender-state bank, its 4-entry conflict queue, the bank
       port arbiter (``csch_bank_arbiter``), the read-modify-write pipeline
       with forwarding and a 2-entry write buffer.
     - channel beside its macro
   * - ``csch_sched``
     - 64x64 masked bitmap, group-active vector, one-hot group-class table,
       one group arbiter per class, weighted class choice, in-row pick with
       per-row pointers, in-flight mask, bank reservation, bitmap write queue.
     - north centre
   * - ``csch_pacer``
     - Class and port token buckets, 128x64 output queue, grant port.
     - east
   * - ``csch_overcommit``
     - Depth filter, allowed credit, block credit in flight.
     - south
   * - ``csch_csr``
     - ``clk_csr`` front end, handshake crossing, registers and statistics in
       the core domain.
     - north-west

The class count ``NUM_CLASSES`` is 4. The requirements accept 4 to 12 after
trial synthesis, and 4 comes nearest the estimate of about 45,000 placed cells
(the trial synthesis record gives the counts). The interface and the RTL work
for any count from 4 to 12, and the testbench reads it from ``ID``.

Planned size
~~~~~~~~~~~~

The requirements estimate about 45,000 cells. At 4 classes, the lowest
setting they accept, the RTL of the freeze gave 55,607 cells after synthesis
and 55,481 placed after global route, so the plan is for about 55,500 placed
cells. Each class adds about 1,350 cells (group arbiter, class column, token
bucket, deficit counter and registers), and 8 classes gave 61,293 after
synthesis. The split by unit below comes from a synthesis of the current RTL
with the hierarchy kept. The flow flattens the design, which removes about 8%
of these cells at the unit boundaries.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Share
   * - ``csch_bank`` (8 units, 4,018 each)
     - 32,143
     - 53%
   * - ``csch_sched``
     - 13,797
     - 23%
   * - ``csch_csr``
     - 5,891
     - 10%
   * - ``csch_pacer``
     - 4,152
     - 7%
   * - ``csch_overcommit``
     - 3,643
     - 6%
   * - ``csch_intake``
     - 1,035
     - 2%
   * - All
     - 60,682
     - 100%

The bank units are most of the block. Each holds its 4-entry conflict queue,
two 128-bit write-buffer entries with their forwarding compare and merge, the
G3 arithmetic and cap compare, the G4 holding stage and its result registers,
and nothing in them depends on the class count. Nothing is padded or cut to
reach the estimate.

Every memory, clock gate and synchroniser sits behind a wrapper:
``csch_sram_256x128``, ``csch_regfile_64x64``, ``csch_regfile_128x64``,
``csch_clock_gate``, ``csch_sync`` and ``csch_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 35 10 30 25

   * - Use
     - Count
     - Macro
     - Size (um)
   * - Request FIFO, 64x64
     - 1
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
   * - Sender state, 256x128
     - 8
     - ``fakeram_256x128``
     - 16.72 x 84.0
   * - Eligibility bitmap, 64x64, masked
     - 1
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
   * - Output queue, 128x64
     - 1
     - ``fakeregfile_128x64``
     - 8.36 x 33.6

The eleven macros take 11,985 um2. Their Liberty is typical only, so they carry
the 10% derate and every figure that rests on them is an estimate. The
register files have separate read and write ports and a bit write mask. Read
data appears in the cycle after the read, and a read of the row being written
at the same edge returns the old row. The shipped register-file models have
the wrong ports, so the project keeps its own models of all three macros in tb/macros.

Sender state and IDs
--------------------

A sender ID has 12 bits. The bank is ``id[2:0]``, the half-word ``id[3]`` and
the bank word ``id[11:4]``, so consecutive IDs fall in different banks. The
bitmap row (the group) is ``id[11:6]`` and the column ``id[5:0]``. The state
layout is in the interface note. The ``listed`` bit is the bank's record of
what it last told the bitmap, so an eligibility update is sent exactly when the
new eligibility differs from ``listed``. That keeps bitmap traffic to real
changes.

The invariant is that a sender's bitmap bit is set exactly when it was
eligible at its last message or grant, apart from senders in the pipeline and
updates still in the bitmap write queue. A stale set bit costs one pick that
is not made. The grant path only clears, and request-path updates to one
sender are written in order, so no other update leaves a stale clear bit.

A write to ``DEFAULT_CAP`` does not revisit the senders that use it. Each of
them picks up the new value at its next message or grant, as the interface
note states. A sender held at its cap has that much credit in flight, so its
next credit return re-evaluates it under the new value. Sweeping 4,096 states
through the bank queues at every write would stall request traffic for
hundreds of cycles, and the only sender that waits longer is one held by a
``DEFAULT_CAP`` of 0, which has no credit in flight and waits for its next
request.

Grant pipeline
--------------

A pick starts in G0 at cycle t.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - G0
     - Class choice and the per-class group arbiters in parallel give (c, g).
       The group pointer of c, the class counter D[c] and the class and port
       tokens are charged. Bitmap read of row g. The summary is not changed by
       a pick, so a group can be picked in consecutive cycles.
   * - G1
     - Row g out of the macro, with the bitmap write of the previous edge to
       row g bypassed in. Masked by the in-flight senders, by the banks of the
       two previous choices, by full banks and by the reserved bank. Round
       robin from the row's own pointer gives sender s. active[g] is cleared
       when the row less the in-flight senders and s is empty. The command
       (s, c) goes to bank s[2:0]. No candidate gives no grant, and the G0
       charges are returned.
   * - G2
     - Command registered in the bank. The port arbiter issues the read.
   * - G3
     - Bank word out, merged with the write buffer, half selected, demand and
       cap checked, new state computed and written into the write buffer.
   * - G4
     - Result held one stage. This slot lets a read that the port arbiter
       moved by one cycle (the ECO revision) return at the same stage.
   * - G5
     - The centre acts on the bank's registered result: a made grant enters
       the output queue, a grant not made returns its charges, the bitmap bit
       is cleared if s is no longer eligible, else active[g] is set, and s
       leaves the in-flight mask.
   * - G6
     - s can be picked again.

A lone sender is therefore chosen every 6 cycles, one inside the 7-cycle limit.
The pick in between finds s in flight and gives no grant. A set of active[g]
wins over a clear in the same cycle.

Results return at one fixed stage, so at most one result reaches the centre
in any cycle. A result carries made and eligible-after separately and the
centre acts on both. A read that the arbiter moves to the next cycle is held
in the bank, done at top priority in G3 and never moved twice, so its result
still returns at G5. The ECO revision uses that slot, and every grant read is
therefore done and returns a valid eligibility.

Bank choice
~~~~~~~~~~~

G1 masks the banks of the two previous choices, so a bank takes at most one
grant read in three cycles. That leaves one slot for the write of that grant
and one for request traffic. A bank also reports full when its write buffer
could not take the write of a new grant, and it is masked then too.

A row whose only candidates are all masked by bank would lose its turn each
time the same bank comes round. When the bank mask empties the choice of a
row, G1 reserves the first of the masked senders (in round-robin order),
provided no reservation is held. A row that still has a choice takes no
reservation, since a search that restarted at a reserved sender would keep a
one-row incast in a few banks. While the reservation stands, every other
choice avoids that bank. When the reserved sender's row is read, the in-row
search starts at the reserved sender, so it is chosen at the first read that
finds its bank free.

Each row has its own round-robin pointer, which moves past the chosen column
after a pick. When the search passed over an eligible column only because
its bank was masked, the pointer stays on the first such column instead, and
a one-bit flag per row marks it as held. Two rows of one class that alternate
would otherwise lock into alternate columns: each row's pointer lands on the
column whose bank the other row took one cycle earlier, and half of the
senders of both rows are never chosen.

A held column can still be masked at every read of its row, either because
two rows fall into a pattern in which the bank is free only when the pointer
has just moved on (V1 of the design review), or because a third row keeps
the bank busy at every read of the others (V2). When the mask passes over
the held column a second time, the row therefore takes a one-read
reservation for that column although it still has a choice, and its class
sets its group pointer back to the row, so the row is read again at the
class's next pick. The bank is then closed for about two cycles. The
reservation is spent at the first read of its row after the bank's last
pick, and a read before that (one that G0 had already picked, V3) reads the
row again. If the column is still blocked at the read that spends it (a
full write buffer), the pointer moves past it. A reservation that lasted
until the row came round again closed a bank for up to 62 cycles with every
row of a class active, and holding a column for as long as a full buffer
blocks it keeps a row on the columns just past it.

A held column that meets a reservation of another row leaves a claim, one
for the whole block. When the standing reservation ends, the claim becomes
the next one-read reservation and its class reads its row again. Without it
a row whose senders are all in one bank takes that bank's reservation again
each time it ends, and the held column never finds the bank free (V4). A
claim is dropped when its row picks without a reservation in its way.

A class whose row the busy banks empty also sets its group pointer back to
that row, so its next pick reads the same row again. The group arbiters move on
with every pick, and a bank takes a choice only every third cycle, so with
one hot bank the pointers would otherwise fall into step with the bank and
the rows picked in its busy cycles would never be chosen (two classes of two
rows each are enough). A row that a reservation of its own class empties is
left behind, so that its class moves on and reaches the reserved row. Setting
the pointer back there too kept a class on a row that the reservation closed,
after one read of the reserved row had met a full bank, and no grant was made
again. A row that a reservation of another class empties is read again at its
class's next pick. The class of the reserved row reads that row on its own, so
the reservation ends, and the waiting row is then among the first to read
with the bank open. A row that moved on could meet a reservation at each of
its reads: with two classes over two banks, row 30 of class 0 reserved a
bank-5 column just before each read of row 16 of class 1, whose only sender
was in bank 5, and that sender was not granted again (V5). The reserved row
is also read again when its read chooses another column while the reserved
sender stays eligible, which happens when that sender's bank is full for a
cycle. Otherwise the class moves on to its other rows and the reservation
stands until the class comes round to the row, with the bank closed to every
other row meanwhile (X2). The class of the reserved row is read from the
group-class table, so a ``GROUP_CLASS`` write during the reservation applies
at once.

The reservation ends when the reserved sender is chosen or a G1 read of its
row shows it not eligible or leaves the row inactive. No pick reads an
inactive row, so a reservation left on it would close its bank for good. For
the same reason a claim is dropped at a read that leaves its row inactive,
also in the cycle in which it would become the reservation. A pick that the
reserved bank alone empties gives no grant and returns its tokens. It keeps
its class counter unit when the reserved row is of its own class, or when the
class of the reserved row has no unit left, counting units that drops and
unmade grants are returning. The class counters then still run down and
reload, so the class of the reserved row is served in turn even when another
class has only senders in the reserved bank. A pick of another class gives
its unit back while the class of the reserved row still holds units, because
that class reads the row before the next reload. A class whose picks fall in
step with the reservations of other classes is then picked again until one
of its reads finds the bank open. Keeping the unit at every such pick let a
class with all its senders in one bank go almost without grants (X1). The
reservation also ends when the class of
the reserved row has held no token for eight cycles. A pick that is not made
returns its token within six cycles, so by then that class has no pick left in
the pipeline and cannot read the row until it gets a token again. Without that
rule a class with no refill would hold the bank closed for good.

Request path
------------

The intake registers each message at the port and writes it into the request
FIFO. The FIFO head moves onto the request bus when its bank has room, and a
register-port command (cap write or state read) takes the bus when it is
waiting. Each bank queues up to four operations. An operation takes the bank
port in a cycle that no grant read and no buffered write uses, goes through
the same read-modify-write pipeline as grants and sends a bitmap update when
the sender's eligibility changes.

Bank port
~~~~~~~~~

Each bank has one port, which the bank port arbiter (``csch_bank_arbiter``)
gives to one access per cycle. The two revisions differ only in this unit.

In the base revision the order is fixed: a grant read in G2, then a buffered
write, then the head of the conflict queue. A request operation therefore
starts only in a cycle with no grant read and an empty write buffer. Under
full grant load a bank takes a grant read in one cycle of three and its write
in another, which leaves the third to requests.

The ECO revision adds a 2-bit starvation count per bank. The count rises by
one, up to 3, in each cycle in which the queue holds at least three of its
four operations and its head does not start, and it returns to 0 in every
other cycle. While the count is 3 the queue head goes first: ahead of a
buffered write, and ahead of a grant read in G2, which is displaced. A
displaced read is held in the bank and done in the next cycle at top
priority, ahead of the queue, and its result still returns at G5, so it is
never displaced twice and the grant pipeline does not change. A core reset
clears the count with the rest of the bank. A register-port reset does not
touch it. The only effect seen at the ports is on timing. Under grant load a
request reaches the sender state sooner, so its eligibility change and
``req_ready`` come earlier, and a displaced grant still leaves at the same
stage. With the queue full, the count reaches 3 three cycles after the last
start, so the head starts at least once in every four cycles. A bank under
both loads then alternates a grant read and a request operation, each followed
by its write, and where grants wait on credit returns the bank grants at most
once in every four cycles, and exactly that while one of its senders is always
eligible.

The bitmap has one write port. Grant-path clears at G5 go first.
Request-path updates wait in a queue that merges updates to one row, with the
mask selecting the bits, and sets active[g] when a set is written. When the
queue is full, banks hold their updates and stop taking request operations.
One grant per cycle holds while eligibility changes average at most one per
cycle.

A credit return or sender reset reports the released credit to the overcommit
unit in the cycle after it is computed.

Pacing and overcommit
---------------------

Each class and the port have a token bucket as the interface note defines.
The class choice needs to know in G0 whether a class still holds a token after
this cycle's pick. The pacer keeps, for each bucket, a registered ready flag
and the two candidate next values, for a pick and for none, so the only logic
in the loop is a 2:1 multiplexer. The overcommit and output-queue room flags
work the same way.

The depth is registered at the port and filtered every cycle. The allowed
credit A is computed from the filtered depth by a sequential divider and
multiplier, since the depth moves slowly. It is recomputed every 11 cycles
from a snapshot of the filtered depth taken 11 cycles earlier.

Unit boundaries
---------------

The top level (``csch``) fixes the signals between units. Cycle numbers are
relative to a pick in G0 at cycle t.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Timing and meaning
   * - ``pick_valid``, ``pick_class``
     - From the scheduler in cycle t (late in the cycle). A pick charges one
       token of the class and of the port, and counts one grant in the
       pipeline.
   * - ``drop_valid``, ``drop_class``
     - Registered, in cycle t+2, when G1 found no candidate. Returns the
       charges.
   * - ``cmd_valid[b]``, ``cmd_sender``, ``cmd_class``
     - From G1 in cycle t+1, registered in the bank at the end of t+1.
   * - ``bank_full[b]``
     - Registered in the bank. A command presented in a cycle in which it is
       low is accepted.
   * - ``res_*[b]``
     - Registered in the bank, valid during t+5. At most one bank has
       ``res_valid`` in a cycle.
   * - ``done_*``
     - The scheduler's merge of the bank results, in t+5, to the pacer and
       the overcommit unit. A made grant enters the output queue, one not
       made returns its charges, and both leave the pipeline count.
   * - ``class_ready``, ``port_ready``, ``room_ready``, ``oc_ready``
     - Registered flags valid for the pick in the current cycle, including
       every pick, drop and result of earlier cycles.
   * - ``bus_valid[b]`` and the bus
     - Registered in the intake. An operation presented while ``bank_room[b]``
       is high is accepted.
   * - ``upd_valid[b]``, ``upd_ready[b]``
     - Bitmap update handshake. The bank holds the update until it transfers.
   * - ``rel_valid[b]``, ``rel_amount``
     - One-cycle pulse with the credit released by a return or sender reset.
   * - ``read_valid[b]``, ``read_state``
     - One-cycle pulse with the state word of an indirect read.
   * - ``ind_*``
     - Indirect command handshake from the registers to the intake.
   * - ``class_map_*``
     - One-cycle event when ``GROUP_CLASS[g]`` is written. ``group_class``
       holds the binary table.

Clocks, resets and test
-----------------------

``clk_core`` runs at 830.08 MHz, the port's MAC clock (a 106.25 Gb/s lane over a
128-bit word), so grants line up with MAC slots without a crossing.
``clk_csr`` runs at 200 MHz and serves only the register front end.

An access crosses as a request level and an acknowledge level, each through a
two-stage synchroniser, with the address, write data and read data held
stable while the handshake is open. The core performs an access when it sees
the request level high and its own acknowledge low. If the request level falls
before the core has acknowledged, the core cancels the access. The
core-side request synchroniser, the acknowledge level and the read-data
holding register are kept out of the core reset: during a core reset the acknowledge only falls once the request has
fallen, so an access acknowledged before the reset completes with its data.

Registers use synchronous resets from each domain's reset synchroniser,
because the kit's scan flops have no asynchronous reset. In scan mode the
synchroniser is bypassed, so the reset pin controls the registers directly.
After a core reset an init sequencer clears the 256 words of every bank and
the 64 bitmap rows, and the request port and register port wait until it
ends.

Every register bank that loads under one enable is behind a clock gate
(``csch_clock_gate``, the kit's ICG) whose test enable is ``scan_en``. There
are eight scan chains, seven on ``clk_core`` and one on ``clk_csr``, so no
chain crosses a clock domain. The ``clk_core`` chains differ in length by at
most one flop. The ECO revision stitches each new flop into the chain that
passes nearest, so its chains keep that balance only without the new flops,
and each new flop must sit on the chain that the ECO report names. The longest
chain then grows by up to the ECO's 16 flops, a few shift cycles in 1,200.

Floorplan
---------

The outline is a 3:2 rectangle sized at the floorplan stage from the netlist
after the scan swap. 7,570 um2 of standard cells and 11,985 um2 of macros at
the starting utilisation of 52% of the outline less the keep-out need
37,606 um2, and with the keep-out at 6% of the outline that gives
40,006 um2. The height is rounded to two rows (0.54 um), so the die is
244.62 x 163.08 um and, with a 2.16 um margin on each side, the core is
240.30 x 158.76 um. The starting utilisation is then 52.2%.

- The keep-out in the north-east corner is a scaled copy of the outline,
  59.94 x 39.96 um, which is 6.0% of the die. It carries a placement
  blockage and routing obstructions on M1 to M4. Rows stop 1.08 um short of
  its west edge, and rows whose top is less than 1.08 um below its south edge
  are cut the same way, so no cell comes nearer to it than 1.08 um. With
  cells abutting it, the router left one M2 spacing marker between a flop's
  pin wire and the routing obstruction (run record `release_4`).
- The eight banks stand in one row, 84 um tall, as four pairs. In each pair
  the west bank is MY and the east bank R0, so both pin edges face a shared
  channel. The row spans 213.76 um, which leaves 4 x 20.0 um of channel
  beside 8 x 16.72 um of macro, from x = 15.12 to 228.88 um. The intake
  sits west of the row and the pacer east of it, below the keep-out, each in
  about 11 um beside the halo.
- A channel holds the two bank units of its pair, about 990 um2 of cells
  after synthesis, in 20 x 84 um less the 2 um halos (1,344 um2), so it is
  filled to about 74% and spills over the row ends. The north band takes the
  scheduler, the registers and the spill.
- The request FIFO, the bitmap and the output queue stand in the north band,
  flush with the north edge: the FIFO at 30% of the core width, the bitmap at
  the centre (MY, pins facing the scheduler) and the output queue 12 um west
  of the keep-out.
- Pins follow the data flow: requests on the west edge beside the intake,
  grants on the east edge beside the pacer, the depth, clock, reset and scan
  ports on the south edge, the register port on the north edge. The order is
  committed in flow/csch.pins.
- Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps
  across the core and over the macros (whose supply pins are on M4), and an
  M7 to M9 mesh. The block's supply pins are its M9 straps.
- Pin access on M1 to M3 and the rails' via stacks crowd the lower layers, so
  global routing leaves 60% of the M2 tracks, 50% of M3, 25% of M4 and 15%
  above to the detailed router. At a flat quarter, most of the router's
  markers were on M2 and M3 and it had not converged after two iterations.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the south edge, in the mouth of the second bank
channel below the tree's root, and ``clk_csr`` on the north. Both trees are
built by the tree builder with buffers of the first flavour (LVT), estimated
as M5 wire and routed on M4 to M7. Most registers sit behind one of about
210 clock gates, so the tree of ``clk_core`` is a top tree to the gates and
the ungated registers, with the gates driving their registers directly.

- A buffer beside the clock pin takes every load of the port net, so the
  top's driver sees one short net.
- Before the tree is built, every gate over more than 24 registers, or whose
  registers spread over more than 40 um (half the perimeter of their box),
  is split into clones of at most 24 within 40 um, grouped by halving the
  registers along the longer side of their spread and placed at each
  group's centre (86 gates split into 362 clones in release_5). A gate that
  kept up to 15 registers over a 70 by 57 um box gave its clock pins 108 ps
  of slew at TT against 60 ps (release_3). The builder's root and leaf
  buffers below each gate are then removed and the registers hang on the
  gate, sized ICGx2 to ICGx5 by its load. A gated register is then one gate below the top tree's leaves.
  The builder gets no insertion delay for the gates, since its estimate of
  their subtrees padded the ungated branch with about 160 ps of delay
  buffers.
- The macros' clock pins are taken off the root before the tree is built,
  because the builder would give them a tree of their own, clocked well ahead
  of the registers. Afterwards each macro gets a BUFx8 of its own beside its
  clock pins, hung two levels above the leaf buffer nearest to it, so it
  clocks about one buffer ahead of the registers beside it. That early clock
  covers the 50 ps hold time of the macro inputs and gives the bank read
  path, the longest in the block, one buffer delay more. A macro clock pin
  loads 25 fF, so it is never hung on a tree net directly.
- After the macro buffers, each gate and each net of ungated registers is
  brought towards the median register arrival of its clock in three rounds.
  An early gate gets BUFx4 delay buffers in front of its clock pin, and the
  ungated registers, which come one gate delay early, are moved behind a
  chain of them. A late gate is moved by its leaf buffer, which is hung
  higher up its branch on a driver within 60 um, so that no upper net
  collects many gate pins.
- Before the macro buffers, each buffer that drives leaf buffers is moved
  onto the load from which its farthest load is nearest. The builder's
  branch points over the bank row fall on the macros, and its legaliser had
  put the driver of the leaves of banks 0 and 1 at a corner of bank 2, up to
  116 um from them (cts_4). A leaf buffer over more than eight clock gates
  becomes a BUFx12, since a gate's clock pin loads 2.1 fF, over four times a
  register's.
- Each scan chain visits the flops of one clock gate in a row, so most
  shift paths join flops of one branch of the tree. The links between
  branches carry the skew and get the hold buffers.
- Hold is repaired at both corners with the test inputs free, so the shift
  paths are covered, and setup with them held as in the functional mode.
  Slew and load are repaired with them free too, since the repair passes
  over nets that case analysis holds constant, and the scan-enable nets
  reach every gate clone. At global route that repair runs again on the
  routed estimate until a pass changes nothing.

IR budget
~~~~~~~~~

The specification allows 3% static drop per rail, 18.9 mV at 0.63 V. The
block is flat, so the whole budget is the block's, and the top's own grid
drop comes on top of it at chip level. The macros add 38 mW for the analysis
(4 mW for each bank and 2 mW for each register file).

Budgets
-------

- G0 loop: the AND of active and class bits, one 64-bit round-robin arbiter
  per class, the class choice, the index multiplexer and the pointer update,
  in 1,205 ps less 36 ps of uncertainty and the 5% derate. The arbiters are
  prefix searches from the pointer, about 20 cells deep, and an unplaced
  timing of the unit gave 340 to 380 ps of slack.
- G1: 227 ps register-file read plus its 10% derate, the write bypass, the
  masks, the row pointer read, a 64-bit round-robin pick and the command to
  the farthest bank channel.
- G3: 227 ps macro read plus derate, the write-buffer merge, the half select,
  24-bit and 16-bit arithmetic and the cap compare, then the write buffer.
- Grant port: ``grant_*`` leave 660 ps before the next edge is due at the
  far end, so ``grant_valid`` and ``grant_data`` come from registers beside
  the east edge and ``grant_ready`` goes only into the skid buffer there.

- Clock tree: insertion at most 400 ps at SS and skew at most 60 ps (5% of
  the period) over the registers at both corners, the same window that
  sign-off holds the port registers to. The target check measures both.

  Four attempts at the tree missed both budgets at SS, and the fifth meets
  the skew budget at both corners. The table gives
  the best figures of each, from the target check at SS over all
  ``clk_core`` registers. Extracted wires give more skew than placement
  parasitics (release_3), so the figures are extracted wherever the attempt
  was routed to the end. The first tree never was, and its figures are on
  placement parasitics.

  .. list-table::
     :header-rows: 1
     :widths: 40 20 20 20

     * - Attempt
       - Mean insertion (ps)
       - Largest insertion (ps)
       - Skew (ps)
     * - The builder's tree, with the macros on register leaves (cts_1)
       - 482 median (cts_1)
       - 652 (cts_1)
       - 254.5 (cts_1)
     * - A clock buffer of its own for each macro (cts_1)
       - 462.7 (signoff_1)
       - 568.5 (signoff_1)
       - 180.0 (signoff_1)
     * - Gates balanced towards the median arrival (cts_2), the tree of
         release 1.0
       - 451.0 (signoff_6)
       - 497.2 (signoff_6)
       - 89.9 (signoff_6)
     * - Gates drive their registers directly (cts_3)
       - 381.3 (release_3)
       - 422.0 (release_5)
       - 62.3 (release_4)
     * - Leaf drivers on their loads, leaves over eight gates upsized
         (cts_4), the tree of release 1.4
       - 382.1 (release_8)
       - 414.1 (release_8)
       - 59.0 (release_8)

  The fifth tree ships, with 45.1 ps of skew at FF and 25.7 ps at the port
  registers by the sign-off command (release_8). It is the fourth tree with
  the two changes of cts_4. The mean insertion is within the 400 ps, but the
  latest registers are not. On the netlist of 62acd3e (release_9) it gives
  382.3 ps mean and 414.8 ps largest insertion with 59.6 ps of skew at SS
  and 44.0 ps at FF. On that layout's ECO revision, whose 16 new flops hang
  on existing leaves, skew at SS is 67.3 ps, over the budget.

  In release_3 the fourth tree's gates were cloned by size alone, and from
  release_4 on also by the spread of their registers. The latest measurement
  of it alone was release 1.1's (release_5), with a mean insertion of 382.0
  ps, a largest insertion of 422.0 ps and 78.7 ps of skew at SS. That tree
  meets the skew budget at FF (51.5 ps) and at the 134 port registers, where
  the requirements fix the skew. There it is 35.4 ps by the target check and
  24.4 ps by the sign-off command, which measures from the mean arrival
  (release_5).

  The insertion is the depth of the tree. The top tree has five buffer
  levels from the root to the leaves, and every register sits one clock gate
  or about three delay buffers below a leaf (cts_3). The ungated registers
  get the delay buffers because the gated ones clock one gate delay later.
  The buffer beside the clock pin takes the port net's load. On the
  placement of cts_3 the clock therefore leaves the root buffer at 120.3 ps,
  against 186.4 ps for release 1.0's tree built on the same placement
  (placement parasitics).

  The latest registers of the fourth tree in cts_3 are ungated registers
  behind balancing buffers and the registers of three gates (the result
  gate of bank 2 and clones of bank 3's G4 gate and of a scheduler queue
  entry gate). The sixty registers on one late leaf that set the skew of
  the third tree (signoff_2) now hang on their gates and are not among them.

RTL freeze
----------

The RTL is frozen at commit 3eef8ef. The outline in the floorplan above is
the one that the starting utilisation of 52% gives for that RTL, and the run
record "RTL freeze" lists the synthesised cell area, the macro area and the
outline. A later RTL change needs a reason from a report, a review finding or
a failing test. The ECO changes the bank port arbiter through its own patch
and leaves this RTL as it is.

The scheduler's reservation and group-pointer rules have changed since, in
commits 41abc1d and 165c423, for the starving cases T1 to T3 of the design
review's third table, the row-pointer rule in 28b26da and 6e954c1 for U1, V1
and V2, with the one-read reservation and the claim in 5a3535f for V3 and V4,
the end of a reservation at a read that leaves its row inactive in 2c73189,
the group-pointer rule for V5 in 97079ab, and the class-unit and reserved-row
rules for X1 and X2 in 62acd3e.
The first added about 650 cells after synthesis (56,254 against 55,607) and
raised the starting utilisation from 52.2% to 52.4%. The RTL of release 1.1
gave 55,220 cells after synthesis and a starting utilisation of 52.1%
(release_5), and that of 62acd3e gives 55,372 cells and 52.1% (run record
review_9). The outline is now a locked limit and stays as it is.
