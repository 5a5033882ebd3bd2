Run 2: first clock tree and routing attempt
===========================================

Commit a7a09b3 with the RTL of the working tree at that time (placed setup
WNS -54.1 ps at SS). The clock tree built cleanly:

.. list-table::
   :header-rows: 1

   * - clk registers
     - SS
     - TT
     - FF
   * - mean insertion delay
     - 414.5 ps
     - 310.7 ps
     - 251.7 ps
   * - earliest and latest against the mean
     - -17.7 / +21.7 ps
     - -14.1 / +20.4 ps
     - -12.6 / +20.7 ps
   * - worst clock-pin slew
     - 46.8 ps
     - 32.6 ps
     - 28.3 ps

Hold repair after the tree inserted 8,942 buffers and ended at +0.9 ps at
FF. Setup fell to -275.5 ps at SS: every failing endpoint was the enable of
a root clock gate. The gates sit about 130 ps down the tree, and the plan's
same-cycle port valids in their enables arrive 415 ps after the mean clock
arrival. The specification now takes the enables from the registers that
capture the ports (Lepus-LAP Specification, section Clock gating).

Global routing stopped with 23,234 tracks of overflow on 11,860 gcell edges::

   2,365 nets must cross into the east APT 4-7 area against 1,673 tracks

The placed database alone gave 21,486, so the floorplan, not the tree, is
the cause: the pin channel of the stacked east pairs can be entered only
from its south end and over the macros. A trial detailed route of a copy
with the overflow allowed ended with 1,464 violations, mostly over
``apt[7]``, and was not kept. Not run: extraction, sign-off.
