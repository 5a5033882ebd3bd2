Release 1.2: macro clock gates, hold buffers and thresholds (runs 18 to 32)
===========================================================================

The power recovery of release 1.2, set against run 17 (Lepus-LAP Runs, release 1.2: where the
power goes). Slacks are the flow's own, extracted, at SS for setup and FF for hold; the register
window is the project's clock report at SS (first and last register about the clk registers'
mean, against +-41.65 ps); hold buffers are counted by ``make hold-buffers`` on the final
database. Runs 19 to 26 were built from working trees between commits b74607b and 0075082, each
differing from the one before as its entry says; run 27 is the flow of commit 0075082, and run 32
adds the hold stage of commit e079429 to run 27's repair stage: it is the flow of release 1.2.

Macro clock gates
-----------------

Run 18 is release 1.1's flow on the RTL with a gate on each macro clock pin. Each gate's enable
was budgeted by pin from run 17's slack at the macro (``make macro-gates`` reports them):

- The 24 table pins take ``ce_in`` itself; at the tree stage their enables had 37.9 to 169.7 ps
  of setup at SS.
- The value-buffer and checkpoint reads take the AGU valid and the flush, from ports. Their 1.1
  slack at the macro (19 to 98 ps) was mostly taken by hold buffers in front of the macro pin
  (four on the flush path, four on the AGU valid path), which the gate's branch of the net does
  not get: the read gates had 93.9 to 172.4 ps at the tree stage, the checkpoint read 11.6 ps.
- The address macro's write enable is ``accept_valid``, behind the late ``probe_req_ready`` (9.3
  to 35.1 ps at the macro in 1.1, with no hold buffer); the data macro's is the row-decoded
  ``data_write`` (15.8 to 31.5 ps). Both gates take a register of the same cycle that is high
  whenever the pin is used: the offer of a probe to the bank and the registered response.
  They had 263.4 to 472.2 ps.

Sign-off's power on run 18 (``signoff run --only power,slack``): 229.14 mW, against 279.52 mW
on run 17, with setup +5.25 ps and hold +3.78 ps. Its layout missed the project's clock check:
the latest register came 48.9 ps after the mean, a lone macro gate in a pin channel read 67.9
ps of slew at SS on an 83 um leaf net, and hold buffers rose to 12,238 (8,459 on run 17; 1,599
at 256x64 macro data inputs against 159).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Setup / hold (ps)
     - Registers at SS (ps)
     - Hold buffers
     - Outcome
   * - 18
     - macro gates on release 1.1's flow
     - +0.7 / +5.1
     - -23.0 / +48.9
     - 12,238
     - power 229.1 mW; window and slew missed
   * - 19
     - delay cells (HB1 to HB4) allowed in every repair; scan chains keep each leaf gate's
       flops together
     - -8.9 / +0.9
     - -24.9 / +39.6
     - 8,340
     - the placement stage's repairs took 1,364 delay cells and the tree came 508 ps deep
       at the tree stage (limit 475); the repair on global routes added 3,561 hold buffers at
       its 15 ps margin
   * - 20
     - delay cells only in hold repair, called apart from setup repair; margins 10 ps on the
       placement and 6 ps on global routes
     - stopped
     -
     -
     - hold repair apart could not take setup slack and left hold at -11.7 ps; in one call
       again, setup repair on global routes took out 900 buffers and hold fell to -111 ps
   * - 21
     - run 19's chains, delay cells in the combined repairs, margins 10 and 6 ps, a buffer in
       front of each macro gate's clock pin
     - -3.9 / +0.4
     - -87.7 / +52.9
     - 4,549
     - the repair stage's leaf-gate step (55 ps) moved 228 leaf gates and broke the window
   * - 22
     - run 21 to global route; leaf-gate step at 60 ps, and a step that moved the gates of late
       registers to earlier nets
     - +3.5 / +2.8
     - -26.6 / +39.0
     - 4,477
     - one leaf gate at 69.4 ps of slew at SS after the moves
   * - 23
     - run 18 to global route with run 22's repair stage
     - +0.6 / +5.6
     - -23.6 / +81.1
     - 12,338
     - the late-register step moved 133 gates onto nets up to 20 um off, whose new wires made
       them later still; the step was dropped
   * - 24
     - run 21's placement, tree with a slew aim of 30 ps
     - -31.5 / -1.7
     - -23.6 / +29.5
     - 5,319
     - leaf slew met, timing not closed
   * - 25
     - run 21's placement, tree leaves of at most 32 sinks
     - +3.6 / +5.1
     - -18.3 / +33.2
     - 5,580
     - one leaf gate at 66.4 ps, with no net of its tree within 10 um
   * - 26
     - run 25 to global route; leaf-gate fallback to 20 um; SLVT to LVT swap
     - +3.0 / +5.1
     - -18.2 / +24.2
     - 5,580
     - every clock check met; 12,365 of 15,815 SLVT cells to LVT
   * - 27
     - the committed flow from the floorplan (commit 0075082)
     - +3.0 / +5.1
     - -18.2 / +24.2
     - 5,580
     - equal to run 26; sign-off's reset crossing check failed (below)
   * - 29
     - run 27 to global route; routed hold margin 9 ps and last fixes under 7 ps
     - +3.0 / +9.1
     - -18.2 / +24.2
     - 5,594
     - sign-off had read +0.7 ps of hold on run 27 (below)
   * - 30
     - run 29's settings from the floorplan (commit ff7246a, taken back in 48ae22c)
     - +3.0 / +9.1
     - -18.2 / +24.2
     - 5,594
     - sign-off read setup +8.3 ps and hold +6.0 ps; the late change failed on it (below)
   * - 31
     - run 27's flow with the last fixes acting under 7 ps of hold (margin 5 ps kept)
     - +2.3 / +7.0
     - -18.2 / +24.2
     - 5,580 and 2 last fixes
     - two buffers in front of APT macro data inputs (``apt[10]``, ``apt[2]``); the late
       change's patch then left 35 router violations (below)
   * - 32
     - run 27's repair stage and a last stage on the routed database (commit e079429) that
       buffers each macro data input under 8 ps of hold and each register input under 4 ps
     - +3.0 / +7.0
     - -18.2 / +24.2
     - 5,580 and 1 for sign-off
     - one buffer in front of ``apt[10]``'s ``wd_in[7]``; sign-off read hold +5.6 ps and the
       late change closed on it (ECO attempt 12, below)
   * - 28
     - run 27 with synthesis keeping the reset synchronizers apart and the three-pair AND-OR
       cells barred
     - +3.0 / +4.9
     - -67.6 / +54.6
     - 
     - the new netlist gave another tree, out of the window; dropped

