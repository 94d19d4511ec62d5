Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Record
   * - reference model at ``L_FWD`` 12, ``L_INV`` 16
     - model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Pipeline constants for line-rate training
   * - synthesis and placement at 943 ps, with the grant-loop margin
     - placement
     - +10.1 ps
     - 0
     - not run
     - not run
     - not run
     - 20,210 um2 of cells and macros, 55% of the core
     - Trial netlist: first synthesis and placement at 943 ps
   * - scheduler fence at mid-height
     - global placement (stopped)
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - n/a
     - Scheduler fence trial
