RTL freeze
==========

The RTL is frozen at commit 3eef8ef, the last change to ``rtl/`` and
``design.json``. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and the ECO revision changes the bank port
arbiter only through its own patch.

The figures below come from the synthesis and floorplan stages of commit
fca041a, which read that RTL unchanged (flow/synth.tcl, flow/floorplan.tcl).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 55,607 standard cells and 11 macros
   * - Standard-cell area after synthesis
     - 6,712 um2
   * - Standard-cell area after the scan swap
     - 7,570 um2
   * - Macro area
     - 11,985 um2 (8 x 1,404.5 and 3 x 234.1 or 280.9)
   * - Outline less the keep-out at 52%
     - 37,606 um2
   * - Outline
     - 244.62 x 163.08 um (39,892 um2), 3:2
   * - Core
     - 240.30 x 158.76 um
   * - Keep-out
     - 59.94 x 39.96 um, 6.0% of the outline
   * - Starting utilisation
     - 52.2% of the outline less the keep-out

The outline is sized from the netlist after the scan swap, because the scan
flops are part of the placed design. The height is rounded to two rows, which
gives 52.2% in place of 52.0%.
