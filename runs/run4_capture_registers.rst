Run 4: root clock gates fed from the capture registers
=====================================================

Commit 5f74ae2, the CI steps ``place``, ``early`` and ``check-floorplan`` in
a clean clone with 6 threads. The lanes' E1 registers, the in-flight table's
allocation registers and the value buffer's capture registers and macros
moved from the root gates to the free clock (run 2 showed that a root gate
cannot take a same-cycle port valid). Synthesis then gave 91,104 cells and
placement closed::

   core: cells 13331.6 um2, macros 18960.5 um2, 288.58 x 180.36 um, utilization 62.0%, aspect 1.600
   setup at SS: WNS 4.0 ps, TNS 0.0 ps
   utilization: 66.3% of the core, taps and macros included
   cells: 101004 without taps, 7.3% SLVT
   hold at FF, placed, ideal clocks: WNS -34.0 ps, TNS -944.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - setup WNS at SS
     - -54.1 ps
     - +4.0 ps
   * - setup TNS at SS
     - -335.6 ps
     - 0
   * - synthesized cells
     - 91,611
     - 91,104
   * - placed SLVT share
     - 6.7%
     - 7.3%

The nearest endpoints are the counters (+7.5 ps), the queues' oldest
pointers (+11 ps) and the value-buffer data macros' write enable (+15 ps).
Hold at FF is left to the repair after the clock tree, as planned. Not run
here: the clock tree, routing and sign-off timing with parasitics.
