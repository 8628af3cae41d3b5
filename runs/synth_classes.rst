Trial synthesis and the class count
===================================

The full-size RTL was synthesised (4,096 senders, eleven macros) with the
project's Yosys script at the slow corner twice, once for each class count,
to set ``NUM_CLASSES`` within the accepted range of 4 to 12. The script was
flow/synth.tcl with ``NUM_CLASSES`` passed to ``read_slang``. Both runs
started from commit 2e14e64.

.. list-table::
   :header-rows: 1

   * - ``NUM_CLASSES``
     - Cells
     - Flops
     - Clock gates
     - Area incl. macros (um2)
     - Standard-cell area (um2)
   * - 4
     - 55,893
     - 8,419
     - 211
     - 18,741
     - 6,756
   * - 8
     - 61,293
     - 9,058
     - 223
     - 19,392
     - 7,407

Each class costs about 1,350 cells (its group arbiter, class column, token
bucket, counter and registers), so 12 classes would give about 66,700. The
requirement's figure of about 45,000 placed cells is an estimate, and every
setting lies above it. ``NUM_CLASSES`` is set to 4, the setting nearest to
it. Most of the rest is the eight bank units at about 3,600 cells each, whose
queues, write buffers and result stages the plan fixes, and the scheduler's
class table, row pointers and update queue.

Placement adds repair buffers, taps and the scan multiplexers of the swapped
flops, so the placed count will be higher still. The placement record gives
it.