Reset bypass
------------

The whole sign-off run on run 27 failed its reset crossing check: the core reset pin reached
2,034 registers behind its synchronizer. Synthesis had mapped the test-mode bypass,
``reset_n = test_mode ? rst_n : stage2``, into one OA222 with the consensus term (rst_n or
stage2) beside the two terms of the choice. The term changes no value, but through it the pin
reaches the logic behind whatever test_mode holds. Release 1.1's netlist had mapped the same
choice into a NAND2 and an OAI21. Run 28 synthesized the reset synchronizers apart, which gave a
clean bypass, but a new netlist and another tree. The repair stage now takes the consensus pair
off such a cell on the routed database, as its last edit before the threshold swap: an OA222
whose third pair repeats one net of each other pair, while the other two nets come from one net
with opposite polarity, becomes the OA22 of the first two pairs in its place, and its nets are
routed again. The consensus theorem makes the two equal; sign-off's equivalence check proves the
final netlist against the RTL.

Late change (ECO attempt 8)
---------------------------

The late change was laid out again on run 27 by its scripts, with the threshold copies' clock
taps chosen from run 27's extracted arrivals. A trial on run 18 had passed its layout stages.
On run 27 the patch's route left 26 shorts on M6 at the mouth of the APT 2-3 pin channel, where
the channel's macro gates, their buffers and the patch's nets meet; the patch stage now calls
the detailed router again while violations are left, and the second call cleared them. The
patch added 1,309 cells, removed 7 and resized 51 (1.24% of 110,332, fill apart). The routed
repair then took setup from -67.0 to +4.2 ps and hold from -17.5 to +7.0 ps, extracted. The
frozen table (``make eco-frozen-table``) lists 7 cells that the patch replaced, 45 that the
routed repair moved or removed, and 35 threshold copies and clock buffers added on the tree.

Power of run 27
---------------

Sign-off's power of run 27 on the sustained workload at TT, from the record run of commit
8a74f1a (``signoff run signoff/lepus_lap.toml --record --only size,placement,slack,power,routing``)
and split by ``make power-split`` as run 17's was (Lepus-LAP Runs, release 1.2: where the power
goes); the tables are the script's output.

===================================  ======
part                                 mW    
===================================  ======
macro clock pins (internal)          79.18 
macro other pins (internal)          0.40  
macro pin switching                  1.78  
macro leakage                        4.25  
fixed macro estimates                90.00 
clock gates (2554 cells), dynamic    4.29  
clock buffers (2153 cells), dynamic  16.73 
registers (16077 cells), dynamic     12.38 
hold buffers (5580 cells), dynamic   0.86  
logic (83935 cells), dynamic         16.19 
standard-cell leakage                0.15  
total                                226.21
===================================  ======

