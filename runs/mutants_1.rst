Mutant check of the testbench (mutants_1)
=========================================

The sign-off command's mutant check draws 30 mutants over all modules (26 must
be caught) and 20 in control logic (14 must be caught), and first runs the
bench with no mutant on, on the RTL as Yosys reads it.

Baseline failure
----------------

On commit 2e14e64 the baseline failed in five of the twelve runs (incast,
remap, pacing, returns, core_reset), while the same runs passed on the RTL:

::

    BENCH FAIL [incast] cycle 2707: grant 024000003b0001f1: grant not possible:
    class 0 sender 576 outstanding 59 in flight 1, model 1 pending [...]

Every ``GROUP_CLASS`` write landed in group 0. The register block wrote the
table with a variable part-select. Yosys turns that into a select with a
negative base, and Verilator 5.046 ignores the negative base and places the
four data bits at bit 0 (it warns ``SELRANGE`` on that line of the mutant
netlist, and a four-line test shows Icarus placing the bits correctly). The
RTL was correct. The part-select was replaced by a decoded write of each
group, which is the same logic, and the baseline then passed (commit
3eef8ef). Nothing else in the RTL writes a variable part-select.

Survivors and tests
-------------------

.. list-table::
   :header-rows: 1

   * - Bench
     - All (26 needed)
     - Control (14 needed)
   * - first bench
     - 19 of 30
     - 15 of 20
   * - stronger pacing, fairness, cap-boundary, sender-reset and register
       checks
     - 25 of 30
     - 18 of 20
   * - a sender granted beside resets of the word 128 away
     - 26 of 30
     - 18 of 20

The new checks each failed on their mutant first: a drop returning its unit
to the wrong class (pacing), in-row fairness over 640 grants of one row
(incast), two one-unit senders of one row with another row active (lone), an
own cap of 3 in every bank (lone), the bitmap clear after a sender reset
(returns), and every class weight read back after the rate and burst writes.

The remaining survivors:

- Bank 3 ``ce`` stuck at 1, and the output queue's read enable stuck at 1,
  only add idle reads. Their data is used only in the cycle after a real
  read. No output can change.
- Bank 0's ``init_done`` stuck at 1 in the AND of all banks cannot change an
  output, because every bank's init counter runs from the same reset.
- ``g4_load`` on every request loads the holding register in cycles whose
  value nobody reads.
- The reset of bank 3's init address only matters from a random counter and
  random memory at power-up, which the RTL bench cannot set. Gate simulation
  starts from random states and covers it there.
- Row 49's pointer reset going to row 33 changes only the order of picks
  within row 49 after a reset, which the interface leaves free.
Bank 0's write-buffer address bit 7 stuck at 0 in the forwarding compare
survived the first two rounds. It needs a grant read of one word while the
buffer still holds the write of a request to the word 128 apart, which
happens only when the grant read comes two cycles after that request's read.
A first test drove words 0, 1, 128 and 129 of bank 0 with mixed grants and
requests and did not reach it. The hotspot run now also grants one sender
continuously while the word 128 away takes a stream of sender resets, in
both directions, and that catches it.

With that the check passes: 26 of 30 over all modules and 18 of 20 in
control logic, on the landed bench.
