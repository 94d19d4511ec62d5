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
