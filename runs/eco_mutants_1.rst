Mutant check of the ECO revision (eco_mutants_1)
================================================

The ECO revision's sign-off run of eco_1 caught 25 of 30 mutants against the
85% that the command asks for. The survivor that the ECO brought in is number
12, in bank 6's port arbiter. A port-level test was added and the check was run
again with ``signoff run signoff/csch_eco.toml --only mutants`` on the
patched RTL of this commit. The survivor stays.

What the mutant does
--------------------

The command reports it as ``'~&starvation_count' stuck at 0``. In its
mutated netlist the AND of the two count bits is forced to 0, so the
increment is always 1:

::

    assign _04480_ = & _07340_;
    assign _09150_ = _04480_ & ~(_09305_[12]);
    assign _04481_ = ! _09150_;
    assign _04482_ = _07340_ + _04481_;

The count then wraps from 3 to 0 where the rule holds it at 3. That happens
only while the queue head is blocked at a count of 3 (``request_ready`` low or
a held read). When the head becomes ready after such a wait, a grant that
reaches the bank in the same cycle goes first instead of being displaced.
The run record eco_1 described this survivor as a count held at 0. That
was wrong.

The new test
------------

The ``caplimit`` run's ECO part now loads each of the eight banks in turn
with 64 senders at a cap of 2, credit returned 10 to 40 cycles after each
grant and zero-unit requests keeping the bank's queue full. The grants then
wait on returns through the request path, and the ECO rule gives that path
one start in every four cycles, so the bank grants once in every four cycles.
The test fails a bank below 490 grants in 2,000 cycles. The interface note
and the plan now state the rate.

.. list-table::
   :header-rows: 1

   * - Arbiter
     - Grants in 2,000 cycles, each bank
     - caplimit
   * - ECO rule
     - 500
     - BENCH PASS
   * - ECO rule with the count never rising (base order)
     - 407 to 408
     - BENCH FAIL, 8 errors
   * - ECO rule with the count wrapping (mutant 12, all banks)
     - 500
     - BENCH PASS

The second row was run on a copy of the patched RTL with the increment held
at 0, without the bank checker, and is the test's failing input. The third
row is the survivor: the wrap never shows in this load, because the head
never waits at a count of 3 there.

Every bench run then ran with the wrap in all eight banks, and
the port traces (cycle of every grant and every message taken) were compared
with the ECO revision's. They differ only in the timing of a few grants in the
``hotspot``, ``incast`` and ``pacing`` runs, which the interface leaves free,
and no run fails. The bank port check (``make eco-bank-check``) catches the
wrap with its checker inside the bank:

::

    FAIL eco_banks, see /tmp/wrap/work/eco_banks.log
         [1961000] %Error: csch_bank_check.sv:91: Assertion failed in
         csch_tb.dut.g_bank[0].u_bank.u_bank_check.a_grant_displace:
         bank 0: grant_displace 0 with count 3

Result
------

::

    OPEN  mutants      2 of 3 items passed, 180 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
            proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught

The check stays open for the ECO revision in ``signoff/pending``. No
port-level measure was found that separates the wrap from the rule in a short run.
Survivors 18, 19, 20 and 24 are the base revision's own.

Chain balance on the ECO layout
-------------------------------

The floorplan check held every ``clk_core`` chain to within one flop of the
others, which the ECO cannot keep when each new flop joins the chain that
passes nearest (1,191 to 1,196 flops on eco_1). On the ECO revision the check
now reads the new flops from the ECO report, requires each to sit on the
chain that the report names, and holds the chains to within one flop without
them. Run by hand on eco_1's database:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - eco_1 and its ECO report
     - pass: 16 new flops listed, ``1191 1191 1191 1191 1191 1191 1192``
   * - eco_1 and a report that puts one new flop on chain 5 instead of 6
     - MISS: ``1190 1191 1191 1191 1191 1191 1193``, names the flop
   * - eco_1 without the report (the base rule)
     - MISS: ``1191 1193 1193 1193 1193 1195 1196``
   * - signoff_6 (base revision)
     - pass, unchanged
