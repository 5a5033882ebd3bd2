Lepus-LAP Specification
=======================

Lepus-LAP is a context-based load-address predictor with one instance beside
the load pipes of each server core. For every load that rename allocates it
looks up the load's recent address deltas, uses them with the path history
to look up a predicted address, and sends a confident prediction to the L1D
as an early probe. The returned word waits in a value buffer, and when the
load's AGU computes the same address the word is forwarded two edges later.
Completed loads train both tables. The block is one flat ASAP7 level at
1.2 GHz with 33 SRAM macros. Ports and registers are given in the
Lepus-LAP Interface.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_reset_sync_core``, ``u_reset_sync_axi``
     - ``lap_reset_sync``
     - two-stage reset synchronizers
   * - ``u_path``
     - ``lap_path_history``
     - path-history register, checkpoint macro ``u_checkpoint``, flush
       restore, allocation tail
   * - ``lane[k].u_lane``
     - ``lap_lane``
     - one prediction lane, E1 to E7
   * - ``lht[b].u_bank``, ``apt[b].u_bank``
     - ``lap_table_bank``
     - one LHT or APT macro ``u_sram`` with its update queue and update
       rule (``lap_lht_update`` or ``lap_apt_update``)
   * - ``u_inflight``
     - ``lap_inflight``
     - 128 in-flight records, flush kill
   * - ``u_train``
     - ``lap_train``
     - training stages T1 and T2, choice of one update per bank
   * - ``u_probe``
     - ``lap_probe_arbiter``
     - probe grants and probe request registers
   * - ``vb[p].u_bank``
     - ``lap_vb_bank``
     - one value-buffer bank, macros ``u_addr_sram`` and ``u_data_sram``,
       AGU check
   * - ``u_control``
     - ``lap_control``
     - core copies of the settings, invalidate walk, counters
   * - ``u_csr``
     - ``lap_csr``
     - AXI4-Lite slave and registers, in ``axi_clk``

SRAMs are reached only through ``lap_sram_256x64`` and
``lap_sram_64x64_1r1w``, and clock gates only through ``lap_clock_gate``
and, at the macro clock pins, ``lap_macro_gate``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 4 (2 to 4)
     - Prediction lanes, shared by the four allocation ports

Throughput with four lanes is four lookups and four AGU checks per cycle,
sustained, and two probes per cycle while two lanes a cycle hold confident
predictions, on loads that meet no bank conflict. A conflict drops a lookup
or an update instead of stalling (section Bank arbitration). Fewer lanes
scale the lookups.

Pipeline
--------

A lane carries one load from allocation to a probe candidate. Edges are
counted from the cycle in which the allocation is at the port (cycle 0), so
a load is in stage En after edge n.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work in the cycle before the edge
   * - E1
     - Lane selection. Context and LHT index and tag from the PC and the
       path history.
   * - E2
     - LHT bank arbitration and address crossbar. The macro samples the
       row. In-flight record written.
   * - E3
     - LHT read, data crossbar to the lane.
   * - E4
     - LHT tag and confidence check. APT index from the deltas and the
       context, APT tag. APT fields of the in-flight record written.
   * - E5
     - APT bank arbitration and address crossbar. The macro samples the
       row.
   * - E6
     - APT read, data crossbar to the lane.
   * - E7
     - APT tag and confidence check, probe arbitration, probe request
       register. The request is at the port in cycle 7.

Every stage moves on at every edge. A lane stage that is not valid does
nothing and counts nothing.

Lane selection
~~~~~~~~~~~~~~

With ``LANES = 4`` allocation port p uses lane p. With fewer lanes a
rotating pointer over the four ports picks the first ``LANES`` valid ports
from the pointer upwards, wrapping, and gives the k-th picked port to lane
k. After every cycle with a valid allocation, the pointer moves to the port
after the last one picked, also when the walk, a flush restore or a cleared
predict enable gives the picked ports no lane. The pointer starts at 0.

A valid allocation gets no lane, and is counted in LANE_DROPS, when it is
not picked, while the invalidate walk runs, or in the two cycles of a
flush restore (the flush cycle and the next). With predict enable cleared
it gets no lane and is not counted. An allocation with a lane is counted in
LOOKUPS at E1.

