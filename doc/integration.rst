Lepus-LAP Integration
=====================

Lepus-LAP is the context-based load-address predictor that sits beside the
load pipes of each server core, with rename to the north and the load/store
unit (L1D probe port, AGU, forwarding and training) to the south. It is one
flat ASAP7 block at 1.2 GHz with 33 SRAM macros, a die of 292.896 x
184.680 um (54,092 um2) around a core of 288.58 x 180.36 um. The outline
and the pins are fixed from run 5 on. Port behaviour is given in the
Lepus-LAP Interface and the design in the Lepus-LAP Specification.

Pins by edge
------------

Every signal pin lies on the die edge. Counts and positions are taken from
the pin shapes of the run 16 abstract. The pins have not moved since run 5.

.. table::

   =====  ============================================================  ====  ======
   Edge   Port groups                                                   Pins  Layers
   =====  ============================================================  ====  ======
   North  ``alloc_*`` (rename), ``br_*``, ``flush_*``                   253   M5, M7
   South  ``train_*``, ``agu_*``, ``fwd_*``, ``probe_rsp_*``,           1096  M5, M7
          ``probe_req_*`` (load/store unit)
   West   ``s_axi_*``, ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``,  144   M4, M6
          ``scan_*``, ``test_mode``
   East   none                                                          0
   =====  ============================================================  ====  ======

On the north edge the branch and flush pins lie over the checkpoint macro
(x = 10.2 to 49.6 um), and allocation port p over the p-th quarter of the
LHT row (x = 87.6 to 197.9 um). The south pins run from x = 94.7 to
181.1 um, west to east: training, the AGU and forward pins of pipes 0 and
1, probe data, pipes 2 and 3, and the probe requests. The west pins lie at
y = 44.2 to 66.0 um, between the APT 0-3 column and the APT 8-11 pairs,
with the clock and reset pins side by side on M4 at y = 61.9 to 62.2 um.
The AGU address runs from the pin straight to the read address of its
value-buffer bank, so the parent should bring each pipe's wires to its own
stretch. Budgets are given per edge in the Lepus-LAP Interface.

Supply connection
-----------------

