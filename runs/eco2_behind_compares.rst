ECO attempts 2 to 6: the late change behind the compares
========================================================

The late change (``eco/``) laid out on run 16's routed database
(``build/flow/final.odb``, the closed layout) by ``make eco-layout`` with the committed
``flow/eco`` scripts, 8 threads, in ``build/eco/flow``. Attempt 1 (the record ECO attempt 1:
the late change as an input-side patch on the routed database) put the change in front of the
rules' compares; these attempts put it behind them.

Survey of the rules
-------------------

The first version of the patch found each rule's address select by its hit net. On its netlist
the gate-level bench failed ``apt_keep`` (merged misses at threshold 2 not kept), and a
simulation of each rule's nets showed why: layout repair had built further copies of the select
from the compare's partial terms, which the hit net does not reach. ``flow/eco/rule_nets.py
survey`` now finds the nets by function on 600 random vectors a rule: the select was cloned in
18 of the 48 rules and remapped away from its synthesized cell in 2 more; every rule has one
lowering term and one hit & same_address net.

Attempt 2: the threshold from the core copy
-------------------------------------------

The patch with the threshold taken from ``u_control.apt_copy`` through a buffer tree routed with
0 router violations, but the extracted setup at SS was -262.7 ps (TNS -198 ns): the core copy's
output reached the far banks 340 ps after its clock edge and stood in front of the select, whose
paths had 5 to 100 ps to spare in the closed layout. The routed repair gained 0.3 ns of TNS.

Attempt 3: threshold copies in each channel, off the chains
-----------------------------------------------------------

Each of the eight channels got its own copy of the three threshold registers, loaded from the
core copy's D nets through a buffer tree (which has the whole period), clocked from the nearest
leaf of the ungated clock tree, with scan enable and scan input tied low. It closed the flow's
extracted timing (setup -81.9 ps after the patch, +0.1 ps after the routed repair, hold +5.5
ps, 0 router violations), but the project's scan shift check failed: 16,101 scan flops in the
netlist and 16,077 in the chains, against the specification's full scan.

Attempt 4: the copies on the chains
-----------------------------------

