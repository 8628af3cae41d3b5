Runs
====

Each run that decided something has a record beside this table. Stage
reached, timing at SS (setup WNS and TNS, hold WNS), global-route overflow,
DRC count and standard-cell area after the stage. A dash means the stage did
not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`synth_classes` (4 classes)
     - 2e14e64
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,756
   * - :doc:`synth_classes` (8 classes)
     - 2e14e64
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,407
   * - :doc:`mutants_1`
     - 3eef8ef to b091db7
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`place_1`
     - 97a2b37
     - placement
     - +45.5
     - 0
     - +32.5
     - 0
     - \-
     - 7,625