Every valid allocation, with a lane or not, writes its in-flight record at
E2 and clears its value-buffer row at E2 (section Value buffer). Both wait
one edge after the port registers, because the 415 ps input budget leaves
no time to decode the LQ index in cycle 0.

Hashes
~~~~~~

All hashes are exclusive ORs. ``pc`` is the 40-bit PC[41:2], ``h`` the
64-bit path-history register, and x[a:b] a bit range.

.. list-table::
   :header-rows: 1

   * - Value
     - Definition
   * - path fold, 16 bits
     - h[15:0] ^ h[31:16] ^ h[47:32] ^ h[63:48]
   * - context, 16 bits
     - path fold ^ {PC[47:42], PC[1:0], 8'h00}
   * - LHT index, 11 bits
     - (pc[15:0] ^ pc[31:16] ^ {8'h00, pc[39:32]} ^ context)[10:0]; bank is
       index[2:0], row is index[10:3]
   * - LHT tag, 12 bits
     - pc[11:0] ^ pc[23:12] ^ pc[35:24] ^ {8'h00, pc[39:36]} ^ context[15:4]
   * - APT index, 12 bits
     - d1 ^ {d2[5:0], d2[11:6]} ^ {d3[2:0], d3[11:3]} ^ context[11:0]; bank
       is index[3:0], row is index[11:4]
   * - APT tag, 15 bits
     - pc[14:0] ^ pc[29:15] ^ {5'h00, pc[39:30]} ^ context[14:0] ^
       {context[15], 14'h0000}

The context is computed once, at allocation, and stays with the load in its
lane and its in-flight record. Training has only PC[41:2], so it rehashes
with the stored context, which already holds PC[47:42] and PC[1:0].

Table entries
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Bits of the 64-bit entry
   * - LHT
     - [63] valid, [62:51] tag, [50:39] d1 (newest delta), [38:27] d2,
       [26:15] d3, [14:3] address[14:3], [2:0] confidence
   * - APT
     - [63] valid, [62:48] tag, [47:3] address[47:3], [2:0] confidence

Deltas are 12-bit differences of address[14:3], in 8-byte units, modulo
4096.

Lookup
~~~~~~

At E3 the lane holds the LHT entry of its row. The LHT hits when the entry
is valid, its tag equals the lane's LHT tag, and its confidence is at least
the LHT threshold. A lane without an LHT hit ends at E4. A hitting lane
computes the APT index and tag from d1, d2, d3 and its context.

At E6 the lane holds the APT entry. The APT hits when the entry is valid,
its tag equals the lane's APT tag, and its confidence is at least the APT
threshold. With probe enable set, a hitting lane is a probe candidate at
E7 with the entry's address.

Bank arbitration
~~~~~~~~~~~~~~~~

Each LHT and APT bank is one single-port macro and does one read or one
write per cycle. For the edge at which the macro samples its inputs, each
bank decides in this order:

1. Walk: while the invalidate walk runs, every bank writes an invalid entry.
2. Forced write: the oldest queue entry has its new word, and either the
   queue holds two entries or the oldest entry's age is 8 or more. The bank
   writes it. Every lane that requested the bank is dropped.
3. Forced read: the oldest entry waits for its read, and either the queue
   holds two entries or the entry's age is 8 or more. The bank reads that
   entry's row. Lanes that requested the same row share the read, other
   lanes of the bank are dropped.
4. Lookup: the lowest lane that requested the bank wins and the bank reads
   its row. Lanes with the same row share the read, other lanes are
   dropped. A queue entry that waits for a read of that row shares it too.
5. Idle write: the oldest entry has its new word, and the bank writes it.
6. Idle read: an entry waits for its read (the oldest such), and the bank
   reads its row.

A dropped lane ends and is counted once in BANK_DROPS, at the arbitration
edge (E2 or E5).

Update queues
-------------

Each LHT and APT bank has a two-entry queue of read-modify-write updates
beside it. An update gives a row, a tag and an input (the training address
bits). Entries leave in order. Each entry holds:

* row, tag, the youngest LQ index merged into it;
* a state: waiting for a read, reading (its row was sampled at the last
  edge and the macro output is valid now), or holding its new word;
* up to two pending inputs while it has no word;
* an age, 0 in the cycle after it enters and one more at every edge,
  saturating at 15.

At the edge after a read the entry applies its pending inputs, in order, to
the macro output and holds the new word. An input that merges in the reading
cycle is among them. An entry that holds a word and
meets another update of its row and tag applies that input to its word at
once.

Entry into a queue
~~~~~~~~~~~~~~~~~~

Per bank and cycle, only the lowest training port that has an update for
the bank is considered, and the others are dropped. The candidate is then
handled as follows, against the queue as it stands at the start of the
cycle:

1. An entry has the same row and tag and is not written at this edge: the
   update merges. It is applied to the word if the entry holds one, or added
   as a pending input if the entry has fewer than two. An entry that
   already has two pending inputs drops the update.
2. An entry has the same row with another tag: the update is dropped.
3. Otherwise a new entry is made, waiting for its read, if fewer than two
   entries remain after this edge's write. Else the update is dropped.

Entries written at this edge are left out of rules 1 and 2. A merge also
sets the entry's youngest LQ index. A dropped update is counted even when a
flush kills its LQ index at the same edge. Every dropped update
counts once in TRAIN_DROPS.

Update rules
~~~~~~~~~~~~

For the LHT, with W the stored entry, a the training address[14:3] and t the
LHT tag:

* W valid and W.tag = t: d1 = a - W.address, d2 = W.d1, d3 = W.d2, address
  = a, confidence = W.confidence + 1, saturating at 7.
* Otherwise: valid, tag t, deltas 0, address a, confidence 0.

For the APT (``lap_apt_update``), with A the training address[47:3] and t
the APT tag:

* W valid, W.tag = t and W.address = A: confidence + 1, saturating at 7.
* W valid, W.tag = t, W.address differs, confidence above 0: address kept,
  confidence - 1.
* W valid, W.tag = t, W.address differs, confidence 0: address A,
  confidence 0.
* Otherwise (a tag miss): valid, tag t, address A, confidence 0.

The APT update reads the entry, like the LHT update, so that the rule sees
the stored tag, address and confidence. The late replacement rule changes
only the tag-miss case.

In-flight table and training
----------------------------

The in-flight table has 128 records of flip-flops, indexed by LQ index.

.. list-table::
   :header-rows: 1

   * - Field
     - Written
   * - valid, context (16 bits)
     - E2, by every valid allocation; valid is set when the allocation
       took a lane, cleared otherwise
   * - APT valid, APT bank, APT row
     - E4, by a lane with an LHT hit; APT valid is cleared at E2

A flush clears valid and APT valid of every record in its range (section
Flush), and a walk clears all of them.

Training runs in three stages. In training cycle 0 the load is at its port.
At T1 (the next edge) it is registered. In the cycle after T1 the record of
its LQ index is read. A training whose record is not valid, or that arrives
while the walk runs, is dropped whole and counted once in TRAIN_DROPS at
T2, also when a flush kills its LQ index at that edge. Otherwise, at T2, the
stage holds the LHT bank, row and tag (rehashed from ``train_pc`` and the
record's context), the APT tag, and the record's APT valid, bank and row. In the cycle after T2 the update enters
the LHT bank's queue, and, if APT valid, the APT bank's queue. The queues
show it from T3.

Probe arbitration
-----------------

At E7 at most two candidates are granted, with rotating priority over the
lanes: grants go to the first two candidates from the priority pointer
upwards, wrapping. The first grant uses probe port 0 and the second probe
port 1. After a cycle with a grant the pointer moves to the lane after the
last one granted. It starts at 0. Candidates of one cycle come from
allocations of one cycle, so they are on different pipes, and at most one
probe per pipe leaves in a cycle.

A candidate that is not granted is dropped at E7, and a granted one that
meets a low ready in cycle 7 is dropped at edge 8. Both count in
PROBE_DROPS. An accepted probe counts in PROBES at edge 8.

Value buffer
------------

The value buffer has four banks, one per load pipe. Bank p has an address
macro and a data macro of 64 rows, and flip-flops per row for valid,
pending and LQ index bit 6. A load with LQ index i on pipe p uses row
i[5:0] of bank p.

* Allocation at E2 clears valid and pending and sets bit 6 to i[6].
* An accepted probe, at edge 8, writes the predicted address into the
  address macro, sets pending, clears valid and sets bit 6 to i[6].
* Probe data on either probe port is registered at the port. It finds its
  bank through a delay line beside each probe port, which keeps the pipe
  and LQ index of the probe accepted on that port 4 cycles before the
  data. Data with no such probe, or with another LQ index, is discarded.
  In the next cycle, if the row is pending with the same bit 6, the data
  macro is written at the next edge, which also sets valid and clears
  pending. If the delay lines of both probe ports name one bank, port 1 is
  discarded.

At one row and edge, allocation wins over acceptance, and acceptance over
data.

AGU check
~~~~~~~~~

An AGU address in cycle 0 goes to the read address of both macros of its
bank, which sample row i[5:0] at edge 1, and is registered there. In
cycle 1 the stored address is compared with the registered one. The check
hits when the row is valid after edge 1, its bit 6 equals i[6], the
addresses are equal and forward enable is set. Data written to the row at
edge 1 is taken from a bypass register, since the macro's read of a row
written at the same edge is undefined. ``fwd_hit`` and the word are
registered at edge 2, and ``fwd_data`` is that word gated by ``fwd_hit``.
The word's register loads at every check, so that the hit, which settles
last in cycle 1, drives a single register (run 5). A check that finds a valid row with the same bit 6
and another address counts in MISMATCHES, and a hit counts in HITS, both at
edge 2.

Path history, checkpoints and flush
-----------------------------------

The path-history register h holds 64 bits, 16 branches of 4 target bits.
A branch in cycle b shifts in its target at edge b+1,
h = {h[59:0], target}, and writes the history from before the shift into
checkpoint row ``br_tag`` of a 64x64 one-read one-write macro at the same
edge. Allocations of cycle b hash the history from before the branch.

A flush in cycle c:

* reads checkpoint row ``flush_tag`` at edge c+1;
* writes h = {checkpoint[59:0], flush_target} at edge c+2, the restore;
* drops allocations of cycles c and c+1, which still move the allocation
  tail, and ignores a branch of cycle c;
* a branch of cycle c+1 is applied on top of the restore, and its checkpoint
  gets the restored history;
* kills, at edge c+2, every lane stage, in-flight record, training stage
  and queue entry that would hold, after that edge, an LQ index in the
  circular range from ``flush_lqid`` up to, not including, the allocation
  tail. A queue entry counts by its youngest merged LQ index. A killed lane
  writes no probe request at that edge and counts nothing. It still takes
  part in that edge's bank and probe arbitration, and a grant that it takes
  moves the pointer. An APT write it makes at that edge goes to a record
  that the same kill clears.

The allocation tail is the LQ index after the last valid allocation. After
the allocations of cycle c it gives the end of the flush range, and at
edge c+1 the tail is set to ``flush_lqid``. A flush whose first index equals
the tail kills nothing. FLUSH_KILLS counts, at edge c+3, the records in the
range that are valid in the cycle before edge c+2.

A probe of a load that is flushed in cycle c can still leave in cycle
c+1 at the latest. Its acceptance and its data are handled as for any
other probe, and the row is cleared when the index is allocated again.

A flush that names a checkpoint tag that no branch has written since the
core reset restores an unspecified history.

Invalidate walk
---------------

The walk writes an invalid entry (all zeros) into every row of every LHT
and APT bank, one row of all 24 banks per cycle, in 256 cycles. The walk is
active in the cycles after its first edge up to the edge that writes row
255. At its first edge it empties the lanes, the queues, the training
stages and the in-flight records, and clears every value-buffer row. No
probe request and no in-flight record is written at that edge.
Counters still count what was decided in the cycle before that edge, and an
allocation of that cycle took a lane and writes its record, valid, at its
E2 after that edge.

While the walk is active, allocations get no lane and count in
LANE_DROPS, a training stage that reads its record is dropped whole, and an
update that would enter a queue is dropped. Both count in TRAIN_DROPS.

The core reset starts a walk: the walk is active during the reset, and
rows 0 to 255 are written at the 256 edges after the reset ends. An AXI
request starts one from the core's idle state at the first edge at which
the core sees the request high and its acknowledge low. The core sees the
request from the first ``clk`` edge after the AXI edge that writes it, and
the AXI domain sees the acknowledge at its first edge after the ``clk``
edge that sets it. At the edge that writes row 255 the walk ends, and the
acknowledge is set if the request is high. The acknowledge is cleared at the first edge at which the core
sees the request low.

Counters
--------

Events are counted at the edges below, and each counter adds them one edge
later, because the counts are registered before the adders:

.. list-table::
   :header-rows: 1

   * - Counter
     - Edge
   * - LOOKUPS, LANE_DROPS
     - E1 of the allocation
   * - BANK_DROPS
     - E2 or E5 of the dropped lane
   * - PROBES
     - edge 8 of the load
   * - PROBE_DROPS
     - E7 when not granted, edge 8 when ready was low
   * - HITS, MISMATCHES
     - edge 2 of the AGU check
   * - TRAIN_DROPS
     - T2 for a training dropped whole, T3 for a dropped update
   * - FLUSH_KILLS
     - edge c+3 of the flush

Clock gating
------------

Root-level gates (``lap_clock_gate``, an integrated clock gate with a test
enable) switch whole groups near the root of the ``clk`` tree: each lane,
the LHT banks with their queues, the APT banks with their queues, each
value-buffer bank, the in-flight table and the counters. The registers that
capture the ports (allocation, training, probe data and AGU inputs) and the
value-buffer macros run outside the root gates, with leaf gates from
synthesis, so the first transfer after idle is captured whatever the group
gates do. A group's enable is the OR of those capture registers that feed
it, the group's registered activity, the synchronized reset and the walk.
Reset then clears every register and the walk reaches every macro. The
counters' events are registered on the free clock, so their gate is enabled
by those registers alone.

From release 1.2 on, each of the 42 macro clock pins has a gate of its own
(``lap_macro_gate``, an ``ICGx2`` and a ``BUFx12f`` for the pin, with
``scan_en`` as test enable), on the free clock. A gate takes its pin's own
enable of the same cycle: ``ce_in`` of a 256x64 macro, ``ren_in`` for
``rclk``, ``wen_in`` for ``wclk``. The value-buffer write pins take a
register of the same cycle that is high whenever the pin is used, since
their enables come behind the late ``probe_req_ready`` and the row decode:
the offer of a probe to the bank (``probe_req_valid`` with its pipe) for
the address macro, and the registered response for the data macro. A
macro then sees an edge only in a cycle in which it may read or write, the
first access after idle included, and none at idle. The gates' enables are
budgeted by pin (Lepus-LAP Design Review, cases 26 and 27).

A same-cycle port valid cannot drive a root gate. The root gates sit about
130 ps down the tree at SS, while the inputs arrive 415 ps after the mean
clock arrival at the registers, about 415 ps later still, which leaves no
time for the enable logic and the gate's setup.

At idle (the clock running, no allocation, branch, flush, training, probe
data or AGU traffic, and AXI quiet) only the input valid registers, the
gate enables and the AXI state machine toggle.

Scan
----

Every flip-flop is a scan flip-flop. There are 16 chains, stitched by
location after global placement: one for the ``axi_clk`` registers and 15
balanced for ``clk``. No chain crosses a clock or ends on a synchronizer's
first stage. In ``test_mode`` the reset synchronizers are bypassed and the
clock gates are opened by ``scan_en``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 833 ps
     - core clock pin, one tree
   * - ``axi_clk``
     - 1666 ps
     - its own pin; ``clk`` divided by two in the core's clock
       controller, rising edges aligned with ``clk`` at the pins

The core clock runs at 1.2 GHz in a 3:4 ratio to the 1.6 GHz DDR5-6400
controller clock. The constraints declare ``axi_clk`` as a clock generated
from ``clk`` by division by two, so every path between the domains is timed
as a synchronous path of one ``clk`` period. There is no asynchronous clock,
and the only asynchronous inputs are the two reset pins.

The 33 macros hang on the register tree of ``clk``, not on a tree of their
own, so that macro and flip-flop arrivals match. The ``axi_clk`` tree is
balanced to the ``clk`` tree at the registers that cross between them.

In scan shift mode (``shift``) both clocks run at 10 ns, ``scan_en`` is high
and ``test_mode`` is high.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The tree is held to these figures at SS, TT and FF in both modes, on the
final layout with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - insertion, mean arrival at the ``clk`` registers
     - 475 ps
     - 350 ps
     - 280 ps
   * - arrival of every ``clk`` and ``axi_clk`` register and macro clock
       pin about that mean
     - +-41.7 ps
     - +-41.7 ps
     - +-41.7 ps
   * - clock-pin slew at registers, macros and clock gates
     - 65 ps
     - 55 ps
     - 50 ps

Port budgets count from the mean clock arrival at the registers, and
sign-off holds the registers on port paths to 5% of the period about that
mean. We hold every register to the same window (41.7 ps of 833 ps), so
that any register can take a port path and the skew inside the block stays
inside what hold repair covers. The window bounds the tree, so it is the
same in shift mode, where the clocks are slower.

Below the root clock-gate buffer the launch and capture clocks of a path
diverge, and the 5% derate on each costs setup and hold 10% of that
divergent insertion. Holding the cost to the tree builder's 30 ps skew
target bounds the divergent part to 300 ps, which with the trunk of about
175 ps from the pin to the root-gate buffer gives 475 ps at SS. TT and FF
scale by the ratios of run 5 (0.737 and 0.588).

Sign-off allows 60 ps of clock-pin slew at TT. We keep 5 ps of that for
the difference between the flow's extraction and sign-off's (sign-off read
52.5 ps where the flow read 50.7 ps in run 5), and scale SS and FF by the
ratios of run 5 (1.19 and 0.91).

The tree is built in this order: each macro gate with its buffer at its
macro clock pin and a buffer in front of the gate's clock pin (a buffer
beside the pins of a macro without gates), the root clock gates at the middle of the registers on one buffer of
their own, each leaf clock gate from synthesis at the middle of the
registers that it clocks, where registers that span over 40 um (width plus
height) are split in halves until each group fits and each group gets a
copy of the gate with the same enables, the tree, the next size (``ICGx2``) for a leaf
gate whose output slew is over 30 ps at SS on the placement's estimate,
delay buffers behind the root gates that keep their branches as the
builder timed them, and a delay chain on ``axi_clk`` that
brings its registers to the ``clk`` registers' mean.

Timing is signed off at SS (0.63 V, 100 C) for setup and hold, and at FF for
hold, with 25 ps setup and 8 ps hold uncertainty and 5% on-chip variation,
10% on the macros, whose views are typical only. Every figure that rests on
the macro views is an estimate.

Floorplan
---------

The block is a landscape rectangle with a width of 1.6 times its height.
The core is sized so that standard cells and macros fill 62% of it at the
floorplan. With 13,311.6 um2 of cells in the frozen netlist and 18,960.5 um2
of macros (24 x 16.72 x 42.0 um and 9 x 8.36 x 28.0 um), the core is
288.58 x 180.36 um, rounded to the site and row grid. A 2.16 um margin on
every side makes the die 292.896 x 184.680 um (54,092 um2). This outline is
fixed from RTL freeze on (run 5 of the run table).

::

                     N: alloc_*, br_*, flush_*
     +---------+---------------------------------------+---------+
     |   CK    |  LHT 0-7, four facing pairs           |  APT    |
     |  APT    +---------------------------------------+  4-7    |
     |  0-3    |                                       |  two    |
     |  two    |  lanes, hashes, both crossbars,       | stacked |
   W | stacked |  in-flight table, training, probe     |  pairs  | E
     |  pairs  |  arbiter, AXI registers at the west   |         |
     +---------+---------+-----------------+-----------+---------+
     | APT 8-11, 2 pairs | VB 0-3, pairs   | APT 12-15, 2 pairs  |
     |                   | two high        |                     |
     +-------------------+-----------------+---------------------+
            S: probe_req_*, probe_rsp_*, agu_*, fwd_*, train_*

Every macro pin lies on the left long edge on M4, so macros are placed in
facing pairs, one of them mirrored, around a 10 um pin channel. A pair of
256x64 macros is 43.44 x 42 um and a pair of 64x64 macros 26.72 x 28 um.
Each macro keeps a 2 um halo, and groups keep at least 4 um between them.
In the side columns the pairs stack two high, so that every pin faces a
channel. In the west column the two pairs stand 0.48 um apart, the M4
spacing from the macros' wide blockages. In the east column they stand
20 um apart, and the two levels of value-buffer pairs 10 um apart, because
a pin channel that opens only towards another macro overflowed global
routing there (run 5): the gaps give each channel a mouth towards the core.

* The LHT row lies on the north edge under the allocation pins, so that the
  E2 address crossbar starts next to the lanes.
* The checkpoint macro sits at the top of the west column under the branch
  and flush pins.
* The value buffer sits at the middle of the south edge. The ``agu_`` and
  ``fwd_`` pins of pipe p lie below bank p, because the AGU address goes
  from the pin straight to the macros' read address, and the
  ``probe_rsp_`` pins lie in the middle of the group.
* The lanes, crossbars, in-flight table, training and probe arbiter fill
  the centre. Each ``lap_apt_update`` is held in its bank pair's pin channel,
  with free area kept there for the late change.

Signals use M1 to M7. Routing over the macros uses M5 to M7, because the
views block M1 to M4. M8 and M9 carry only the power mesh.

Power grid
----------

The block is fed from flip-chip bumps over it. The grid has M1 rails with M2
followpins, M5, M6 and M7 straps, and M8 and M9 straps at the layers'
widest, which are the block's supply pins. The macros get M5 straps across
their M4 supply stripes, which meet the core's M6.

The static drop is held to 3% of the supply per rail at TT (21 mV of
0.7 V). We aim at 2.5% (17.5 mV), so that the late change keeps the limit.

Load
~~~~

Sign-off counted 278.6 mW on run 5: 226.6 mW in the macros and 52.0 mW in
standard cells, or 398 mA per rail and 5.2 W/mm2 on average. Its macro
figure is the macros' Liberty internal power (136.6 mW) plus the
specification's estimates of 3.0 mW per 256x64 and 2.0 mW per 64x64 macro
(90 mW). The estimates alone would give 142 mW, so the grid is designed for
about twice the load that we expect. Over a 256x64 macro the density is
12.4 W/mm2 (8.7 mW on 702 um2), and the value-buffer row and the
checkpoint macro show the worst drop.

Feed points
~~~~~~~~~~~

The bumps stand on a 30 um square lattice centred on the die, with VDD and
VSS alternating, so each rail has 30 bumps and its nearest bump of the same
rail lies 42.4 um away. A bump carries 13.3 mA on average. Its 16 um pad
joins every M9 strap of its rail under it, which sign-off sees as a source
point every 2 um along each such strap (16 points a bump). The chip must
connect every bump of this lattice.

Layers
~~~~~~

Sheet resistances are sign-off's: 0.40 ohm/sq on M7 to M9, 0.38 on M6,
0.46 on M5, 0.83 on M2 and 1.27 on M1. A strap layer with a share f of its
area on one rail conducts like a sheet of 0.40/f ohm/sq along its straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps per rail
     - Share of the layer
     - Along the straps
     - Drop budget
   * - M8, M9
     - 2.0 um every 6.0 um (1.0 um apart, the spacing rule for wide wires)
     - 67% (33% a rail)
     - 1.2 ohm/sq
     - 1.0%
   * - M7
     - 0.544 um every 10.8 um
     - 10%
     - 8.0 ohm/sq
     - 0.4%
   * - M6
     - 0.288 um every 4.32 um
     - 13%
     - 5.7 ohm/sq
     - 0.3%
   * - M5
     - 0.12 um every 2.16 um, over the macros too
     - 11%
     - 8.3 ohm/sq
     - 0.2%
   * - M1, M2
     - 0.018 um rails on every row edge
     - rails
     - 28 ohm/um together
     - 0.1%
   * - vias V1 to V8
     - arrays at every crossing of a rail's straps
     -
     -
     - 0.5%

The M8 and M9 budget is the spreading from a pad: with I the current of a
bump, R the mesh's 1.2 ohm/sq, a = 8 um the pad's radius and b = 24 um the
radius of a bump's share of the die, the drop is about
I R / (2 pi) ln(b/a) = 2.8 mV, or 0.4%, on average, and about 2.5 times that
under the value buffer. An M7 segment carries a macro's current for up to
3 um to the nearest M8 strap (1.2 mA under a 256x64 macro, 0.74 ohm/um,
2.5 mV at most). M6 and M5 carry it across at most half their pitch. A
standard-cell rail carries 1.3 uA between M5 straps, a few microvolts.

M7 also routes signals. Its straps take 10% of its tracks, as in run 5,
where global routing used 49% of the rest. Straps every 5.4 um took the
drop from 2.17% to 1.79% on the run 5 layout, but left 482 router
violations on M6 and M7 in run 6, so M7 keeps the 10.8 um pitch.

Trials on the run 5 layout, with sign-off's power and drop checks:

.. list-table::
   :header-rows: 1

   * - Grid and feed points
     - VDD
     - VSS
   * - run 5: 1.6 um M8 and M9 straps every 25 um, 24 VDD and 18 VSS bumps
       on a 50 um pitch, one point each
     - 25.98%
     - 20.19%
   * - 2.0 um M8 and M9 straps every 5 um, same bumps
     - 2.75%
     - 4.09%
   * - 2.0 um every 6 um, 16 um pads on a 36 um lattice (20 a rail)
     - 2.10%
     - 2.10%
   * - same, 30 um lattice (30 a rail), M7 every 5.4 um
     - 1.79%
     - 1.64%
   * - same, 30 um lattice, M7 every 10.8 um (the design)
     - 2.17%
     - 2.06%
   * - same, 25 um lattice (42 a rail), M7 every 5.4 um
     - 1.44%
     - 1.33%

The block's share of the drop is the whole 3%, because it is flat and the
chip grid above the bumps is outside it.

Timing budget
-------------

At SS a cycle of 833 ps leaves 808 ps after the 25 ps uncertainty, less 5%
derate on cells and wires and 10% on the macros. The macros' clock to
output is 218 ps in their typical view, 240 ps with the derate, and their
setup and hold are 50 ps, 55 ps with the derate.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Budget
   * - 0
     - allocation pins (415 ps) to the E1 registers through the context and
       LHT hash
     - 390 ps
   * - 0
     - AGU pins (330 ps) to the value-buffer macros' read address
     - 420 ps
   * - 1 (E2), 4 (E5)
     - lane register, bank arbitration, address crossbar across up to
       150 um, macro setup
     - 750 ps
   * - 2 (E3), 5 (E6)
     - macro output, 8:1 or 16:1 data crossbar back to the lane
     - 570 ps
   * - 6 (E7)
     - tag check, probe arbitration, probe request register, then 375 ps
       outside
     - 430 ps to the pin

Long paths are cut in the RTL, not by exceptions. The only exceptions are
the bounds on the two asynchronous reset pins.

Area, cells and power
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - 24 table banks with queues and rules
     - 41,000
   * - in-flight table
     - 26,000
   * - training
     - 5,400
   * - 4 lanes
     - 6,600
   * - 4 value-buffer banks
     - 7,800
   * - control, registers, path history, probe arbiter
     - 3,000

These are the synthesized counts of the first full netlist (about 89,000
cells with four lanes). Layout adds hold buffers at every macro input, taps
and repair, about 12% more cells. SLVT cells stay at 28% or fewer.

Standard-cell power with the clock running, no allocations and the AXI port
quiet is at most 15% of the power under the sustained workload. The idle
figure comes mostly from the clock tree above the root gates, since the
table groups, lanes and in-flight table are gated near the clock root when
their ports are idle. Macro power is counted apart.
