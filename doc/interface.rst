Maputo-CSCH interface
=====================

Maputo-CSCH is the pull-credit grant scheduler of one 800G port. Remote senders
ask for credit in request messages, and the block answers with grant messages,
one 128-byte credit unit each, at up to one grant per core cycle. This note
gives everything that can be seen at the ports and registers, at the level of
detail that a testbench needs. The internal pipeline is in the plan.

Ports
-----

All core-domain ports are sampled and driven on the rising edge of
``clk_core``. Register-port signals belong to ``clk_csr``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``req_valid``, ``req_data[63:0]``
     - in
     - west
     - Request message from the receive parser.
   * - ``req_ready``
     - out
     - west
     - The block takes the message in a cycle where ``req_valid`` and
       ``req_ready`` are both high.
   * - ``grant_valid``, ``grant_data[63:0]``
     - out
     - east
     - Grant message to the transmit scheduler.
   * - ``grant_ready``
     - in
     - east
     - A grant transfers in a cycle where ``grant_valid`` and ``grant_ready``
       are both high.
   * - ``rxbuf_depth[23:0]``
     - in
     - south
     - Receive-buffer depth in bytes, sampled every core cycle.
   * - ``clk_core``
     - in
     - south
     - Core clock, 830.08 MHz (1.205 ns).
   * - ``rst_core_n``
     - in
     - south
     - Core reset, active low. Each reset must be held low for at least four cycles of its own clock, which must run meanwhile. It takes effect at the third edge, and at power-up the outputs are undefined until then.
   * - ``scan_en``, ``scan_mode``
     - in
     - south
     - Scan shift enable and test mode. Both are held low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - south
     - Eight scan chains, 0 to 6 on ``clk_core`` and 7 on ``clk_csr``.
   * - ``clk_csr``
     - in
     - north
     - Register clock, 200 MHz, asynchronous to ``clk_core``.
   * - ``rst_csr_n``
     - in
     - north
     - Register-port reset, active low. Each reset must be held low for at least four cycles of its own clock, which must run meanwhile. It takes effect at the third edge, and at power-up the outputs are undefined until then.
   * - ``csr_req``, ``csr_we``, ``csr_addr[15:0]``, ``csr_wdata[31:0]``
     - in
     - north
     - Register access request.
   * - ``csr_ack``, ``csr_rdata[31:0]``
     - out
     - north
     - Register access acknowledge and read data.

Both valid/ready ports follow the usual rules. Once a source raises valid it
holds valid and the data stable until the transfer. ``req_ready`` and
``grant_valid`` come straight from registers.

Request messages
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0 credit request, 1 credit return, 2 sender reset, 3 unused
   * - 61:60
     - (ignored)
     -
   * - 59:48
     - sender
     - Sender ID, 0 to 4,095
   * - 47:24
     - (ignored)
     -
   * - 23:0
     - amount
     - Credit units (128 bytes each). Ignored by a sender reset.

A message of type 3 is taken from the port, counted in ``STAT_BAD_TYPE`` and
otherwise dropped.

Sender state
------------

Each of the 4,096 senders has the following state. A core reset clears all of
it to zero.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - outstanding
     - Credit requested and not yet granted (24 bits).
   * - 39:24
     - in flight
     - Credit granted and not yet returned (16 bits).
   * - 23:8
     - cap
     - Per-sender cap on credit in flight. 0 selects ``DEFAULT_CAP``.
   * - 7:4
     - class
     - Class under which the current request was accepted. Tags grants.
   * - 3:1
     - spare
     - Always 0.
   * - 0
     - listed
     - The block's own record of the sender's eligibility bit.

The effective cap is ``cap`` if it is not zero, else ``DEFAULT_CAP``. A sender is
*eligible* when outstanding > 0 and in flight < effective cap.

A sender's eligibility is evaluated when a message or a ``SENDER_CAP`` write
for it takes effect and when a grant reads its state. A write to ``DEFAULT_CAP`` changes the effective
cap of every sender whose ``cap`` is 0 at once for those evaluations, but does
not evaluate them itself. A sender that was held at its cap therefore stays
unpicked after ``DEFAULT_CAP`` is raised until its next message, which for a
sender with credit in flight is at the latest its next credit return.

Messages act on the sender state as follows.

- Credit request: outstanding becomes min(outstanding + amount, 2^24 - 1), and
  class becomes the class of the sender's group (``GROUP_CLASS``) at the time
  the message leaves the request FIFO.
- Credit return: the returned amount r = min(amount, in flight) is subtracted
  from in flight and from the block's total credit in flight. If amount > in
  flight, ``STAT_CLAMPED`` is incremented.
