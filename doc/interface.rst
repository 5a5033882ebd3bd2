Lepus-LAP Interface
===================

Lepus-LAP sits beside the load pipes of one core. Rename sends it every
load with its PC and load-queue (LQ) index, branch targets and flushes. It
answers with early L1D probes for loads whose address it predicts with
confidence, keeps the returned data, and forwards that data when the AGU
computes the same address. Completed loads train it. This note gives
everything that is visible at the ports and registers. The pipeline and
tables behind them are described in the Lepus-LAP Specification.

Cycle numbers below count rising edges of ``clk``. "Cycle n" is the clock
period that ends with edge n+1, so an input presented in cycle n is sampled
at edge n+1, and a registered output updated at edge n is seen during
cycle n.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 833 ps.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``axi_clk``
     - in
     - AXI clock, ``clk`` divided by two outside the block, rising edges
       aligned with ``clk`` at the pins. Every path between the two clocks
       is synchronous.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous at the pin.

Each reset passes a two-stage synchronizer in its own clock domain and then
acts synchronously. The registers of a domain take their reset values at
every rising edge of its clock from the third at which the reset pin is
sampled low up to and including the second at which it is sampled high,
except the core's copies of CTRL and THRESHOLD, which follow the AXI
registers at every ``clk`` edge, in reset too.
The minimum assertion is 4 cycles of its own clock, so that the reset acts
at four edges with the clock gates forced open: two edges clear every
register and the two-stage synchronizers of the clock gates' enables, and
two more leave margin for the pin's asynchronous edge. In ``test_mode`` the
synchronizers are bypassed.

No port accepts a transfer while the logic behind it is in reset. Inputs
presented in that time are ignored, ``probe_req_valid`` and ``fwd_hit`` are
low, and the AXI ready and valid outputs are low.

Rename and branches (north edge)
--------------------------------

All inputs, sampled at the rising edge of ``clk``. Port p of a vector uses
bits [48p+47:48p] of ``alloc_pc`` and [7p+6:7p] of ``alloc_lqid``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``alloc_valid``
     - 4
     - Allocation of one load on port p. Port p feeds load pipe p. Ports
       are in program order, port 0 oldest.
   * - ``alloc_pc``
     - 4 x 48
     - Load PC.
   * - ``alloc_lqid``
     - 4 x 7
     - LQ index of the load. The LQ has 128 entries and holds at most 127
       loads.
   * - ``br_valid``
     - 1
     - A branch, in program order after every allocation of the same cycle.
   * - ``br_tag``
     - 6
     - Checkpoint tag of the branch.
   * - ``br_target``
     - 4
     - Target bits of the branch, shifted into the path history.
   * - ``flush_valid``
     - 1
     - A flush after a mispredicted branch.
   * - ``flush_tag``
     - 6
     - Checkpoint tag of the mispredicted branch.
   * - ``flush_lqid``
     - 7
     - First flushed LQ index.
   * - ``flush_target``
     - 4
     - Corrected target bits of the branch.

Input budget: 415 ps after the clock at the block's registers.

