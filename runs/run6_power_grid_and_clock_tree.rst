Runs 6 to 16: power grid, clock tree and routed timing
======================================================

Run 5 ended SIGNOFF OPEN on the static drop (25.98% on VDD and 20.19% on
VSS against 3%), and its clock spread failed the project's own check. Runs
6 to 16 redesign the grid and rework the tree on the frozen netlist. The
outline, the macro placement and the pins are those of run 5.

Power grid
----------

Run 5's drop was at least 10% even beside a bump. Each bump fed one
1.6 um box on one 1.6 um M9 strap, and sign-off counts M7 to M9 at
0.40 ohm/sq, so a bump's 17 to 22 mA left through a single strap. The
current file of the VSS trial showed 20.5 mA in one M9 segment and 11.9 mA
in one M8 segment next to a bump, against at most 3.4 mA in any M7 segment.
The worst pins were the value-buffer macros on the south edge and the
checkpoint macro in the north-west corner, where the macros draw
12.4 W/mm2.

The fix is in three parts, each judged with sign-off's own power and drop
checks (``--only power,ir``) on the run 5 layout with the grid replaced:

* M8 and M9 straps at the layers' widest, 2.0 um, 1.0 um apart (the
  spacing rule for wires of 1 um and wider), on a 6 um pitch per rail.
* Bumps on a square lattice with VDD and VSS alternating, the same count on
  each rail, each with a 16 um pad that joins every strap of its rail under
  it. Sign-off sees a source point every 2 um along each such strap.
* M8 and M9 are the block's supply pins, so that the abstract shows both.

.. list-table:: Drop at TT, sign-off's check, run 5 layout
   :header-rows: 1

   * - Grid and feed points
     - VDD
     - VSS
   * - run 5 grid, 24 and 18 single-point bumps
     - 25.98%
     - 20.19%
   * - 2.0 um straps on a 5 um pitch, same bumps
     - 2.75%
     - 4.09%
   * - 6 um pitch, 16 um pads on a 36 um lattice (20 a rail)
     - 2.10%
     - 2.10%
   * - same, 30 um lattice (30 a rail), M7 every 5.4 um
     - 1.79%
     - 1.64%
   * - same, 30 um lattice, M7 every 10.8 um
     - 2.17%
     - 2.06%
   * - same, 25 um lattice (42 a rail), M7 every 5.4 um
     - 1.44%
     - 1.33%

Run 6 took the 30 um lattice with M7 straps every 5.4 um. Detailed routing
then left 482 violations, 233 of them on M6 and most of the rest end-of-line
and cut spacing next to the straps, and the repair stage could not extract
the layout (``RCX-0577``, 285 faults of the layout). Run 7 went back to M7
every 10.8 um, which routed with no violation. The lattice stays at 30 um,
since the 2.17% leaves 0.3% under our aim of 2.5% for placement changes and
the late change.

Clock tree
----------

Run 5's latest registers (apt[2] entry word bits 35 to 39, +60 ps at SS)
hung on a leaf clock gate from synthesis that global placement had put
beside its enable logic, 22 um from its registers and 43 um from its tree
buffer. Of the 2,500 leaf gates, 829 lay more than 10 um from the middle of
their registers and 342 more than 20 um, up to 125 um. The tree stage now
moves every leaf gate to the middle of its registers before the tree is
built.

That alone (run 6) left five registers under a gate of the one size from
synthesis with 70 ps of slew, because the builder no longer buffered a gate
so near its registers, and run 7's routed layout showed 62 to 63 ps at SS
on such gates' registers. Run 7b repeated run 7's tree stage without moving
the leaf gates, on the same placement:

.. list-table:: Clock pins of the clk registers, routed, at SS (func)
   :header-rows: 1

   * - Figure
     - Run 7b, gates in place
     - Run 7, gates moved
   * - mean arrival
     - 414.9 ps
     - 422.3 ps
   * - first and last about the mean
     - -18.5 / +47.1 ps
     - -18.6 / +33.2 ps
   * - worst slew at registers
     - 58.3 ps
     - 63.0 ps
   * - hold at FF after the tree
     - -8.0 ps
     - +0.5 ps

Moving the gates kept every register inside the specification's window of
41.7 ps about the mean, which leaving them did not. The slew was taken in
four more attempts, all on the same placement:

* Run 8 gives the next size (``ICGx2``) to each leaf gate whose output slew
  is over 30 ps on the placement's estimate, after the tree (2,112 of
  2,500). Registers: -19.7 / +39.3 ps and 45.7 ps of slew at SS. The
  larger gates load the tree's leaves, and their own clock pins read
  82.4 ps at SS, 74.8 ps at TT and 71.8 ps at FF.
* Runs 9 and 10 upsize every leaf gate before the tree, so that the
  builder sees them. Insertion fell by 40 ps (412 ps at the tree stage),
  but one group of APT 2 queue registers, placed 90 um apart under one
  leaf gate, got a longer branch: +55 to +60 ps after the tree and
  +101.8 ps with 128.8 ps of slew once routed (run 9).
* Run 11 keeps run 8's order and gives the next size to each tree buffer
  that drives leaf gates with over 30 ps (77 buffers). Gate pins improved,
  but the routed layout showed 115.9 ps at two of those far registers and
  113.7 ps at a leaf gate that the builder had clustered with gates 80 um
  away, where the placement's estimate read 55 ps.
