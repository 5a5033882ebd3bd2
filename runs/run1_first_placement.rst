Run 1: first full-size placement
================================

Commit f5f5c6d, synthesis and the layout stages through detailed placement
with 8 threads. The floorplan step printed::

   core: cells 13055.4 um2, macros 18960.5 um2, 287.28 x 179.55 um, utilization 62.1%, aspect 1.600

All 33 macros were placed as the floorplan plans them, and the floorplan and
scan check passed. Placed timing at SS with ideal clocks missed by far::

   setup at SS: WNS -197.3 ps, TNS -80045.8 ps
   utilization: 66.4% of the core, taps and macros included

The failing paths were all in the RTL, and synthesis had already estimated
the clock missed by 324 ps:

* the in-flight record's port field read by a probe response and steered
  to the value-buffer data macro's write enable (-194 ps);
* allocation ports to the flush kill decision and to the in-flight record
  writes and their leaf clock-gate enables (-93 to -168 ps);
* the flush range into the counters' sums (-160 ps);
* the AGU LQ index into the value-buffer row-flag select (-159 ps).

Hold at FF before the clock tree was -34 ps at the checkpoint and value-buffer
macro inputs, which the hold repair after the tree is planned for.

The fixes went into the RTL (run 3).
