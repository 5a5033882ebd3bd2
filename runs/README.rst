Lepus-LAP Runs
==============

Each row is one run of the flow at full size. Slacks are the worst at SS for
setup and at FF for hold, from the flow's own timing report at that stage
(ideal clocks before the clock tree). Cells count standard cells without
taps, fill and decaps; from run 5 on, utilization is that of the final
layout, taps and macros included. Runs 6 to 15 were built from working
trees between commits 7b1ccfa and 7440ecf, each differing from the one
before as its record says; run 16 is the flow of release 1.0 and run 17
that of release 1.1; run 32 is the flow of release 1.2. Hold buffers count
those of the tree, route and repair stages. Records of the runs that decided
something follow the table. ECO rows are layouts of the late change on a
routed database; their cells are those that the patch added, and the
utilization and hold buffers stay those of the database under them.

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
     - Hold buffers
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
     - 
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
     - 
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
     - 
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
     - 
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
     - 10,092
   * - 6
     - working tree
     - detailed routing (482 violations)
     - -22.3 after the tree
     - -70.8
     - +1.7 after the tree
     - 7,386
     - 482
     - 
     - 
     - 12,176
   * - 7
     - working tree
     - GDS
     - -8.2 extracted
     - -28.2
     - +5.6 extracted
     - 7,961
     - 0
     - 
     - 
     - 9,533
   * - 8
     - working tree
     - GDS
     - -2.6 extracted
     - -5.6
     - +4.8 extracted
     - 9,432
     - 0
     - 
     - 
     - 8,476
   * - 9
     - working tree
     - GDS
     - +1.4 extracted
     - 0
     - +5.2 extracted
     - 9,205
     - 0
     - 
     - 
     - 8,108
   * - 11
     - working tree
     - GDS
     - +0.9 extracted
     - 0
     - +0.7 extracted
     - 10,257
     - 0
     - 
     - 
     - 11,422
   * - 12
     - working tree
     - GDS
     - +0.9 extracted
     - 0
     - +3.3 extracted
     - 10,117
     - 0
     - 
     - 
     - 11,376
   * - 14
     - working tree
     - GDS
     - +1.2 extracted
     - 0
     - +5.5 extracted
     - 9,968
     - 0
     - 
     - 
     - 
   * - 15
     - working tree
     - GDS
     - +1.4 extracted
     - 0
     - -0.3 extracted
     - 9,432
     - 0
     - 
     - 
     - 
   * - 16
     - 2fa889c
     - GDS, whole sign-off run
     - +0.8 extracted
     - 0
     - +5.2 extracted
     - 9,432 over the reserve, none short
     - 0
     - 114,232
     - 69.1%
     - 8,478
   * - 17
     - e1b876f
     - GDS, whole sign-off run
     - +0.8 extracted
     - 0
     - +5.2 extracted
     - 9,432 over the reserve, none short
     - 0
     - 114,220
     - 69.1%
     - 8,478
   * - 18
     - working tree before 0075082
     - GDS, sign-off power and slack
     - +0.7 extracted
     - 0
     - +5.1 extracted
     - 13,864 over the reserve
     - 0
     - 
     - 
     - 12,238
   * - 19
     - working tree before 0075082
     - GDS
     - -8.9 extracted
     - -30.7
     - +0.9 extracted
     - 14,874 over the reserve
     - 0
     - 
     - 
     - 8,340
   * - 20
     - working tree before 0075082
     - global route (stopped)
     - -158.3 global routes
     - -14,214
     - -111.1 global routes
     - 15,022 over the reserve
     - 
     - 
     - 
     - 
   * - 21
     - working tree before 0075082
     - GDS
     - -3.9 extracted
     - -42.7
     - +0.4 extracted
     - 
     - 0
     - 
     - 
     - 4,549
   * - 22 to 26
     - working trees before 0075082
     - repair stage and tree variants of runs 18 and 21 (Lepus-LAP Runs, release 1.2)
     - -31.5 to +3.6 extracted
     - 
     - -1.7 to +5.6 extracted
     - 
     - 0
     - 
     - 
     - 4,477 to 12,338
   * - 27
     - 0b123a7
     - GDS, record run
     - +3.0 extracted
     - 0
     - +5.1 extracted
     - 15,622 over the reserve
     - 0
     - 110,299
     - 68.5%
     - 5,580
   * - 31
     - working tree after 48ae22c
     - GDS
     - +2.3 extracted
     - 0
     - +7.0 extracted
     - 
     - 0
     - 
     - 
     - 5,580 and 2 last fixes
   * - 32
     - e079429
     - GDS, record and release runs; run 27's repair stage and the hold stage
     - +3.0 extracted
     - 0
     - +7.0 extracted
     - 15,622 over the reserve
     - 0
     - 110,300
     - 68.5%
     - 5,580 and 1 for sign-off
   * - 28
     - working tree after 0b123a7
     - GDS (dropped)
     - +3.0 extracted
     - 0
     - +4.9 extracted
     - 13,014 over the reserve
     - 0
     - 
     - 
     - 
   * - 29
     - working tree before ff7246a
     - GDS, repair stage on run 27's routes
     - +3.0 extracted
     - 0
     - +9.1 extracted
     - 
     - 0
     - 
     - 
     - 5,594
   * - 30
     - ff7246a
     - GDS, record run of sign-off's slack and power
     - +3.0 extracted
     - 0
     - +9.1 extracted
     - 15,622 over the reserve
     - 0
     - 
     - 68.5%
     - 5,594
   * - ECO 1
     - 51da62b
     - late change on run 5, routed
     - -548.6 global-route estimate
     - 
     - 
     - 
     - 325
     - +2,010 cells
     - 
     - 
   * - ECO 2
     - working tree before e4d9234
     - late change on run 16, repaired
     - -262.7 extracted
     - -198,444
     - +5.3 extracted
     - 
     - 0
     - +1,252 cells
     - 
     - 
   * - ECO 3
     - e4d9234
     - late change on run 16, GDS
     - +0.1 extracted
     - 0
     - +5.5 extracted
     - 
     - 0
     - +1,301 cells
     - 
     - 
   * - ECO 4
     - e4be6eb
     - late change on run 16, GDS; touched-cell goal failed (3.49%)
     - -1.4 extracted
     - -2.1
     - +5.0 extracted
     - 
     - 0
     - +1,293 cells
     - 
     - +2,306 in the repair
   * - ECO 5
     - 9cb895e
     - late change on run 16, GDS, release run
     - -0.7 extracted
     - -0.7
     - +5.0 extracted
     - 
     - 0
     - +1,293 cells
     - 
     - 
   * - ECO 6
     - 690eee6
     - late change on run 16, GDS, release run; the copies' own clock buffers
     - +0.7 extracted
     - 0
     - +5.4 extracted
     - 
     - 0
     - +1,306 cells
     - 
     - 
   * - ECO 7
     - 6ff752b
     - late change on run 17, GDS, release run; frozen placement and tree
     - +1.4 extracted
     - 0
     - +5.5 extracted
     - 
     - 0
     - +1,306 cells
     - 
     - 
   * - ECO 8
     - b336045
     - late change on run 27, GDS, record run; frozen placement and tree
     - +4.2 extracted
     - 0
     - +7.0 extracted
     - 
     - 0
     - +1,309 cells
     - 
     - 
   * - ECO 9
     - ff7246a
     - late change on run 30, GDS
     - -113.7 extracted
     - -659.7
     - +9.1 extracted
     - 
     - 0
     - +1,309 cells
     - 
     - 
   * - ECO 10
     - working tree after ff7246a
     - late change on run 30, repair (failed, 38 shorts)
     - -118.9 extracted
     - 
     - 
     - 
     - 38
     - +1,309 cells
     - 
     - 
   * - ECO 11
     - working tree after 48ae22c
     - late change on run 31, patch (stopped, 35 router violations)
     - 
     - 
     - 
     - 
     - 35
     - +1,309 cells
     - 
     - 
   * - ECO 12
     - b7060ab
     - late change on run 32, GDS, record and release runs; frozen placement and tree
     - +9.0 extracted
     - 0
     - +5.1 extracted
     - 
     - 0
     - +1,309 cells
     - 
     - 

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
* ``runs/run6_power_grid_and_clock_tree.rst``: runs 6 to 16, the power grid
  redesign, the clock tree attempts and the last fixes of the repair stage.