* Run 12 adds a buffer beside every register or leaf-gate clock pin over
  40 um from its driver (73 pins). Slew was within the targets at every
  corner (42.8 ps at registers and 50.8 ps at gates at SS), but the
  buffered pins arrived up to +131.8 ps after the mean.

.. list-table:: Routed clock figures at SS (func), all on run 7's placement
   :header-rows: 1

   * - Run
     - clk register mean
     - first / last about it
     - slew at registers
     - slew at leaf gates
   * - 8
     - 418.4 ps
     - -19.7 / +39.3 ps
     - 45.7 ps
     - 82.4 ps
   * - 9
     - 385.5 ps
     - -25.1 / +101.8 ps
     - 128.8 ps
     - 66.1 ps
   * - 11
     - 418.0 ps
     - -20.3 / +56.9 ps
     - 115.9 ps
     - 113.7 ps
   * - 12
     - 417.6 ps
     - -21.2 / +131.8 ps
     - 42.8 ps
     - 50.8 ps

The cause that stays is placement: a few registers that share a leaf gate
lie up to 90 um apart, and their long leaf nets are routed with two to
three times the placed estimate's delay and slew. Run 13 went back to run
8's tree with the port buffers held through global-route repair too; that
changed the routing, and one far register read 81.8 ps at SS and 75.6 ps at
TT, over sign-off's 60 ps. Run 14 gave each leaf gate whose registers span
over 40 um a copy per group (169 copies). Its slew met every target (45.9 ps
at registers, 55.7 ps at gates at SS), but 112 value-buffer registers of
bank 2, among them the forwarded-data registers on port paths, arrived up
to +62.7 ps after the mean, where sign-off allows 41.7 ps. Run 15 and the
closed run 16 keep run 8's tree, which meets sign-off's slew and window;
only the one leaf gate's own clock pin stays over the specification's
target.

Constraints and the repair stage
--------------------------------

* The path from ``test_mode`` to the root clock gates' enables was the
  worst path of run 6 after the tree (-22.3 ps), and global-route repair
  fought it. Both sign-off modes hold ``test_mode`` by case analysis, so no
  sign-off mode times a path from it. Layout now holds it at 0 too, and
  keeps ``scan_en`` free for the shift paths' hold repair.
* The repair stage's extraction now reads the constraints again after the
  parasitics, since the port delays follow the clock arrival. Without that,
  run 7's repair stage read +1.2 ps of setup and the final stage -8.2 ps on
  the same layout (macro inputs of the value buffer and the checkpoint).
  With it both read +0.7 ps (run 7c).
* The routed repair goes through a make-include hook, with a plain OpenROAD
  path beside it, and the flow extracts with ``extract_parasitics``,
  ``write_spef`` and ``read_spef``.

Last fixes
----------

Run 15 took run 8's routed database through the repair stage with five
rounds and the port buffers held. Setup met (+1.4 ps), but one input path
(``alloc_pc[87]`` to a lane's E1 register) read -0.3 ps of hold in the
flow and -0.7 ps at sign-off (``--only slack,electrical,clocks``), the only
miss of 37,040 endpoints. A routed buffer at the slow leaf gate's clock pin
mended its slew but delayed its registers' clock by about 15 ps, which
took hold to -11.3 ps, so it was dropped. Hold repair with the 5 ps margin
padded 2,298 endpoints and lost setup. The repair stage now ends with last
fixes: a register whose extracted hold is under 2 ps gets one buffer in
front of it where its setup has 25 ps of room. On run 15 that added one
buffer and two rerouted nets, with no router violation, and left setup at
+1.4 ps and hold at +4.8 ps. Run 16 is the whole flow with it.

Figures
-------

.. list-table:: Flow figures (setup at SS, hold at FF, extracted)
   :header-rows: 1

   * - Run
     - What changed
     - Setup
     - Hold
     - Router violations
     - Hold buffers (tree, route, repair)
   * - 5
     - first routed layout
     - +1.5 ps
     - +7.2 ps
     - 0
     - 7,488 + 919 + 1,685
   * - 6
     - new grid, M7 every 5.4 um, leaf gates moved
     - no extraction
     - 
     - 482
     - 8,516 + 3,660
   * - 7
     - M7 every 10.8 um, ``test_mode`` held in layout
     - -8.2 ps
     - +5.6 ps
     - 0
     - 8,512 + 999 + 22
   * - 7c
     - run 7 repaired with the constraints read after extraction
     - +0.7 ps
     - +0.7 ps
     - 0
     - 14 in repair
   * - 8
     - leaf gates upsized after the tree
     - -2.6 ps
     - +4.8 ps
     - 0
     - 8,302 + 156 + 18
   * - 9
     - leaf gates upsized before the tree
     - +1.4 ps
     - +5.2 ps
     - 0
     - 7,999 + 86 + 23
   * - 11
     - tree buffers upsized
     - +0.9 ps
     - +0.7 ps
     - 0
     - 8,088 + 3,331 + 3
   * - 12
     - buffers beside far clock pins
     - +0.9 ps
     - +3.3 ps
     - 0
     - 8,347 + 3,026 + 3
   * - 14
     - copies of spread leaf gates
     - +1.2 ps
     - +5.5 ps
     - 0
     - 
   * - 15
     - run 8's route, five repair rounds, port buffers held
     - +1.4 ps
     - -0.3 ps
     - 0
     - 