The three copies of a channel join the clk chain of the chain flop nearest the channel's middle
(23 to 34 um away), after it, with the successor's scan enable; the stage writes the chain list
again. The copies' new scan-in links missed hold by up to 21.2 ps at FF after the patch, and
the routed repair, which mended them, left setup at -104.2 ps: the tag result paths behind the
new tag selects run through weak inverter pairs that the closed layout's repair had sized for
an early tag. A round of OpenROAD's repair_timing after the routed repair took setup to -1.4 ps
at the flow's extraction, and sign-off's slack check passed, but that round, with the flow's
5 ps hold margin, added 2,306 hold buffers and resized 476 cells over the block: sign-off's goal
on touched cells read 3.49% against 3% (``signoff run signoff/lepus_lap_eco.toml --record
--only ...``, whose figures were written to runs/signoff.csv and then renewed by attempt 5's).
A trial with stronger new cells (AO22x2 tag selects, SDFHx4 copies, split selects) left 74
router violations and was dropped.

Attempt 5: setup only after the routed repair
---------------------------------------------

The round of repair_timing after the routed repair mends setup only (commit 9cb895e): it resized
99 cells (26 up, 12 down, 61 to another threshold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed layout (run 16)
     - Late change, attempt 5
   * - cells added, removed, swapped by the patch
     -
     - 1,293 (1,220 in the rules, 73 for the threshold), 11, 55
   * - touched cells (sign-off's frozen check and goal)
     -
     - 1,321 added, 11 removed, 145 resized, 39 moved, 11,795 nets rerouted; 1.28% of 115,542
       placed cells (goal: under 3%)
   * - fill added, removed
     -
     - 436, 626
   * - router violations, antenna violations
     - 0, 0
     - 0, 0 after the patch and after the repair
   * - setup at SS, extracted by the flow
     - +0.8 ps
     - -114.5 ps after the patch, -104.2 ps after the routed repair, -0.7 ps (TNS -0.7 ps)
       after the round of repair_timing
   * - hold at FF, extracted by the flow
     - +5.2 ps
     - -21.2 ps after the patch, +5.0 ps after the repair
   * - sign-off slack, both modes at SS, TT and FF
     - setup +6.0 ps, hold +3.1 ps
     - setup +5.9 ps, hold +3.4 ps
   * - static IR drop, power at TT
     - 2.18% VDD, 2.07% VSS; 279.5 mW
     - 2.18% VDD, 2.07% VSS; 279.8 mW
   * - rule nets (``make eco-rule-nets``)
     -
     - 48 of 48 rules pass, 0 misses; on the unpatched netlist 2,312 misses
   * - macros (``make eco-macros-kept``)
     -
     - 33 of 33 in place; a moved macro fails the check
   * - proof (``make eco-equivalence``, copies folded)
     -
     - EQUIVALENT to the patched RTL, mode replace
   * - scan shift, unknown outputs after reset, idle power (``make eco-checks``)
     - pass; pass; 7.7%
     - pass (16 chains of 75 to 1,073 flops); pass; 7.8% (5.16 of 65.86 mW at TT)

The sign-off figures come from ``signoff run signoff/lepus_lap_eco.toml --record --only
bench,size,placement,goals,frozen,slack,power`` on attempt 5 and its release run
(``runs/release/lepus_lap_eco_attempt5.log``). The rows ``exceptions``, ``excepted_endpoints``,
``max_delays_ns`` and ``timed_endpoints`` of runs/signoff.csv come from attempt 4's record run
(``--only`` with exceptions and constrained), whose netlist has the same endpoints and
constraints. On 8 threads the patch, placement and route take 2 to 5 minutes and the repair 2 to
12 minutes, as the machine is loaded.

The release run on attempt 5 (``runs/release/lepus_lap_eco_attempt5.log``) passed 30 checks, among them
slack, clocks (clock slew 56.8 ps at TT, port skew 41.5 ps), routing (0 router violations, wire
length 1.707 m), DRC, LVS, IR drop, equivalence, the gate-level bench and mutants (27 of 30, 20
of 20 in control logic), and failed its record item alone: runs/signoff.csv has no
``wire_length_um`` row for the change, since neither record run included the routing check.

Attempt 6: the threshold copies' own clock buffers
--------------------------------------------------

The project's own clock check, run on attempt 5's layout by the new target ``make
eco-check-layout``, failed where the closed layout passes: the copies hung on the nearest leaf
nets of the ungated tree, 26 to 82 um from their drivers, and that wire took the copies' clock
pins and two registers of one leaf to 72.7 ps of slew at SS (target 65 ps) and put the copies
from -60.1 to +52.4 ps about the ``clk`` registers' mean (window +-41.65 ps). Sign-off's clocks
check had passed on it. Each form below was judged on the flow's extraction of its patched
layout (clock arrival midway between early and late at SS, as ``make check-layout`` reads it):

.. list-table::
   :header-rows: 1

   * - Form
     - Copies' clock
     - Result
   * - 1
     - a BUFx4 in the channel, fed from the net above the nearest leaf buffer
     - copies from -47 to +77 ps about the mean after the patch; not laid out further
   * - 2
     - a BUFx4 in the channel, fed from the tree net whose arrival brings the copies nearest
       the mean
     - copies from -1 to +31 ps, but the registers of one leaf below a tap moved 9 ps later, to
       +49.9 ps
   * - 3
     - as 2, last-level nets only
     - taps 70 to 173 um away, 98 to 207 ps of slew at the buffers' inputs; not laid out
       further
   * - 4
     - as 2, among nets whose registers below lie at most 30 ps late of the mean (late arrival)
     - laid out: setup +1.2 ps and hold +5.1 ps (flow, extracted); copies from -14.8 to +27.4
       ps, but ``u_path.restore`` moved from +40.9 to +53.5 ps under a tap whose net took 37 um
       of new wire
   * - 5
     - as 4, at most 15 ps late
     - taps 26 to 174 um away; setup -15.1 ps after the repair; dropped
   * - 6
     - a BUFx12 beside the tap net's nearest pin, wired to the copies; at most 22 ps late
     - setup +1.7 ps, hold +5.5 ps; registers inside the window; copies 110 and 130 um away read
       75.3 and 81.3 ps of slew at SS
   * - 7 (committed)
     - as 6, with a BUFx4 beside the copies where they lie more than 60 um from the tap
     - setup +0.7 ps and hold +5.4 ps after the routed repair alone; copies from -7.6 to +34.3
       ps, at most 44.8 ps of slew at SS

Form 7 is ECO attempt 6 (flow of commit 690eee6, build/eco/flow, 8 threads); a second build from
the committed scripts gave the same DEF, netlist and patch database byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 5
     - Attempt 6
   * - cells added, removed, swapped by the patch
     - 1,293, 11, 55
     - 1,306 (1,220 in the rules, 86 for the threshold: 24 copies, 8 clock buffers at the taps
       and 5 beside the copies among them), 11, 55
   * - setup at SS, extracted by the flow
     - -114.5 ps after the patch, -0.7 ps after the round of repair_timing
     - -70.5 ps after the patch, +0.7 ps (TNS 0) after the routed repair, so the round of
       repair_timing did not run
   * - hold at FF, extracted by the flow
     - +5.0 ps
     - -24.2 ps after the patch, +5.4 ps after the repair
   * - touched cells (sign-off's frozen check and goal)
     - 1,321 added, 11 removed, 145 resized, 39 moved; 1.28%
     - 1,328 added, 11 removed, 83 resized, 12 moved, 11,766 nets rerouted; 1.23% of 115,542
   * - sign-off slack, both modes at SS, TT and FF
     - setup +5.9 ps, hold +3.4 ps
     - setup +6.3 ps, hold +3.6 ps
   * - sign-off clocks: register clock slew at TT, port skew at SS
     - 56.8 ps, 41.5 ps
     - 40.1 ps, 33.7 ps
   * - static IR drop, power at TT
     - 2.18% VDD, 2.07% VSS; 279.8 mW
     - 2.18% VDD, 2.07% VSS; 279.9 mW
   * - ``make eco-check-layout`` at SS: ``clk`` registers about the mean, slew at registers
     - -60.1/+52.4 ps, 72.7 ps (window and slew failed)
     - -19.9/+40.7 ps, 46.3 ps (pass; the leaf gate of the ``clock_tree`` row fails as in run 16)
   * - rule nets, macros, proof (copies folded)
     - 0 misses, 33 of 33, EQUIVALENT
     - 0 misses, 33 of 33, EQUIVALENT
   * - scan shift, unknown outputs after reset, idle power (``make eco-checks``)
     - pass, pass, 7.8%
     - pass (16 chains of 75 to 1,073 flops), pass, 8.0% (5.28 of 65.97 mW at TT)

The first release run on attempt 6 (``signoff run signoff/lepus_lap_eco.toml --release``,
``runs/release/lepus_lap_eco_attempt6_first.log``) passed 30 checks and failed its record item alone: the touched share read 1.2306% against the
1.2783% that attempt 5 had recorded (2% of it is 0.0256). The figures were then renewed from
attempt 6 by ``signoff run signoff/lepus_lap_eco.toml --record --only
bench,size,placement,frozen,goals,slack,power,exceptions,constrained,routing``, which renews
every row of runs/signoff.csv for ``lepus_lap_eco``.

The second release run on attempt 6, with those rows (``runs/release/lepus_lap_eco.log``), ended
SIGNOFF PASS with 31 checks passed, the record item among them (29 of 29 figures within 2%).
Excerpts of its report:

.. code-block:: text

   PASS  frozen       4 of 4 items passed            (ports, pins, pin order, outline: 0 changes;
                                                       1,328 added, 11 removed, 83 resized, 12 moved)
   PASS  slack        36 of 36 items passed          (setup +6.3 ps, hold +3.6 ps)
   PASS  ir           2 of 2 items passed            (2.18% VDD, 2.07% VSS)
   PASS  clocks       16 of 16 items passed
   PASS  goals        11 of 11 items passed          (eco_changed_cells_pct 1.2306, at most 3)
   PASS  record       29 of 29 items passed
   SIGNOFF PASS lepus_lap_eco: 31 passed; not applicable: antenna, levels, faults