- Sender reset: the sender's in flight is subtracted from the block total, and
  outstanding and in flight become 0. Cap and class are kept.

A grant to sender s is *made* when s is eligible at the moment the grant reads
its state. Outstanding then falls by 1 and in flight rises by 1. A grant that
finds s not eligible is dropped inside the block and never reaches the port.

Grant messages
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - class
     - The sender's class field.
   * - 59:48
     - sender
     - Sender ID.
   * - 47:24
     - outstanding
     - The sender's outstanding credit after this grant.
   * - 23:8
     - in flight
     - The sender's credit in flight after this grant.
   * - 7:0
     - sequence
     - Grant count modulo 256. The first grant after a core reset carries 0.

Every grant is worth exactly one credit unit.

Scheduling rules
----------------

These are the rules that a testbench can hold the block to. Cycle-exact order
of grants is not part of the interface, except for the order within a group
after a core reset.

- A grant is made only for an eligible sender, and the payload reflects every
  message for that sender that took effect before it.
- Every eligible sender of a class that keeps being served is granted before
  its class has made 8 x N + 1,024 further grants, where N is the number of
  eligible senders of the class. The bound holds while the sender stays
  eligible and its class holds tokens.
- A sender with request remaining, while no other sender is eligible and
  ``grant_ready`` stays high, receives its next grant at the port at most 7
  cycles after the previous one. The block grants such a sender every 6
  cycles.
- Within a group, picks take the eligible senders round robin in ID order,
  skipping those whose bank is busy. A core reset points every group at its
  first sender (64g), so the first pick of a group after the reset takes its
  lowest eligible sender whose bank is free. Two senders of one group in one
  bank that are the group's only eligible senders are therefore granted in
  ID order after a core reset. Other in-group order depends on bank timing
  and is free.
- With all 4,096 senders eligible, caps above their steady credit in flight and
  no pacing, the block makes one grant per cycle.
- Grants stop while ``grant_ready`` is low and resume at the full rate. No
  grant is lost or repeated through back-pressure.
- Eligibility changes cost the single bitmap write port one write each. One
  grant per cycle holds while the rate of eligibility changes (a grant that
  exhausts a sender's request or cap, a message that makes a sender eligible
  or not) stays at or below one per cycle on average. Above that the grant
  rate falls, and no update is lost.
- Request messages for one bank take effect in the order taken from the port.
  In the base revision a grant always goes ahead of them at the bank. In the
  ECO revision, once a bank has held three or more waiting operations for
  three cycles without starting one, the oldest goes ahead of the next grant
  that meets it at a time when it can start. While it cannot (it waits for
  room in the bitmap update queue or in the write buffer), grants still pass
  it. The grant that it passes is delayed inside the block by one cycle and
  leaves the port exactly as it would have. A core reset clears that state.
- In the ECO revision a bank with a full conflict queue and grant load shares
  its port evenly, so its grant path and its request path each get one access
  with its write in every four cycles. A bank whose grants wait on credit
  returns, for example senders at a cap of 2 with returns within 40 cycles
  while further requests keep the bank's queue full, therefore grants at most
  once in every four cycles, and exactly that while one of its senders is
  always eligible. In the base revision such returns wait behind grant reads
  and the bank grants less often.

Classes and weights
~~~~~~~~~~~~~~~~~~~

Every group of 64 senders (group g holds senders 64g to 64g + 63) belongs to one
class, set by ``GROUP_CLASS[g]``. A write to ``GROUP_CLASS`` moves the group in
the next core cycle. Grants already picked finish under their old class.

Classes share the port by weighted round robin. Each class c has a counter
D[c]. A class is ready when one of its groups holds an eligible sender and its
token bucket holds a credit. Among ready classes with D > 0, the first at or
after the round-robin pointer is served and its D falls by one. When no ready
class has D > 0, every D is reloaded from ``CLASS_WEIGHT`` first. The pointer
moves past the served class. A weight of 0 is taken as 1. A pick that does not
become a grant gives its unit back to D. A pick that the bank reservation of
another group alone empties (plan, section Bank choice) keeps its unit when
that group is of its own class or when the class of that group has no unit
left, and gives it back otherwise.

Over a window in which two classes stay ready and none of their picks keeps
its unit without a grant, their grant counts stand in the ratio of their weights,
within one weight on each side. A class that keeps an eligible sender and
tokens is granted before the block has made W + 1,024 further grants, where W
is the sum of the weights of the classes.

Pacing
~~~~~~

