Run 16: the closed layout and its whole sign-off run
====================================================

Run 16 is the committed flow at commit 2fa889c, built in ``build/flow``
with 8 threads from synthesis to GDS. It repeats run 8's placement, clock
tree and routing exactly (the route stage's figures are equal), and its
repair stage runs five rounds with the port buffers held, then the last
fixes, which found nothing to fix. The whole sign-off run is
``signoff run signoff/lepus_lap.toml -j 4 --record``; its figures are in
``runs/signoff.csv``.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 16
   * - setup at SS, extracted
     - +1.5 ps
     - +0.8 ps
   * - hold at FF, extracted
     - +7.2 ps
     - +5.2 ps
   * - global route overflow over the 25% reserve
     - 9,635 tracks
     - 9,432 tracks, none short
   * - router violations
     - 0
     - 0
   * - hold buffers (tree, route, repair)
     - 10,092
     - 8,478
   * - standard cells, SLVT share
     - 113,494, 12.0%
     - 114,232, 14.2%
   * - clk register mean at SS, TT, FF
     - 453.7, 334.6, 266.7 ps
     - 418.4, 313.4, 253.7 ps
   * - window about the mean at SS
     - -28.3 / +60.0 ps
     - -19.8 / +40.9 ps
   * - register clock-pin slew at SS, TT
     - 60.2, 50.7 ps
     - 45.9, 40.8 ps

Own checks
----------

::

   PASS slvt: 14.2% of 114232 standard cells are SLVT, limit 28% (the specification's)
   PASS utilization: every instance lies inside the core; 69.1% is reported only
   PASS clock spread: ... within +-41.65 ps of the clk registers' mean at SS, TT and FF
        in func and shift (first -19.8 ps, last +40.9 ps)
   PASS clock insertion: clk registers' mean 418.4 ps at SS (limit 475), 313.4 ps at TT
        (limit 350), 253.7 ps at FF (limit 280), worst of func and shift
   FAIL clock slew: over the corner's limit: SS func leaf clock gates 89.2 ps at
        clockgate$_2130/CLK, ... TT 81.4 ps, ... FF 79.0 ps
   PASSED: route check with 0 failures
   PASS scan-shift: 16 chains of 75 to 1067 flops, 2150 shift cycles at 10 ns
   PASS reset-x: 13 outputs, resets held 4 edges of their clocks, 300 idle cycles after
   PASS idle-power: idle 5.05 mW is 7.7% of full load 65.46 mW (limit 15%), standard
        cells at TT; macros apart, 62.4 and 142.8 mW
   check-views: VDD USE POWER and VSS USE GROUND with 30 shapes on M8 and 48 on M9;
        models at SS, TT and FF for 1068 inputs and 423 outputs

The clock-slew miss is one leaf gate's own clock pin, which sign-off does not
judge; it stays in ``signoff/pending`` as ``clock_tree`` (runs 6 to 16
record the attempts).

Sign-off
--------

The whole run took 81 minutes with four jobs and ended::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS lepus_lap: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 16
   * - setup slack, worst of both modes and three corners
     - +4.2 ps
     - +6.0 ps
   * - hold slack
     - +5.6 ps
     - +3.1 ps
   * - static drop, VDD and VSS
     - 25.98%, 20.19%
     - 2.18%, 2.07%
   * - power at TT on the workload
     - 278.6 mW
     - 279.5 mW
   * - clock-pin slew at TT (registers)
     - 52.5 ps
     - 41.0 ps
   * - port-register skew about the mean
     - 23.7 ps
     - 33.6 ps (limit 41.65)
   * - mutants, branches
     - 90%, 99.3%
     - 96.7%, 100%
   * - verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF PASS

Not run here: ``signoff run --release``, which waits for the late change's
database.
