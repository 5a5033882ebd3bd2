Lepus-LAP Release Notes
=======================

Release 1.2
-----------

Release 1.2 is power recovery, declared at commit d31f2b9. It holds the two databases, the closed
design and the late change laid out on it, rebuilt from a new RTL with a clock gate on each
macro clock pin: run 32 and ECO attempt 12 of the Lepus-LAP Runs. A clean checkout built both
at b406aa2 and, fast-forwarded to d31f2b9 (views, frozen table, records and documents), ran
``make signoff SIGNOFF_FLAGS=--release``, which exited 0: both release runs ended SIGNOFF PASS
and every own check passed. Its console output is in
``runs/release/1.2/``, and the README gives the figures of both databases.

Changes since 1.1
~~~~~~~~~~~~~~~~~

* **Macro clock gates (RTL).** Each of the 42 macro clock pins has a gate of its own,
  ``lap_macro_gate``: an ICGx2, so that the twelve group gates stay the only ICGx1 that the
  white-box bench watches, and a BUFx12f for the pin, with ``scan_en`` as test enable. A gate
  takes its pin's own enable of the same cycle (``ce_in``, ``ren_in``, ``wen_in``); the
  value-buffer write pins, whose enables come behind the late ready and a row decode, take a
  register of the same cycle that is high whenever the pin is used (the offer of a probe to the
  bank, the registered response). No gate takes a registered copy of a port valid. This is the
  only RTL change; the locked testbench passes on it, with coverage and mutants at their bars.
* **Power.** Sign-off's power on the sustained workload at TT is 226.2 mW on the closed
  design and 226.7 mW on the late change, against 279.5 and 279.9 mW, under the new goal of
  255 mW. The macros' idle power is 4.25 mW (62.4 mW in 1.1), their leakage alone, and the
  block's idle power with the macros' Liberty power is 8.52 mW; ``make idle-power`` now reports
  both and holds the macros' idle power under 5 mW.
* **Clock tree.** The tree builder balances each macro pin behind its gate; a buffer in front of
  each gate's clock pin keeps a lone gate in a pin channel off a long leaf net, and the tree's
  leaves hold 32 sinks at most. The registers lie -18.2 to +24.2 ps about their mean at SS (17.5
  ps inside the window; 1.1 had 1 ps), the worst clock pin reads 59.8, 48.8 and 44.4 ps at SS,
  TT and FF, and the insertion is 397.2 ps at SS.
