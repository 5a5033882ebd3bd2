ECO attempt 7: the late change on run 17
========================================

Run 17 changed the closed database in two clock nets, so the late change was laid out again on
it by the ECO scripts of attempt 6, unchanged in what they lay out (``make eco-layout``, 8
threads). The threshold copies' clock taps were chosen again from run 17's extracted arrivals.
The stages now also record what they replace, move and add on the clock tree, and sign-off's
frozen check keeps placement and the clock tree with exactly those cells excepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 6 (on run 16)
     - Attempt 7 (on run 17)
   * - cells added, removed, swapped by the patch
     - 1,306, 11, 55
     - 1,306, 11, 55
   * - setup at SS, extracted by the flow
     - -70.5 ps after the patch, +0.7 ps after the routed repair
     - -70.6 ps after the patch, +1.4 ps after the routed repair
   * - hold at FF, extracted by the flow
     - -24.2 ps after the patch, +5.4 ps after the repair
     - -22.1 ps after the patch, +5.5 ps after the repair
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - touched cells (sign-off's frozen check and goal)
     - 1,328 added, 11 removed, 83 resized, 12 moved; 1.23%
     - 1,326 added, 11 removed, 98 resized, 5 moved, 11,721 nets rerouted; 1.242% of 115,535
   * - frozen exceptions
     - placement and clock tree not kept
     - 11 replaced and 5 moved cells under placement, 24 copies and 13 clock buffers on the tree
   * - sign-off slack, both modes at SS, TT and FF
     - setup +6.3 ps, hold +3.6 ps
     - setup +1.9 ps, hold +2.7 ps
   * - power at TT
     - 279.9 mW
     - 279.9 mW
   * - ``make eco-check-layout`` at SS: registers about the mean, worst slew
     - -19.9/+40.7 ps; 46.3 ps at registers, 89.2 ps at one leaf gate (failed)
     - -20.9/+40.3 ps; 45.0 ps at registers, 51.0 ps at leaf gates (pass)
   * - scan shift, unknown outputs after reset, idle power (``make eco-checks``)
     - pass, pass, 8.0%
     - pass (16 chains of 75 to 1,073 flops), pass, 8.0% (5.28 of 65.95 mW at TT)

The five cells that the routed repair moved are listed by the repair stage, which compares each
standard cell's place and orientation before and after its own repair. The patch stage lists the
11 select cells that it replaced and the 37 cells that it added with a pin on a clock net. The
frozen check then found nothing else changed against run 17: 16 placement and 37 clock-tree
changes, all excepted. On a copy of the final DEF with the core threshold register and the SRAM
of APT bank 0 each moved by 1 nm, the check failed and named both
(``make eco-frozen-moved-fails``, Frozen check on a moved cell and macro, in ``tests/cases/``).

Sign-off's setup slack on this layout is 4.4 ps below attempt 6's. Both are within the flow's
extraction and sign-off's margin, and neither misses. The figures above come from the flow's
logs, ``make eco-check-layout``, ``make eco-checks`` and ``signoff run
signoff/lepus_lap_eco.toml --record --only size,placement,frozen,goals,slack,power,routing``
on our build, which renewed the late change's rows of runs/signoff.csv that those checks give.
The release build of commit 6ff752b, from a clean checkout, gave the same final DEF byte for
byte, and its release run ended SIGNOFF PASS with 31 checks passed and the same figures
(``runs/release/1.1/lepus_lap_eco.log``).