The port and each class have a token bucket. A bucket's level L counts 1/65,536
credit units. A core reset fills every bucket (L = burst x 65,536). Every cycle L grows by
the rate and is limited to burst x 65,536, so a lower burst takes effect in
the next cycle. A pick needs L >= 65,536 in its class bucket and in the port bucket and
takes 65,536 from both. L is limited before a pick takes from it, so at a
burst of 1 the refill above one credit is lost and a class gets one grant
every ceil(65,536 / rate) cycles. A pick that does not become a grant gives
both back.
Over any window of W cycles a class therefore makes at most burst + W x rate /
65,536 + 6 grants. A rate of 0x10000 or more is one credit per cycle.

Overcommit
~~~~~~~~~~

The block keeps the total credit in flight T, the sum of every sender's in
flight. The depth filter is F <- F + ((D - F) >>> ``FILTER_SHIFT``), once per
core cycle, where D is ``rxbuf_depth`` registered at the port and >>> is an
arithmetic shift. A core reset clears F. From F the block derives

- k = 0 when F <= ``DEPTH_LOW``, 256 when F >= ``DEPTH_HIGH``, else
  floor(256 x (F - ``DEPTH_LOW``) / (``DEPTH_HIGH`` - ``DEPTH_LOW``)),
- A = 2 x ``BDP`` - floor(``BDP`` x k / 256), the allowed credit in flight,

so A runs from 2x the bandwidth-delay product at low depth to 1x at high depth.
When ``DEPTH_HIGH`` is not above ``DEPTH_LOW``, k is 256 for F >= ``DEPTH_HIGH``
and 0 otherwise. A is recomputed every 11 cycles from a snapshot of F taken 11 cycles earlier,
and reads 0 until the first computation after a core reset. New picks stop
while T plus the picks still in the pipeline is at or above A, so T never
exceeds A while A holds still. When A falls, grants already in the pipeline
(at most six) can still complete. Released credit reaches T up to two cycles
late, which only delays picks.

Register port
-------------

The register port uses a four-phase handshake on ``clk_csr``. The master raises
``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable. The block
raises ``csr_ack``, with ``csr_rdata`` valid for a read. The master lowers
``csr_req``, and the block then lowers ``csr_ack``. A new access may start once
``csr_ack`` is low. ``csr_rdata`` holds its value until the next read is
acknowledged.

An access is carried into the core domain and performed there, so it takes
roughly ten ``clk_csr`` cycles. Indirect accesses to sender state also wait for
the sender's bank.

Register map
~~~~~~~~~~~~

Addresses are byte addresses, and ``csr_addr[1:0]`` is ignored. Unlisted
addresses read as 0 and ignore writes. Unused bits read as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x4353_NN01
     - 0x4353, then ``NUM_CLASSES`` in bits 15:8, then 0x01.
   * - 0x0004
     - ``STATUS``
     - RO
     -
     - [0] initialisation done.
   * - 0x0008
     - ``CTRL``
     - RW
     - 0x1
     - [0] grant enable. While 0, no new pick starts.
   * - 0x000C
     - ``DEFAULT_CAP``
     - RW
     - 64
     - [15:0] cap of senders whose own cap is 0.
   * - 0x0010
     - ``BDP``
     - RW
     - 2048
     - [23:0] bandwidth-delay product in credit units.
   * - 0x0014
     - ``DEPTH_LOW``
     - RW
     - 0x4000
     - [23:0] filtered depth below which the limit is 2x ``BDP``.
   * - 0x0018
     - ``DEPTH_HIGH``
     - RW
     - 0x10000
     - [23:0] filtered depth above which the limit is 1x ``BDP``.
   * - 0x001C
     - ``FILTER_SHIFT``
     - RW
     - 4
     - [3:0] shift of the depth filter.
   * - 0x0020
     - ``PORT_RATE``
     - RW
     - 0x10000
     - [16:0] port refill in 1/65,536 credit per cycle.
   * - 0x0024
     - ``PORT_BURST``
     - RW
     - 16
     - [15:0] port bucket size in credits.
   * - 0x0028
     - ``FILTERED_DEPTH``
     - RO
     -
     - [23:0] F.
   * - 0x002C
     - ``ALLOWED_CREDIT``
     - RO
     -
     - [24:0] A.
   * - 0x0030
     - ``TOTAL_CREDIT``
     - RO
     -
     - [25:0] T.
   * - 0x0040
     - ``STAT_GRANTS``
     - RO
     - 0
     - Grants that left the port, modulo 2^32.
   * - 0x0044
     - ``STAT_REQUESTS``
     - RO
     - 0
     - Messages taken from the port, modulo 2^32.
   * - 0x0048
     - ``STAT_CLAMPED``
     - RO
     - 0
     - Credit returns larger than the sender's credit in flight.
   * - 0x004C
     - ``STAT_BAD_TYPE``
     - RO
     - 0
     - Messages of type 3.
   * - 0x0100 + 16c
     - ``CLASS_WEIGHT[c]``
     - RW
     - 1
     - [7:0] weight of class c.
   * - 0x0104 + 16c
     - ``CLASS_RATE[c]``
     - RW
     - 0x10000
     - [16:0] refill of class c in 1/65,536 credit per cycle.
   * - 0x0108 + 16c
     - ``CLASS_BURST[c]``
     - RW
     - 16
     - [15:0] bucket size of class c in credits.
   * - 0x0200 + 4g
     - ``GROUP_CLASS[g]``
     - RW
     - 0
     - [3:0] class of group g. A value of ``NUM_CLASSES`` or more in [3:0] is ignored.
   * - 0x0300
     - ``SENDER_CAP``
     - WO
     -
     - [27:16] sender, [15:0] cap. Writes the sender's cap. Reads return 0.
   * - 0x0304
     - ``SENDER_SELECT``
     - RW
     - 0
     - [11:0] sender for the two state registers below.
   * - 0x0308
     - ``SENDER_STATE_LO``
     - RO
     -
     - Bits 31:0 of the selected sender's state, read from its bank.
   * - 0x030C
     - ``SENDER_STATE_HI``
     - RO
     -
     - Bits 63:32 of the selected sender's state, read from its bank.

