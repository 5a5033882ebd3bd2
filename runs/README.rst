Lepus-LAP Runs
==============

Each row is one run of the flow at full size. Slacks are the worst at SS for
setup and at FF for hold, from the flow's own timing report at that stage
(ideal clocks before the clock tree). Records of the runs that decided
something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
