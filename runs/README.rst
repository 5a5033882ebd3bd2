Lepus-LAP Runs
==============

Each row is one run of the flow at full size. Slacks are the worst at SS for
setup and at FF for hold, from the flow's own timing report at that stage
(ideal clocks before the clock tree). Cells count standard cells without
taps, fill and decaps; from run 5 on, utilization is that of the final
layout, taps and macros included. Records of the runs that decided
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
   * - 1
     - f5f5c6d
     - detailed placement
     - -197.3
     - -80,046
     - -34.0
     - 
     - 
     - 100,915
     - 66.4%
   * - 2
     - a7a09b3
     - global route (failed)
     - -275.5 after the tree
     - -2,929
     - +0.9 after the tree
     - 23,234
     - 1,464 (trial)
     - 101,389
     - 66.3%
   * - 3
     - 0cf99e1
     - detailed placement
     - -54.1
     - -335.6
     - -34.0
     - 
     - 
     - 101,389
     - 66.3%

   * - 4
     - 5f74ae2
     - detailed placement
     - +4.0
     - 0
     - -34.0
     - 
     - 
     - 101,004
     - 66.3%
   * - 5
     - 1858530
     - GDS, whole sign-off run
     - +1.5 extracted
     - 0
     - +7.2 extracted
     - 9,635 over the reserve, none short
     - 0
     - 113,494
     - 69.1%

Records
-------

* ``runs/lanes.rst``: the lane count from the first synthesis.
* ``runs/run1_first_placement.rst``: the first full-size placement.
* ``runs/run2_clock_tree_and_route.rst``: the first clock tree and the
  routing overflow.
* ``runs/run3_rtl_timing.rst``: the RTL changes that took the placed
  slack from -197 ps to -54 ps.
* ``runs/run4_capture_registers.rst``: root clock-gate enables from the
  capture registers, and the placed slack met.
* ``runs/run5_first_route.rst``: the first routed layout, the repairs on
  global routes and extracted parasitics, the routing gaps, and the first
  whole sign-off run.