==============  =====  ===========  ============  ==========  ========
standard cells  cells  internal mW  switching mW  leakage mW  total mW
==============  =====  ===========  ============  ==========  ========
clock gates     2554   2.91         1.38          0.052       4.34    
clock buffers   2153   8.40         8.33          0.009       16.74   
registers       16077  11.22        1.16          0.028       12.40   
hold buffers    5580   0.25         0.61          0.000       0.86    
logic           83935  4.29         11.90         0.057       16.25   
==============  =====  ===========  ============  ==========  ========

Run 32, whose one change is the hold stage's buffer, splits the same way in the record run of
its own (``signoff run signoff/lepus_lap.toml --record``, whole, on commit ef53aaa's files):
226.21 mW, every part as above to the hundredth of a mW, with the buffer counted in the logic
(83,936 cells against 83,935).

Against run 17: the macro clock pins draw 79.18 mW instead of 130.06 mW, each pin now clocked in
exactly the share of cycles in which its enable is high (0.523 for the APT pins, 0.731 for the
LHT, 0.800 for the value-buffer reads, 0.388 for its writes, 0.807 for the checkpoint write and
none for the checkpoint read); the standard cells draw 50.60 mW instead of 53.01 mW, with the
hold buffers at 0.86 mW (1.29) and the leakage at 0.15 mW (0.29) after the threshold swap. The
total is 226.21 mW against 279.52 mW, 28.8 mW under the goal of 255 mW. The late change's
database reads 226.57 mW.

Hold margin at sign-off
-----------------------

The record run of run 27 read hold +0.7 ps at FF at sign-off, against the job's +2 ps: the path
from ``apt[10].u_bank.entry_word[71]`` to the macro's ``wd_in[7]``, which the flow's extraction
timed at +5.1 ps. Sign-off's data path was 5 ps faster (its clock to output 1.4 ps less, the
logic and wires 3.6 ps less) while the two clock paths agreed within 1 ps. On the flow's own
timing only 34 register and macro inputs had under 10 ps of hold at FF, and one under 6 ps. Run
29 repeats run 27's repair stage with the routed repair aiming at 9 ps and the last fixes acting
under 7 ps: hold +9.1 ps extracted, 14 more hold buffers (5,594), setup, window and slew as on
run 27. Run 30 builds it from the committed flow.

The late change on run 30
~~~~~~~~~~~~~~~~~~~~~~~~~

ECO attempt 9 laid the late change out on run 30 by the same scripts. The patch routed clean
at the first call, but its timing started at -111.2 ps of setup (attempt 8 on run 27: -67.0 ps):
a cell of ``apt[2].u_bank.apt_rule.u_update_read``, an AO32x1 in the APT 2-3 pin channel,
drove 27.9 fF with 367 ps of slew towards ``apt[2].u_bank.entry_word[45]``. The cell, at
(26.2, 97.5) um, and its two loads, at (48.1, 112.0) and (48.2, 108.8) um, stood at the same
places in attempts 8 and 9, so the difference lies in the route of that net. The routed repair,
with the closed design's 9 ps hold margin, took setup to -82.5 ps and the repair after it to
-113.7 ps. Attempt 10 kept the late change's repair at 5 ps of hold: the routed repair ended at
-118.9 ps and the repair after it left 38 shorts, which extraction refused. The routed hold
margin of the closed design went back to 5 ps (commit 48ae22c), so that run 27 and ECO attempt 8
stay the work's databases.

A third attempt kept the routed margin at 5 ps and raised only the floor of the repair stage's
last fixes to 7 ps (run 31): they put a buffer in front of ``apt[10]``'s ``wd_in[7]`` (5.1 ps)
and ``apt[2]``'s ``wd_in[39]`` (6.5 ps), and the flow read hold +7.0 ps. The late change's patch
on run 31 (ECO attempt 11) left 43, 35 and 35 router violations after three calls of the router;
the attempt was stopped there and the floor went back to 4 ps.

All three attempts met the closed design's hold, and all three broke the late change, each
time at the APT 2-3 pin channel: the patch's route (attempts 8 and 11) or a patch cell's long
wire (attempts 9 and 10). The cause was not found. The channels are not fuller than in release
1.1: on run 27 each APT channel's group holds 26.6 to 27.1% of its region's area in cells, six
of them the two macro gates with their buffers, against 26.4 to 27.2% with two clock buffers on
run 17. The macro gates stand in the channels' groups because the legalizer keeps every other
cell out of a channel's region and the pins lie on its edge (Lepus-LAP Design Review, case 33).
After these three attempts the best pair that closed was run 27 with ECO attempt 8: hold +0.7 ps
on the closed design at sign-off, +4.8 ps on the late change.