Load/store unit (south edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``probe_req_valid``
     - out
     - 2
     - Probe request on probe port q, registered.
   * - ``probe_req_addr``
     - out
     - 2 x 45
     - Predicted address [47:3].
   * - ``probe_req_lqid``
     - out
     - 2 x 7
     - LQ index of the predicted load.
   * - ``probe_req_ready``
     - in
     - 2
     - The L1D accepts the request in this cycle.
   * - ``probe_rsp_valid``
     - in
     - 2
     - Probe data on probe port q.
   * - ``probe_rsp_lqid``
     - in
     - 2 x 7
     - LQ index of the probe.
   * - ``probe_rsp_data``
     - in
     - 2 x 64
     - The 8-byte word at the probed address.
   * - ``agu_valid``
     - in
     - 4
     - Address computed by the AGU of pipe p.
   * - ``agu_addr``
     - in
     - 4 x 45
     - Address [47:3].
   * - ``agu_lqid``
     - in
     - 4 x 7
     - LQ index of the load.
   * - ``fwd_hit``
     - out
     - 4
     - The buffered word of pipe p's AGU check is forwarded, registered.
   * - ``fwd_data``
     - out
     - 4 x 64
     - Forwarded word, zero when ``fwd_hit`` is low.
   * - ``train_valid``
     - in
     - 4
     - A completed load on training port t.
   * - ``train_lqid``
     - in
     - 4 x 7
     - LQ index of the load.
   * - ``train_addr``
     - in
     - 4 x 45
     - Its address [47:3].
   * - ``train_pc``
     - in
     - 4 x 40
     - Its PC [41:2].

Port q of a vector uses bits [Wq+W-1:Wq], W being its width per port.

Budgets: probe request 375 ps out, probe data 375 ps in, AGU 330 ps in,
hit and data 375 ps out, training 375 ps in.

Probe handshake
~~~~~~~~~~~~~~~

A probe request is offered for exactly one cycle. It is accepted if
``probe_req_ready`` of its port is high in that cycle, and otherwise
dropped and counted. The block never holds a request, because a later probe
would reach the value buffer after the load's AGU check. The L1D must
answer an accepted probe exactly 4 cycles after acceptance on the same
probe port (a request accepted in cycle n returns in cycle n+4), or not at
all. The block pairs each answer with the probe accepted on the same probe port
4 cycles before. It discards an answer with no such probe or with another
LQ index, and an answer whose row is no longer pending for that LQ index.

Forwarded data is a prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has no store or invalidation input. A word read by a probe stays
in the value buffer until the LQ index is allocated again, even if a store
of this core or a write of another core changes the location between the
probe and the AGU check. The load/store unit must treat ``fwd_data`` as a
speculative value: it keeps the accepted probes' addresses and ignores a
hit whose line was written or invalidated after the probe was accepted, or
it verifies the value before the load retires.

AXI4-Lite (west edge)
---------------------

A 32-bit AXI4-Lite slave on ``axi_clk`` with a 12-bit address: the five
channels ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*`` and
``s_axi_r*``, without protection signals. Budget 750 ps each way.

Every ready and valid output comes from a register. The ready outputs are
low in the first cycle after the AXI reset and follow these rules from the
next edge.

* ``s_axi_awready`` is high while no write address is held and no write
  response is pending. ``s_axi_wready`` is high while no write data is held
  and no write response is pending. Address and data may come in either
  order or together.
* In the cycle after both are held, the register is written at the next
  edge, and ``s_axi_bvalid`` rises at that edge. It stays high until
  ``s_axi_bready``.
* ``s_axi_arready`` is high while no read response is pending. At the edge
  that accepts a read address, ``s_axi_rdata`` and ``s_axi_rresp`` are
  loaded and ``s_axi_rvalid`` rises. It stays high until ``s_axi_rready``.
* A read returns the register's value from before the edge that accepts it.
  A write and a read of one register at the same edge therefore return the
  old value, and a read accepted at any later edge returns the new one.
* A response is OKAY (0) for a mapped address and SLVERR (2) otherwise. An
  address with bits [1:0] not zero is unmapped. Writes to unmapped or
  read-only addresses change nothing.
* ``s_axi_wstrb`` selects the bytes written.
* ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` keep their values
  until the next response is loaded, and are 0 after reset.
  ``probe_req_addr`` and ``probe_req_lqid`` are 0 while
  ``probe_req_valid`` is low.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x7
     - [0] predict enable, [1] probe enable, [2] forward enable
   * - 0x004
     - THRESHOLD
     - RW
     - 0x0203
     - [2:0] LHT confidence threshold, [10:8] APT confidence threshold
   * - 0x008
     - INVALIDATE
     - RW
     - 0x0
     - write [0] = 1: start an invalidate. Read [0]: busy
   * - 0x00C
     - INFO
     - RO
     - 0x4C41_000n
     - [3:0] number of prediction lanes, [31:16] 0x4C41
   * - 0x010
     - LOOKUPS
     - RO
     - 0
     - allocations that took a lane
   * - 0x014
     - LANE_DROPS
     - RO
     - 0
     - allocations that found no lane
   * - 0x018
     - BANK_DROPS
     - RO
     - 0
     - lookups dropped at LHT or APT bank arbitration
   * - 0x01C
     - PROBES
     - RO
     - 0
     - accepted probes
   * - 0x020
     - PROBE_DROPS
     - RO
     - 0
     - confident predictions not granted, or met a low ready
   * - 0x024
     - HITS
     - RO
     - 0
     - AGU checks forwarded
   * - 0x028
     - MISMATCHES
     - RO
     - 0
     - AGU checks that met a valid row of their LQ index with another
       address
   * - 0x02C
     - TRAIN_DROPS
     - RO
     - 0
     - LHT and APT updates dropped, each counted
   * - 0x030
     - FLUSH_KILLS
     - RO
     - 0
     - in-flight records cleared by flushes

Bits outside the fields read 0 and are ignored on write.

CTRL and THRESHOLD live in the AXI domain. The core domain uses registered
copies, updated at every ``clk`` edge, so a write performed at an AXI edge
takes effect in the core from the next ``clk`` edge on. A cleared predict
enable keeps allocations out of the lanes without counting them. A cleared
probe enable makes no prediction a probe candidate. A cleared forward
enable keeps ``fwd_hit`` low. Training goes on for every load that took a
lane, so a load allocated while predict enable is cleared is not trained.

The counters live in the core domain, are 32 bits wide, wrap, and are
cleared only by the core reset. Each counts its events at the edge named in
the Lepus-LAP Specification, section Counters. A read loads the counter's
value from before the accepting edge.

INVALIDATE starts a walk that clears every LHT and APT entry. The request
is a level in the AXI domain, set by the write and cleared when the core
acknowledges the finished walk. Busy reads 1 from the write until the
acknowledge has been seen and dropped. A write while busy is ignored.

Where requests meet
-------------------

Each case below gives the outcome. Where none is given, the order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes look up one LHT or APT bank in one cycle
     - The lower lane wins. A losing lane that reads the same row shares
       the read, and any other loser drops its prediction and is counted in
       BANK_DROPS.
   * - A lookup and a queued update on one bank
     - The lookup wins unless the queue is full or its oldest entry has
       waited 8 cycles. Then the update wins. A forced write drops every
       lookup of the bank, and a forced read is shared by the lookups of its
       row and drops the others. Each drop is counted.
   * - Two updates to one row
     - If the tags match they merge, each taking its delta from the address
       before it. With another tag the later update is dropped.
   * - Two training ports on one bank in one cycle
     - The lower port enters the queue, the others are dropped and counted.
   * - A probe response and an AGU check on one value-buffer row
     - The check sees the response when the data is written at the edge at
       which the check's address is sampled, or earlier.
   * - Allocation, probe acceptance and probe data on one value-buffer row
       at one edge
     - Allocation wins, then acceptance, then the data.
   * - A response for a flushed load
     - Written only if its row is still pending for the same LQ index. If
       rename has allocated the index again, that allocation has cleared the
       row and the response is discarded.
   * - Allocation and flush in one cycle
     - The allocations are taken first and advance the allocation tail, and
       the flush then kills them if they lie in its range. They are dropped
       from prediction in any case.
   * - Branch and flush in one cycle
     - The flush wins and the branch is ignored.
   * - A branch in the cycle after a flush
     - It shifts into the restored history, and its checkpoint holds that
       history.
   * - Invalidate against training and lookups
     - From the walk's first edge, lanes, queues, in-flight records and
       value-buffer rows are cleared. Allocations and training presented
       while the walk runs are dropped and counted.
   * - An AXI write and read of one register
     - A read accepted at the edge of the write returns the old value.
   * - Two probe ports answered for one pipe at one edge
     - Cannot happen: at most one probe per pipe is accepted in a cycle and
       the L1D latency is fixed.

Reset of one domain alone
-------------------------

``rst_n`` alone clears the core domain: lanes, path history, allocation
tail, in-flight records, queues, value-buffer rows and counters. The LHT and
APT are cleared by a walk that starts when the reset ends. A request from
the AXI domain that is still set is served by that walk and acknowledged at
its end. AXI registers and transfers go on unchanged, and a counter read
during the core reset returns 0.

``axi_rst_n`` alone clears the AXI domain: CTRL and THRESHOLD return to
their reset values, the core sees them from its next edge, a transfer in
progress is abandoned without a response, and an invalidate request is
withdrawn. A walk already running completes, and its acknowledge is
dropped once the core sees the request low. No walk starts because of the
AXI reset.