* **Hold buffers.** 5,580 against 8,459 in run 17 (8,478 by 1.1's count), and one more for
  sign-off (below): hold repair takes the kit's delay cells, one of the needed delay in place of
  a chain; the scan chains keep the flops of each leaf gate together, so that a scan input is
  clocked with the output that feeds it; and the hold margins are 10 ps at the tree stage and
  6 ps on global routes, where 15 ps padded 3,561 more ends on run 19.
* **Thresholds.** The repair stage swaps SLVT cells to LVT where their paths keep 3 ps of setup,
  clock cells excepted: 12,363 of 15,815, leaving 3.1% SLVT cells (14.2% in 1.1).
* **Margins and the hold stage.** The routed repair aims at 3 ps of setup, and its last fixes act
  on hold under 4 ps. Sign-off reads less hold than the flow at the macros' data inputs (2.4 to
  5.8 ps on run 27, where it read +0.7 ps at ``apt[10]``'s ``wd_in[7]``), so a new last stage
  on the routed database, ``flow/12_hold.tcl``, puts one buffer in front of each macro data
  input under 8 ps of hold and each register input under 4 ps, moving no other cell and routing
  only the buffer's nets. On run 32 it buffered that one input, away from the APT 2-3 pin
  channel, and sign-off reads setup +8.3 ps and hold +5.6 ps on the closed design, +12.3 and
  +3.9 ps on the late change (release 1.2's +5 and +2 ps). Three earlier attempts that raised
  the flow's hold more widely met it on the closed design but broke the late change's route at
  that channel (Lepus-LAP Runs, release 1.2). The finish stage is now stage 13.
* **Reset bypass.** Synthesis mapped the core reset's test-mode bypass into an OA222 with a
  consensus term, through which the reset pin reached the registers behind the synchronizer,
  and sign-off's reset crossing check failed. The repair stage takes that pair off (an OA22 of
  the other two pairs in its place); the proof of the final netlist passes.
* **Outline.** The floorplan takes the frozen core of release 1.0 instead of recomputing it from
  the netlist's area, which grew with the gates.
* **Late change.** Laid out again on run 32 (ECO attempt 12) by the same scripts; the patch
  stage calls the detailed router again while violations are left (on run 32 the first call
  closed). 1.24% of the placed cells changed by the patch; its routed repair moved or removed
  309 cells, all in the frozen table, which is generated again from the new layout.
* **Views and documents.** Views of both databases rebuilt; ``make view-figures`` and the
  Integration notes follow them. ``make power-split``, ``make hold-buffers`` and
  ``make macro-gates`` report the power split, the hold buffers by endpoint class and the
  macro gates' enable timing.

What stays listed
~~~~~~~~~~~~~~~~~

* The late change's nets at the mouth of the APT 2-3 pin channel are at the router's limit: on
  runs 30 and 31 small changes near it broke the late change's route, for a cause not found. A
  later change that adds cells in or near that channel may break it again.
* The hold stage's register floor (4 ps) assumes sign-off's reading within 2 ps of the flow's;
  at register inputs fed from ports it was up to 4.0 ps lower on run 27. None lies under 9.6 ps
  in the flow on run 27's final database, which run 32 changes only at ``apt[10]``'s
  ``wd_in[7]``.
* The locked bench runs a single access after idle cycles on pipe 0 only; mutant 95 (an APT
  macro's enable held high) survives it and changes only power.
* The reset bypass is mended on the routed database by a pattern of the repair stage.
* The earlier items of 1.1 stand but the register window, which now has 17.5 ps of room at SS,
  and the late change's setup.

Release 1.1
-----------

Release 1.1 is commit 6ff752b. It holds the same two databases as 1.0, the closed design and the
late change to the APT replacement rule laid out as an ECO on it, with the RTL unchanged. One
``make signoff SIGNOFF_FLAGS=--release`` run from a clean checkout of 6ff752b rebuilt both and
exited 0: both release runs ended SIGNOFF PASS and every own check passed. Its console output
is in ``runs/release/1.1/``, and the README gives the figures of both databases.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* **Leaf clock gate.** The repair stage starts with a new step. A leaf clock gate whose routed
  clock pin reads over 55 ps of slew at SS moves to the net of its own gated tree whose driver
  stands within 10 um of it, chosen by extracted arrival, and only those two nets are routed
  again. In run 17 this moved ``clockgate$_2130`` from a leaf buffer 82 um away to one 2.1 um
  away, and its clock pin went from 89.2 to 24.3 ps at SS. The closed design is run 17, which
  equals run 16 elsewhere: the worst leaf-gate pin reads 51.1 ps at SS, 42.3 ps at TT and
  38.9 ps at FF, and the registers lie -20.6 to +40.7 ps about their mean. The project's clock
  check (``make check-layout``) passes, and the ``clock_tree`` row has left
  ``signoff/pending``. Five attempts were made before this one (Lepus-LAP Runs, run 17).
* **Late change.** It is laid out again on run 17 by the same scripts (ECO attempt 7). Its
  frozen check now keeps placement and the clock tree too. The patch and repair stages record
  the cells that they replace, move and add on the tree, ``make eco-frozen-table`` writes them
  into ``signoff/lepus_lap_eco.frozen.toml`` as the check's exceptions, and
  ``check-eco-frozen-table`` fails where the committed list differs from the build's. Every
  other cell, the 33 macros among them, and the tree are proved to stand as in run 17.
  ``make eco-frozen-moved-fails`` shows the check failing on a copy with one more cell and one
  macro moved. The project's own macros check is gone, since sign-off now covers it.
* **Constraints of the late change.** Its design description names the root's
  ``constraints/func.sdc``, which the layout stages and the sign-off modes read, instead of the
  patched copy's. ``make eco-src`` fails if a patch ever changes the constraints.
* **Release run.** ``make signoff`` passes ``SIGNOFF_FLAGS`` to both sign-off runs, so one run
  serves as the release runs of both configurations.
* **Views.** The Liberty models of both databases were written again from the new layouts. The
  LEF abstracts are unchanged.
  After the release commit, the Liberty tables of the Lepus-LAP Integration (section Timing views) were
  printed again from these models by a new ``make view-figures``, for both databases; 1.0's
  table, whose source was not kept, gave two figures that its models do not hold (worst setup of
  the ``clk`` inputs at TT and FF). No design or sign-off input changed.
* **Picture.** The routed picture is drawn in tiles at full width, with the supply nets and the
  M8 and M9 layers left out, so that the macros, the cell area and the routing show.

What stays listed
~~~~~~~~~~~~~~~~~

* Nothing is in ``signoff/pending``.
* The register window has about 1 ps of room on both layouts at SS. A change of routing alone
  moved one register 3.5 ps outside it in one of the attempts.
* Mutant 20 survives and is argued equivalent. The lane clock-gate mutants 13 and 30 are caught
  only by the white-box bench, which does not count at a release.
* The late change's own proof folds the 24 threshold copies first, and the clock taps of the
  copies come from a fixed delay model, tried on runs 16 and 17 only.
* The late change's setup slack at sign-off is +1.9 ps, against +6.3 ps in 1.0.
* Estimates: SRAM timing views are typical only, macro power is estimated, drop is static, and
  SS and FF share one set of extraction rules (Lepus-LAP Integration, section Estimated).

Release 1.0
-----------

Release 1.0 holds two databases of one block and their hand-off views: the closed design, and
the late change to the APT replacement rule laid out as an ECO on it. Both end SIGNOFF PASS in
their release runs. The closed design's figures come from the flow of commit 2fa889c (run 16 in
the Lepus-LAP Runs), the late change's from the ECO scripts of commit 690eee6 (ECO attempt 6).
The README gives the figures of both.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - What it is
     - Where
   * - Closed design
     - the frozen RTL through the committed flow, run 16 of the run table; signed off with
       ``signoff/lepus_lap.toml``
     - ``rtl/``, ``constraints/``, ``flow/``, ``build/flow`` after ``make finish``
   * - Late change
     - the new APT replacement rule: a confident entry keeps its tag and address on a miss
       and loses one confidence (Lepus-LAP Specification, sections Update queues and Update
       rules), as patches to a copy of the project and an ECO stage on the closed database;
       signed off with ``signoff/lepus_lap_eco.toml``
     - ``eco/``, ``flow/eco/``, ``build/eco/flow`` after ``make eco-layout``
   * - Hand-off views
     - LEF abstract with the M8 and M9 supply pins, Liberty at SS, TT and FF (each corner in a
       session of its own), netlist, SPEF, mode SDC and GDS, for each database; LEF and Liberty
       committed
     - ``views/`` (closed), ``views/eco/`` (late change); ``make views``, ``make eco-views``
   * - Notes
     - Lepus-LAP Integration (sizes, pins, supply, clocks, resets, scan, views, latencies and
       sign-off status), Lepus-LAP Specification, Interface, Design Review and Testbench, the
       Lepus-LAP Runs
     - ``doc/``, ``runs/``

Sign-off
~~~~~~~~

Both configurations ran ``signoff run ... --release`` with its release bars; their console
output is in ``runs/release/``. The closed design's ended SIGNOFF PASS with 30 checks passed.
The late change's ended SIGNOFF PASS, 31 checks passed. The late change's configuration holds the same locked
limits, a ``[frozen]`` table against the closed database (ports, pins, pin order, outline) and
its own goal on the touched share of cells, which sign-off computes from the frozen check's
figures. A first release run on the same layout had failed its record item alone, since the
touched share (1.23%) lay more than 2% below the figure recorded from ECO attempt 5 (1.28%); the
late change's rows of runs/signoff.csv were renewed from attempt 6 by a record run before the
release run.

What the late change touched
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* 1,306 cells added by the patch: 1,220 in the 48 rule instances (tag selects, the confident
  term, the nonzero terms of the address selects) and 86 for the APT threshold (24 register
  copies, three in each channel, on the clk scan chains; their D-net buffer tree; the ~T'0
  terms; and 13 clock buffers, one beside a net of the ungated tree for each channel's copies
  and a second beside the copies where they lie more than 60 um away); 11 select cells
  replaced, 55 swapped to the AND-OR of the same width.
* The routed repair sizes and buffers where the new paths miss. Sign-off's frozen check counts
  1,328 cells added, 11 removed, 83 resized and 12 moved: 1.23% of the closed database's 115,542
  placed cells touched, against the bound of 3%.
* No macro or pin moved (the frozen check, ``make eco-macros-kept``). The clock tree's existing
  buffers and gates are kept; the project's own clock check reads the same window and register
  slew on both layouts (``make check-layout``, ``make eco-check-layout``).

What stays listed
~~~~~~~~~~~~~~~~~

* ``clock_tree`` in ``signoff/pending``: one leaf clock gate's own clock pin reads 89.2 ps of
  slew at SS against the specification's 65 ps (the project's own clock check; three attempts
  are recorded), on both layouts.
* Mutant 20 survives and is argued equivalent; the lane clock-gate mutants 13 and 30 are
  caught only by the white-box bench, which does not count at a release.
* The late change's proof in the project's own check compares a netlist in which the 24
  threshold copies are folded into the core copy, after a check that each is a true copy:
  the equivalence tool gave no answer with the copies standing. Sign-off's own equivalence check passes
  with them.
* The threshold copies' clock taps are chosen by a fixed delay model from the closed layout's
  extracted arrivals; it placed the copies within the window on this layout, and was not tried
  on another.
* Global routing counts about 9,400 tracks over the router's 25% reserve on the closed layout,
  with no gcell edge short of free tracks; detailed routing is clean.
* Estimates: SRAM timing views are typical only, macro power is estimated, drop is static,
  SS and FF share one set of extraction rules (Lepus-LAP Integration, section Estimated).