VDD and VSS are the block's only supply pins. They are the M8 and M9
straps of the grid, 2.0 um wide (the layers' widest) and 1.0 um apart, with
the rails alternating, so each rail has a strap every 6 um on each layer.
The run 16 layout and its abstract have 48 M9 straps (vertical) and 30 M8
straps (horizontal) per rail.

The block is fed from flip-chip bumps over it. The bumps stand on a 30 um
square lattice centred on the die, 10 columns by 6 rows, with VDD and VSS
alternating, so each rail has 30 bumps and its nearest bump of the same
rail lies 42.4 um away. The bump at the south-west corner, centred at
(11.448, 17.340) um, is VDD. Each bump has a 16 um pad that joins every
M9 strap of its rail under it. The block draws no pads, so the pads and
their vias down to M9 belong to the parent. Sign-off feeds each rail at
its bumps only, as ideal sources, with a point every 2 um along each M9
strap under a pad. That is 8 points on each of the two straps under a pad,
16 a bump and 480 a rail (run 16).

.. table:: Load and drop

   =============================================  ======================  =========================
   Figure                                         Value                   Source
   =============================================  ======================  =========================
   power counted by sign-off, TT, workload        278.6 mW                run 5, whole sign-off run
   of it in the macros                            226.6 mW                run 5
   current per rail, per bump on average          398 mA, 13.3 mA         run 5
   static drop limit per rail at TT               3% (21 mV of 0.7 V)     specification, aim 2.5%
   static drop, present grid on the run 5 layout  2.17% VDD, 2.06% VSS    sign-off's drop check
   static drop, run 5 grid (open)                 25.98% VDD, 20.19% VSS  run 5, whole sign-off run
   =============================================  ======================  =========================

The counted power is pessimistic. Sign-off's macro figure is the macros'
Liberty power (136.6 mW in run 5) plus the specification's estimates of
3.0 mW per 256x64 and 2.0 mW per 64x64 macro (90 mW). The estimates alone
would give 142 mW, so the grid carries about twice the load that we
expect.

From release 1.2 the macro clock pins are gated, and sign-off counts
226.2 mW on the closed design of run 32 and 226.7 mW on the late change (ECO attempt 12),
against 279.5 and 279.9 mW in release 1.1: 85.6 mW of macro Liberty power
(79.2 mW of it at the clock pins), the 90 mW of estimates and 50.6 mW of
standard cells (Lepus-LAP Runs, release 1.2). The grid, the bumps and the
drop limit are unchanged; sign-off's static drop on run 32 is 1.48% on VDD and 1.46% on VSS.
At idle the macros draw their leakage alone, 4.25 mW, and the block 8.52 mW with the
standard cells (``make idle-power``).

The 3% belongs to the block alone. The block is flat, so no lower level
shares it, and the chip's grid above the bumps is outside it. The parent
must:

* connect every bump of the lattice to its rail, with its 16 um pad over
  the block's M9 straps of that rail
* budget its own drop from the supply down to the bumps apart from the
  block's 3%
* route nothing over the block, since the abstract blocks M1 to M9 over the
  whole die and the parent reaches the block only at its edge pins and its
  supply pins

Clocks
------

``clk`` is the core clock, 833 ps (1.2 GHz). ``axi_clk`` is ``clk``
divided by two outside the block, 1666 ps, with its rising edges aligned
with those of ``clk`` at the pins. The block times every path between the
two as a synchronous path of one ``clk`` period, so a misalignment of the
two pins adds straight to the skew of those paths. The block's
constraints declare ``axi_clk`` as generated from the ``clk`` pin at its own
pin. At the parent the divider's output takes that role.

The 33 macros hang on the register tree of ``clk``, from release 1.2 on each of their 42 clock
pins through a gate of its own (``lap_macro_gate``: an ICGx2 and a BUFx12f for the pin, with a
buffer in front of the gate's clock pin), which the tree builder balances at the macro pin. The
``axi_clk`` tree is balanced to the ``clk`` registers' mean arrival. The tree is held to the
targets of the Lepus-LAP Specification, section Clock tree targets. The figures below are the
flow's own, with extracted parasitics, on the run 32 layout of release 1.2.

.. table:: Clock pins inside the block, run 32, func mode (ps)

   ==================================================  ===========  ===========  ===========
   Figure                                              SS           TT           FF
   ==================================================  ===========  ===========  ===========
   insertion, mean arrival at the ``clk`` registers    397.2        297.0        240.4
   insertion target                                    475          350          280
   ``clk`` registers, first and last about the mean    -18.2/+24.2  -16.6/+18.2  -15.1/+18.1
   ``axi_clk`` registers, first and last about it      +10.7/+16.2  +2.7/+8.4    -4.3/+1.6
   macro clock pins, first and last about that mean    -5.5/+12.7   -6.9/+10.5   -8.4/+9.3
   window about the mean (target)                      +-41.7       +-41.7       +-41.7
   worst clock-pin slew at registers and macros        45.7         38.6         35.5
   worst clock-pin slew at the macro clock gates       18.2         12.9         10.6
   worst clock-pin slew at the leaf clock gates        59.8         48.8         44.4
   slew target                                         65           55           50
   ==================================================  ===========  ===========  ===========

Run 27 meets the insertion, window and slew targets, with the latest register 17.5 ps inside
the window at SS (Lepus-LAP Runs, release 1.2). A macro clock pin sees an edge only in a cycle
in which the macro reads or writes: its gate takes the pin's own enable (``ce_in``, ``ren_in``
or ``wen_in``), and the value-buffer write pins take a register of the same cycle that is high
whenever the pin is used (the offer of a probe to the bank, the registered response). In scan
shift ``scan_en`` opens every gate.

The late change keeps the tree and adds, for each channel's three threshold register copies,
a clock buffer beside a net of the ungated tree and, where the copies lie more than 60 um away,
a second buffer beside them. The same check on its layout (``make eco-check-layout``, ECO
attempt 7 in the Lepus-LAP Runs) reads:

.. table:: Clock pins inside the block, late change (ECO attempt 7), func mode (ps)

   ==================================================  ===========  ===========  ===========
   Figure                                              SS           TT           FF
   ==================================================  ===========  ===========  ===========
   insertion, mean arrival at the ``clk`` registers    417.8        312.9        253.3
   ``clk`` registers, first and last about the mean    -20.9/+40.3  -13.7/+35.6  -11.3/+34.2
   ``axi_clk`` registers, mean arrival                 431.5        316.0        248.4
   macro clock pins, first and last about that mean    -18.1/+16.6  -12.8/+12.2  -10.0/+12.6
   worst clock-pin slew at registers and macros        45.0         39.9         37.8
   worst clock-pin slew at the leaf clock gates        51.0         42.1         38.8
   ==================================================  ===========  ===========  ===========

It meets the insertion, window and slew targets as run 17 does. Before the tree was redone, the whole sign-off run of run
5 read a mean ``clk`` arrival of 451.7 ps at SS and a clock latency of
460.0 ps (the ``axi_clk`` registers at SS).

Port budgets count from the mean arrival at the block's registers, not from
the clock pin. The parent must therefore balance its own sinks that talk to
the block against the block's insertion, so that its registers see the
clock edge when the block's registers do. Left unbalanced, the block's
inputs would miss hold by up to about the insertion, as the hold figures
of the Liberty views show.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk``
domain. Both are active low and asynchronous at the pin, and each passes a
two-stage synchronizer in its own domain. Inside the block, the wire from
each pin to its synchronizer is bounded to one period of its own clock.
Both clocks must run during reset, and the sequence is:

1. Assert both resets for at least 4 cycles of their own clock (3.33 ns for
   ``rst_n``, 6.66 ns for ``axi_rst_n``). The registers take their reset
   values from the third edge at which the pin is sampled low.
2. Release them in either order. A domain leaves reset after the second
   edge at which its pin is sampled high. No port accepts a transfer while
   the logic behind it is in reset.
3. After the core reset the invalidate walk clears the LHT and APT at the
   next 256 ``clk`` edges. Allocations and training in that time are
   dropped and counted, so predictions start after the walk.

Either domain may be reset alone, as the Lepus-LAP Interface describes in
section Reset of one domain alone. ``axi_rst_n`` alone returns CTRL and
THRESHOLD to their reset values and abandons an AXI transfer in progress
without a response.

Scan
----

Every flip-flop is a scan flip-flop, 16,077 of them in 16 chains, stitched
by location after global placement. No chain crosses a clock or ends on a
synchronizer's first stage, so no lockup latch is needed. In
``test_mode`` the reset synchronizers are bypassed and every clock gate is
opened by ``scan_en``.

.. table:: Chains, runs 16 and 17

   ====================  ===========  ==========
   Chain                 Clock        Flip-flops
   ====================  ===========  ==========
   0                     ``axi_clk``  75
   3, 8, 13              ``clk``      1,066
   the other 12          ``clk``      1,067
   ====================  ===========  ==========

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Each flip-flop passes
its inverted output to the next, so a chain of odd length delivers its
pattern inverted and the three chains of 1,066 in phase. A full load takes
1,067 shift cycles.

The late change's layout adds 24 flip-flops, three copies of the APT threshold registers in
each channel, to the chains after the chain flop nearest each channel. Its chain list is
``build/eco/flow/scan_chains.txt``.

.. table:: Chains of the late change's layout (ECO attempts 4 to 6, which share the chain list)

   ====================  ===========  ==========
   Chain                 Clock        Flip-flops
   ====================  ===========  ==========
   0                     ``axi_clk``  75
   1, 15                 ``clk``      1,073
   2, 5, 11, 14          ``clk``      1,070
   3, 8, 13              ``clk``      1,066
   the other 6           ``clk``      1,067
   ====================  ===========  ==========

There a full load takes 1,073 shift cycles, and the chains of 1,066 and 1,070 deliver their
pattern in phase.

In shift mode both clocks run at 10 ns from one source with aligned edges,
``scan_en`` and ``test_mode`` are high, and every port has 4 ns outside
in each direction. In functional mode the parent must hold ``scan_en`` and
``test_mode`` low, as sign-off's functional mode and the equivalence
proofs do.

Timing views
------------

The hand-off views are written by ``make views`` for both routed layouts,
the closed design's and the late change's, each view in a layout session of
its own:

* a LEF abstract with the size, the signal pins on the edge, VDD and VSS on
  M8 and M9, and every layer that the block uses blocked over the whole die
* Liberty at SS, TT and FF, each corner written in its own session, on that
  corner's parasitics, from the functional SDC without its
  ``set_driving_cell`` lines
* SPEF at SS, TT and FF from the platform's one set of extraction rules, so
  the three are equal
* the ``func`` and ``shift`` SDC, read on the final database with its SS
  parasitics and written again, with each port delay tied to a register
  clock pin near the mean arrival
* the final netlist without taps, fill and decaps, which the parent links
  with Liberty alone, and the GDS

The driving-cell lines are left out because the timing model would count
the clock port's driving cell into every arc. One corner to a session keeps
the fast model from taking the slow corner's clock-to-output, which would
hide hold misses at the parent.

The views in ``views/`` come from the closed database of the flow, the run 32 layout of release 1.2. The late
change's stage builds its ECO database from that one (``build/eco/flow``), and its views are
written by the same rules pointed at it (``make eco-views``, a part of ``make views``: ``VIEWS_SOURCE`` and
``VIEWS_DIR`` set, with the root's constraints, which no patch changes) into ``build/eco/views``; its LEF and Liberty
are committed in ``views/eco/``, from ECO attempt 12. The late change's LEF equals the closed
one; its Liberty differs in the timing of the paths that it changed. Each configuration's
sign-off compares its committed LEF and Liberty with those just built, and holds the Liberty
figures to 1%.

The tables below are printed by ``make view-figures`` (flow/views/view_figures.py) from the
committed models, the closed design's first and the late change's second; each figure is the
model's table read at the stated transitions and load, with linear interpolation between its
points. The scan inputs are shown apart from the other ``clk`` inputs, since they are timed
in shift. On the run 16 models of release 1.0 the same script gives every figure of the table
that release 1.0 printed here but the worst setup of the ``clk`` inputs at TT and FF, which
that table gave as 20.3 and 40.4 ps and which the models hold at 0.9 and -2.9 ps (a setup
figure that falls from SS to FF, as every other row does); the 1.0 table's source was not
kept, so the two readings cannot be set side by side further.

.. table:: Liberty figures of the run 32 views (ps), at 20 ps clock and data transitions and 5 fF

   ==========================================  ==============  ==============  ==============
   Figure                                      SS              TT              FF
   ==========================================  ==============  ==============  ==============
   ``clk`` tree path, least to most            339.6 to 436.4  257.3 to 323.9  209.7 to 268.7
   minimum ``clk`` period                      830.2           765.9           732.6
   clock to output, ``probe_req_*``            536.4 to 670.2  396.6 to 478.4  316.0 to 370.2
   clock to output, ``fwd_*``                  536.2 to 668.4  390.8 to 482.3  306.9 to 378.9
   clock to output, ``s_axi_*`` (``axi_clk``)  554.9 to 823.7  400.8 to 582.4  310.3 to 444.8
   worst setup, ``clk`` inputs but ``scan_*``  58.2            30.5            28.3
   worst hold, ``clk`` inputs but ``scan_*``   314.8           237.2           206.3
   worst setup, ``scan_*`` inputs              288.0           199.6           151.9
   worst hold, ``scan_*`` inputs               258.5           195.1           160.3
   worst setup, ``s_axi_*`` inputs             340.3           216.7           149.1
   worst hold, ``s_axi_*`` inputs              319.2           244.8           199.2
   ==========================================  ==============  ==============  ==============

.. table:: Liberty figures of the ECO attempt 12 views (ps), at 20 ps clock and data transitions and 5 fF

   ==========================================  ==============  ==============  ==============
   Figure                                      SS              TT              FF
   ==========================================  ==============  ==============  ==============
   ``clk`` tree path, least to most            339.5 to 436.6  257.3 to 324.1  209.6 to 267.8
   minimum ``clk`` period                      824.0           760.8           730.0
   clock to output, ``probe_req_*``            536.3 to 670.8  396.5 to 478.7  315.9 to 370.3
   clock to output, ``fwd_*``                  535.9 to 668.3  390.6 to 482.0  306.8 to 378.6
   clock to output, ``s_axi_*`` (``axi_clk``)  554.8 to 828.4  400.7 to 585.5  310.3 to 447.3
   worst setup, ``clk`` inputs but ``scan_*``  50.8            24.7            13.6
   worst hold, ``clk`` inputs but ``scan_*``   316.2           238.3           205.4
   worst setup, ``scan_*`` inputs              285.1           203.3           158.6
   worst hold, ``scan_*`` inputs               258.9           195.3           160.8
   worst setup, ``s_axi_*`` inputs             343.5           218.9           150.8
   worst hold, ``s_axi_*`` inputs              319.2           244.8           199.2
   ==========================================  ==============  ==============  ==============

Every figure is taken at the clock pin and includes the block's
insertion. A range runs from the least early arc to the greatest late arc,
over rise and fall.

Port latencies
--------------

Cycles count rising edges of ``clk``. An input in cycle n is sampled at
edge n+1, and a registered output updated at edge n is seen in cycle n.

.. table::

   =================================  =====================================  ===========================
   From                               To                                     Latency
   =================================  =====================================  ===========================
   allocation in cycle 0              its probe request at the port          cycle 7, for one cycle only
   probe request accepted in cycle n  its probe data on the same probe port  cycle n+4 exactly, or never
   probe data in cycle m              an AGU check that can forward it       cycle m+1 or later
   AGU address in cycle 0             ``fwd_hit`` and ``fwd_data``           cycle 2
   training in cycle 0                the LHT and APT update queues          from edge 3
   AXI write of CTRL or THRESHOLD     the core's copy                        the next ``clk`` edge
   =================================  =====================================  ===========================

A queued training is written at its bank's next idle or forced write. A
load whose probe is accepted at once can therefore forward from an AGU
check in cycle 12 after its allocation, with the word at the port in cycle
14. The bench of run 5 measured 7 cycles from allocation to probe and 2
from AGU address to forwarded data. The rules behind these figures are in
the Lepus-LAP Interface, sections Probe handshake and Where requests meet,
and in the Lepus-LAP Specification, sections Pipeline, Value buffer and
In-flight table and training.

Sign-off status
---------------

Signed off
~~~~~~~~~~

Release 1.2 is one ``make signoff SIGNOFF_FLAGS=--release`` run from a clean checkout of commit
d31f2b9 (runs/release/1.2/). The closed layout is run 32 of the Lepus-LAP Runs: its release run
ended SIGNOFF PASS, 30 checks passed, with setup +8.3 ps and hold +5.6 ps in both modes at SS,
TT and FF, static drop 1.48% on VDD and 1.46% on VSS, and 37.9 ps of clock slew at TT. The flow
reads +3.0 ps of setup at SS and +7.0 ps of hold at FF on it, with extracted parasitics, and the
project's clock check passes (``make check-layout``). The late change's layout, ECO attempt 12,
ended SIGNOFF PASS in its release run, 31 checks passed, with setup +12.3 ps and hold +3.9 ps,
static drop 1.48% on VDD and 1.46% on VSS, and 38.5 ps of clock slew at TT. It changed 2.10% of the placed cells, and sign-off's frozen check proves that every
other cell, the macros among them, and the clock tree stand as in run 32. The views in
``views/`` and ``views/eco/`` are release 1.2's; the release 1.1 figures below are those of its
views at commit 6ff752b.

Release 1.1 is one ``make signoff SIGNOFF_FLAGS=--release`` run from a clean checkout of commit
6ff752b (runs/release/1.1/). The closed layout is run 17 of the Lepus-LAP Runs: its release run
ended SIGNOFF PASS, 30 checks passed, with setup +7.4 ps and hold +2.5 ps in both modes at SS, TT and FF, static drop 2.18% on VDD and 2.07% on VSS, and 41.0 ps of clock slew at TT. The flow reads +0.8 ps of setup at SS and +5.2 ps of hold at
FF on it, with extracted parasitics, and the project's clock check passes (``make check-layout``).

The late change's layout, ECO attempt 7, is signed off with ``signoff/lepus_lap_eco.toml``: its
release run ended SIGNOFF PASS, 31 checks passed, with setup +1.9 ps and hold +2.7 ps in both modes at SS, TT and FF, static drop 2.18% on VDD and 2.07% on VSS, and 39.7 ps of clock slew at TT. The change touched 1.24% of the placed cells,
and sign-off's frozen check proves that every other cell, the macros among them, and the clock
tree stand as in run 17. The project's own scan shift, reset and idle-power checks pass on it
(``make eco-checks``), and so does its clock check (``make eco-check-layout``).

The earlier whole sign-off run of run 5 ended SIGNOFF OPEN. It passed setup
and hold in both modes at SS, TT and FF (worst setup +4.2 ps at SS, worst
hold +5.6 ps at FF), clock port skew (23.7 ps against 41.65 ps at SS),
clock slew (52.5 ps against 60 ps at TT), routing with no violation, DRC,
LVS, equivalence with the synthesized netlist and the RTL, the gate-level
bench, coverage and mutants. The static drop (25.98% VDD, 20.19% VSS)
was open, and the project's own clock-spread check failed at 88.3 ps
against 42 ps. The grid and the tree were redone
in runs 6 to 8 for these two items.

Estimated
~~~~~~~~~

* Macro timing. The SRAM views are typical only, so the macros carry a 10%
  derate against 5% on cells and wires, and every path through a macro is
  an estimate.
* Power and drop. Macro power is the Liberty internal power plus the
  specification's estimates, so power and IR drop are estimates. Glitch
  power is not counted, since the activity comes from a run without cell
  delays.
* SS and FF share one set of extraction rules (317 pF of wire at both in
  run 5).
* The drop is static, with ideal supplies at the bump points.

Not checked
~~~~~~~~~~~

* Parent-level timing with these views was not run. Sign-off does not
  judge a block's Liberty against its layout, or whether the parent's
  budgets match the block's.
* Antennas. The kit has no antenna rules, and neither the SRAM LEFs nor the
  block's abstract carry antenna values, so nets into the macros and across
  the block's edge were never checked. The parent should protect each of
  the block's inputs.
* DRC covered 114 of the die's 570 windows. LVS traced metal and vias to
  the cells' pins without extracting devices, with the macros as black
  boxes.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0 only, and
  the ``scan_out`` ports were not compared. ``make signoff`` traces every
  chain of each layout's final netlist from ``scan_in`` through its listed
  flops to ``scan_out``, and simulates that netlist without delays shifting
  random bits for twice the longest chain plus 16 cycles, comparing every
  bit at ``scan_out``.
  Capture in ``test_mode`` is not timed.
* Crossings were not searched in shift mode, and the shift-mode entry for
  ``rst_n`` stands on its written reason. Of the RTL proof, 38 of 51,736
  compare points rest on random cycles.
* Fanout, current density, dynamic drop, reset-domain crossings and the
  state at power-up are not judged.