Classes c run from 0 to ``NUM_CLASSES`` - 1, and registers of higher classes
read as 0 and ignore writes. Statistics count in the core domain and a core
reset clears them.

A write to ``SENDER_CAP`` is acknowledged once the command has left for the
sender's bank, so it can wait behind request traffic. It takes effect in
bank-queue order. It can overtake messages that are still in the request FIFO,
so the order between a cap write and messages taken from the port shortly
before it is free. A read of ``SENDER_STATE_LO`` or
``SENDER_STATE_HI`` is acknowledged when the bank returns the word.

Resets
------

Each reset must be held low for at least four cycles of its own clock, which
must run meanwhile. It takes effect at the third edge, and at power-up the
outputs are undefined until then. Both resets leave synchronously, through a
two-stage synchroniser in their own clock domain.

Core reset alone (``rst_core_n`` low)
  Every core-domain register returns to its reset value: configuration,
  statistics, F, T, the class pointers and the in-group pointers. Requests
  in the FIFO and grants in the output queue are discarded. ``grant_valid``
  falls within three core cycles of the reset's assertion and ``req_ready``
  likewise. After the reset ends, the block clears every sender state and
  bitmap row, which takes 260 core cycles. ``req_ready`` stays low and no
  register access is performed
  until it finishes (``STATUS[0]``).

  A register access that the core had acknowledged before the reset completes
  with the data that it read. An access that was open and not yet acknowledged
  is performed once the core has finished initialisation. A write to
  ``SENDER_CAP`` open at the reset may or may not take effect.

Register-port reset alone (``rst_csr_n`` low)
  ``csr_ack`` falls and ``csr_rdata`` clears within three ``clk_csr`` cycles.
  Configuration and traffic are unaffected. An access open at the reset is
  cancelled: if the core had not yet performed it, it is not performed, except
  that a write to ``SENDER_CAP`` may or may not take effect. Its acknowledge
  is never given to a later access. An access started in the first cycle after
  the reset ends waits until the cancelled handshake has closed inside the
  block and then completes normally. The master lowers ``csr_req`` while
  ``rst_csr_n`` is low.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Two messages for one sender
     - They take effect in the order taken from the port.
   * - A message and a grant for one sender
     - Order free in both revisions. Each takes effect whole, and the grant's
       payload shows the state after both if the message came first. A grant
       that finds the sender no longer eligible is dropped. The ECO rule moves
       only the cycle in which a message takes effect inside the block.
   * - A ``SENDER_CAP`` write and messages for one sender
     - In bank-queue order. Free for messages still in the request FIFO when
       the write arrives (see above).
   * - Two senders of one bank word (IDs that differ only in bit 3)
     - Independent. Neither update is lost.
   * - Grant reads and request traffic on one bank
     - A grant read always wins the bank port. Request traffic waits in the
       bank queue and stalls the request port when the queue is full.
   * - Eligibility updates to one bitmap row in one cycle
     - All take effect. Grant-path updates go first and request-path updates
       wait in a queue that merges updates to one row.
   * - A ``GROUP_CLASS`` write and picks of that group
     - Picks made before the write finish under the old class, and later
       picks use the new one.
   * - Two register accesses
     - One at a time, by the handshake.
   * - A register write and traffic that reads it (rates, weights, caps)
     - The write takes effect in one core cycle and applies to picks that
       start afterwards.
