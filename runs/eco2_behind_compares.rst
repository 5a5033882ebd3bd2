ECO attempts 2 to 5: the late change behind the compares
========================================================

The late change (``eco/``) laid out on run 16's routed database
(``build/flow/final.odb``, the closed layout) by ``make eco-layout`` with the committed
``flow/eco`` scripts, 8 threads, in ``build/eco/flow``. Attempt 1 (``runs/eco1_patch_layout.rst``)
put the change in front of the rules' compares; these attempts put it behind them.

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
(``runs/release/lepus_lap_eco.log``). The rows ``exceptions``, ``excepted_endpoints``,
``max_delays_ns`` and ``timed_endpoints`` of runs/signoff.csv come from attempt 4's record run
(``--only`` with exceptions and constrained), whose netlist has the same endpoints and
constraints. On 8 threads the patch, placement and route take 2 to 5 minutes and the repair 2 to
12 minutes, as the machine is loaded.

The release run on attempt 5 (``runs/release/lepus_lap_eco.log``) passed 30 checks, among them
slack, clocks (clock slew 56.8 ps at TT, port skew 41.5 ps), routing (0 router violations, wire
length 1.707 m), DRC, LVS, IR drop, equivalence, the gate-level bench and mutants (27 of 30, 20
of 20 in control logic), and failed its record item alone: runs/signoff.csv has no
``wire_length_um`` row for the change, since neither record run included the routing check.