* ``runs/run16_closure.rst``: the closed layout and its whole sign-off run.
* ``runs/run17_leaf_gate.rst``: the leaf clock gate on a long clock wire,
  attempts 5 to 9, and run 17, which passes the project's clock check.
* ``runs/eco1_patch_layout.rst``: the first layout attempt of the late
  change on the routed database.
* ``runs/eco2_behind_compares.rst``: ECO attempts 2 to 6, the late change
  behind the rules' compares, the threshold copies, their clock buffers and
  the closed ECO.
* ``runs/eco7_on_run17.rst``: ECO attempt 7, the late change laid out
  again on run 17 and held by the frozen check's placement and clock tree.
* ``runs/power_split_run17.rst``: release 1.2, where the power of release
  1.1 goes, the macro clock pins' shares of edges and enables, and the hold
  buffers by endpoint class.
* ``runs/release12_power.rst``: release 1.2, the macro clock gates, runs 18
  to 32 for the hold buffers, the tree, the thresholds and the hold margin,
  the reset bypass, and ECO attempts 8 to 12.
* ``runs/release/``: the console output of the release runs of both
  configurations, for release 1.0 at its top and for releases 1.1 and 1.2 in
  ``runs/release/1.1/`` and ``runs/release/1.2/``, each with the closing lines
  of its ``make signoff`` run.