A fourth attempt: hold by sign-off's reading, away from the channel (run 32, ECO attempt 12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The attempts above raised the flow's hold everywhere, at the price of cells and wires near the
APT 2-3 pin channel that the late change then could not route round. Sign-off's FF timing of run
27 (the record run's slack check) shows that only one endpoint lies under the job's +2 ps: the
next, ``lane[3].u_lane.e1_apt_tag[11]``, reads +5.6 ps. Set side by side with the flow's own
extracted hold at FF on run 27's final database, sign-off reads 2.4 to 5.8 ps less at the
macros' data inputs under 12 ps (``apt[10]`` ``wd_in[7]`` 5.1 against 0.7 ps, ``vb[1]``
``raddr_in[4]`` 11.7 against 6.0, ``apt[9]`` ``wd_in[15]`` 11.1 against 7.1), up to 4.0 ps
less at register inputs fed from ports (``lane[3]``'s ``e1_apt_tag[11]``, 9.6 against 5.6) and
within about 1.6 ps at scan inputs, while at ``apt[2]``'s ``wd_in[39]``, which run 31 buffered at
6.5 ps (9.4 ps in this reading), it reads 17.1 ps. The comparison was made by a session that
reads run 27's final database and SPEF and lists every register and macro input under 12 ps,
joined by name with sign-off's timing table; it is not committed. Both extractions use the platform's rules and give the net into
``wd_in[7]`` 6.8 and 6.9 fF, so the difference lies in the delay calculation into the macros'
pins, not in the wires; it was not traced further.

So the new stage 12_hold (commit e079429) acts after the repair stage, on the routed database:
a macro data input under 8 ps of extracted hold (2 ps above the largest difference seen) and a
register input under the repair stage's floor of 4 ps get one BUFx2 in front of the pin, where
setup has 25 ps of room; only the new buffers move in placement, and only their two nets are
routed again. On run 27's repair stage (run 32) it buffered ``apt[10]``'s ``wd_in[7]`` alone
(setup 84.6 ps there), with the buffer at (70.96, 44.28) um, away from the APT 2-3 channel;
the router left no violation, and the flow reads setup +3.0 ps and hold +7.0 ps. Sign-off's
slack check on run 32 reads setup +8.3 ps and hold +5.6 ps. The register floor stays at 4 ps,
which leaves a weakness: a register input fed from a port at 4 to 6 ps in the flow could read
under +2 ps at sign-off. On run 27's final database, which run 32 changes only at ``apt[10]``'s
``wd_in[7]``, the lowest such input lies at 9.6 ps in the flow.

ECO attempt 12 laid the late change out on run 32 by the unchanged scripts: the patch routed
clean in its first call (attempt 8 needed two), 1,309 cells added, 7 removed and 51 resized
(1.24% of 110,333); the repair took setup from -56.7 to +9.0 ps and hold from -19.6 to +5.1 ps,
extracted, with no router or antenna violation. Its routed repair moved or removed 309 cells
(45 on attempt 8), all listed in the frozen table, and sign-off's frozen check passes. Sign-off
counts 2.10% of the placed cells changed (1,446 added, 8 removed and 894 resized, the repair's
sizing included; 1.45% on attempt 8), under the specification's 3%, and reads setup +12.3 ps,
hold +3.9 ps and 226.66 mW.

The record runs of both databases renew runs/signoff.csv: a whole run of the closed design
(``signoff run signoff/lepus_lap.toml --record``, SIGNOFF PASS, 29 checks passed), and for the
late change ``--record --only size,frozen,routing,power,slack,constrained,exceptions`` and then
``--only placement,frozen,goals`` (the goals check of that partial run fails for want of the
bench's figures, which only a whole run measures; its bench rows stay those of ECO attempt 8,
whose RTL and bench are the same). A whole record run of the late change beside the closed
design's was stopped ten minutes in, when the machine had 2 GB of memory left; the release run
makes the whole run.

What stays unexplained is why two buffers in the APT 2 area (run 31) or a wider hold margin
(run 30) broke the late change's route: the patch's nets at the channel's mouth are at the
router's limit (ECO attempt 8's first call left 55 violations there, all of them "more nets than
tracks"), so a later change that adds cells in or near that channel may break it again.
