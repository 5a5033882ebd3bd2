Lepus-LAP Design Review
=======================

The plan was reviewed before any design work, from the requirements and the
plan alone, by reading concrete cases through it: ordinary operation, limits
and mode changes, and budgets. A second reading of the plan added cases 15
to 17, and our own reading during the specification added case 18. The
late change to the APT replacement rule got the same review before its
patch, against the requirements and the specification, which added cases
19 to 24. The project's clock check on the late change's layout added case
25. The plan of release 1.2 (power recovery) got the same review before
its work, against the requirements, the RTL, the macro views and the
testbench, which added cases 26 to 33. Each
row gives the failing case, its severity, the change to the plan and the
test or run that covers it. Bench runs are named by their plusargs
(``test=...``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Training rehashed the PC with the history of its own time, not the
       one the load was looked up with, and trained an unrelated LHT row.
     - serious
     - The in-flight record keeps the load's 16-bit context from E1, and
       training rehashes with it.
     - ``test=review``: a load trained after several branches trains the
       row it was looked up in.
   * - 2
     - APT confidence was judged by the AGU match, which exists only for
       loads that already probed, so an entry at confidence 0 never rose.
     - serious
     - Training judges the prediction itself. The plan kept a 16-bit fold
       of the predicted address for this. We read the APT entry in a
       read-modify-write instead (case 18), so training compares the full
       stored address.
     - ``test=review``: a repeating address pattern of period three probes
       from its 14th occurrence on.
   * - 3
     - A probe queue delayed candidates past cycle 7, after the load's AGU
       check.
     - serious
     - No probe queue. A candidate not granted at E7, or meeting a low
       ready, is dropped and counted.
     - ``test=conflict``: three and four candidates per cycle, ready low for
       one cycle.
   * - 4
     - One value-buffer bank could get two writes in a cycle, and a
       response could not find its bank. A lost write left a row valid over
       another load's data.
     - serious
     - At most one probe per pipe per cycle, a fixed L1D latency of 4
       cycles, LQ index bit 6 kept per row, the response registered before
       its lookup. The plan kept the port in the in-flight record. We keep
       the pipe and LQ index of each accepted probe in a 4-cycle delay line
       beside its probe port instead, which removes a 128-entry read from a
       critical path.
     - ``test=conflict``: back-to-back probes and responses for one pipe,
       responses for LQ indices 64 apart.
   * - 5
     - Group clock gates opened one cycle after the first transfer after
       idle needed its clock, so the first AGU check compared stale state.
     - serious
     - The registers that capture the ports run outside the group gates,
       and each group's enable includes them, so the group clock runs from
       the next edge on. A hit needs the row's valid flop. The plan's
       same-cycle port valid in the root enable could not meet timing.
     - ``test=review``: one allocation and one AGU check after idle cycles.
   * - 6
     - An invalidate toggle flipped under a reset of one domain, and a walk
       raced queued training.
     - serious
     - Level request and acknowledge, each reset clearing only its own
       side, the core reset starting a walk, and the walk emptying queues,
       records and lanes at its first edge.
     - ``test=axi`` and ``test=reset``: each reset alone before, during and
       after a walk, and a walk started with full write queues.
   * - 7
     - LHT bandwidth did not close: four read-modify-write updates need
       more bank cycles than four lookups leave.
     - serious
     - A training read shares a lookup's read of its row, updates to one
       row merge in the queue, and a full queue wins over a lookup.
     - ``test=open``: single-load loop; ``test=workload`` reports the drop
       counters.
   * - 8
     - The sketched floorplan overran the outline once pin edges, channels
       and halos were counted.
     - serious
     - Facing pairs around 10 um pin channels, side columns stacked two
       high, value buffer in pairs stacked two high, 2 um halos, a core
       rederived with hold buffers counted.
     - Floorplan run with all 33 macros placed legally, and its picture.
   * - 9
     - Two loads with equal deltas shared an APT entry.
     - minor
     - The APT tag hashes the PC with the context.
     - ``test=review``: two constant-address loads in one loop, with a branch
       between them.
   * - 10
     - The APT hash at E4 used the live history, which could hold younger
       branches.
     - minor
     - Each lane carries its own context from E1.
     - ``test=review``: a branch in the cycle after an allocation.
   * - 11
     - A flush did not kill loads already in the lanes.
     - minor
     - Every lane stage compares its LQ index with the flushed range.
     - ``test=flush``: a flush in each cycle E1 to E7 of a flushed load.
   * - 12
     - A flush whose first index equals the allocation tail was ambiguous.
     - minor
     - The LQ holds at most 127 loads, so that flush kills nothing.
     - ``test=review`` and ``test=flush``: a flush of zero loads.
   * - 13
     - The AGU budget was stated as 503 ps.
     - minor
     - About 420 ps to the read address once uncertainty and the derated
       setup are taken off, and each bank placed above its pipe's pins.
     - Placed timing of the AGU path.
   * - 14
     - Every macro input needs about 63 ps of hold at FF, which the cell
       estimate left out.
     - minor
     - Write masks tied high, hold buffers counted in the outline.
     - Hold at FF after the clock tree.
   * - 15
     - A store that commits between the probe and the AGU check leaves the
       old word in the value buffer, and it is forwarded.
     - serious
     - The forwarded word is a prediction: the load/store unit tracks
       accepted probes and ignores a hit whose line was written after the
       probe, as the Lepus-LAP Interface states.
     - ``test=open``: the bench's load/store model rejects the stale hit.
   * - 16
     - Root clock gates opened only by traffic stayed closed through reset
       and an idle invalidate, so tables were not cleared.
     - serious
     - Every group's enable includes the synchronized reset and the walk.
     - ``test=open``: a core reset and an invalidate with every port idle,
       after which a load first probes at its 8th occurrence again.
   * - 17
     - In a single-load loop a lookup wins the LHT bank every cycle, so the
       merged update never writes.
     - serious
     - Each queue entry has an age, and at 8 cycles its read or write wins
       the bank and that cycle's lookups are dropped.
     - ``test=open``: single-load loop at one iteration a cycle becomes
       confident and probes at least every second cycle.
   * - 18
     - The late replacement rule needs the stored tag, address and
       confidence of the APT entry, which a plain write does not have.
     - serious
     - The APT update is a read-modify-write through the same queue as the
       LHT, with the rule in ``lap_apt_update`` beside each bank.
     - ``test=review`` and ``test=workload``, and the late change itself.
   * - 19
     - The late rule read "confident" as a confidence above 0, apart from
       the probe rule, so an entry that no longer probes still held its row
       against every other load.
     - serious
     - An entry is kept on a tag miss when it is valid, above confidence 0
       and at least the APT threshold (the core copy), so
       ``lap_apt_update`` takes the threshold. At threshold 0 an entry at
       confidence 0 still probes but is replaced.
     - ``test=apt_keep`` of the late change, also run by ``test=review``:
       at thresholds 0, 1, 2 and 7 a confident entry keeps its row down to
       the lowest kept confidence, and the other load takes it at the next
       training.
   * - 20
     - The rule was to change in one ``lap_apt_update`` per APT bank, but
       each bank has three, one on the macro output and one for each queue
       slot's pending input, 48 in all. A slot left on the old rule
       replaces a confident entry.
     - serious
     - All 48 instances (``u_update_read``, ``u_update_slot0`` and
       ``u_update_slot1`` of ``apt[N].u_bank.apt_rule``) take the threshold,
       and the layout's patch finds all 48 by query.
     - ``test=apt_keep``: in each of the 16 APT banks two rows take both
       queue slots, so that every instance applies a kept and a replacing
       miss.
   * - 21
     - Merged inputs of one queue entry were taken to be all hits or all
       misses, but a run of kept misses can be followed by one replacing
       miss and then hits.
     - serious
     - The inputs of an entry are applied in the order in which they
       entered, each to the word that the one before left.
     - ``test=apt_keep``: (U, AU, 0) with two merged (T, A1) gives
       (T, A1, 1), (U, AU, 1) with merged (T, A1) and (T, A2) gives
       (U, AU, 0) and then (T, A2, 0), and a kept and a replacing miss
       merged in one entry.
   * - 22
     - Every training that reached the APT queue was to write its row, but
       a flush or the walk can empty an entry before its write, and merged
       trainings share one write.
     - minor
     - Every entry that is not killed by a flush or emptied by the walk
       writes its row once, and a confident miss writes the entry back with
       confidence - 1.
     - ``test=apt_keep``: trainings whose entry a flush kills leave the row
       as it was, and one flushed after its write has lowered it.
   * - 23
     - The interface gave no outcome for two loads that train one APT row
       with different tags.
     - minor
     - A row in the Lepus-LAP Interface, section Where requests meet: the
       resident at or above the threshold keeps the row and loses one
       confidence per foreign training, and the other load takes it below
       the threshold, or at 0 for thresholds 0 and 1.
     - ``test=apt_keep``: two loads in turn, and confident misses down to
       the replacement.
   * - 24
     - A second input that merges up to the read is held with the word and
       applied at the write or the next merge, so with a threshold in the
       rule the edge of that application is visible at the ports.
     - minor
     - The specification and the model apply a held input at the edge of
       the write or the next merge, with the threshold of that edge.
     - ``test=apt_keep``: the threshold falls from 2 to 1 while an entry
       holds its second input.
   * - 25
     - The late change's threshold register copies were clocked from the
       nearest leaf net of the ungated tree, 26 to 82 um away: the new wire
       took clock pins to 72.7 ps of slew at SS and the copies from -60 to
       +52 ps about the registers' mean, against the specification's 65 ps
       and +-41.65 ps (Lepus-LAP Runs, ECO attempts 2 to 6, attempt 6).
     - serious
     - Each channel's copies get a clock buffer of their own beside a net
       of the ungated tree chosen by its extracted arrival, among nets whose
       registers below can take the load, and a second beside the copies
       past 60 um.
     - ``make eco-check-layout`` on ECO attempt 6: registers -19.9 / +40.7
       ps about the mean and 46.3 ps of slew at SS; it failed on attempt 5.
   * - 26
     - A macro gate enabled by a registered copy of a port valid would be
       one cycle late and lose the first access after idle: an AGU check
       would compare a stale word and could forward it, and the first
       accepted probe would not write its address.
     - serious
     - Each gate takes its pin's own enable of the same cycle. The two
       write pins whose enables come too late for a gate take a register
       of the same cycle that is high whenever the pin is used: the offer
       of a probe to the bank (``probe_req_valid`` with its pipe) for the
       address macro, and the registered response for the data macro.
       No gate takes a registered copy of a port valid.
     - ``test=review``: one allocation after 12 idle cycles is probed in
       cycle 7, its response written and its AGU check forwarded at edge
       2, on pipe 0. The locked bench has this case on pipe 0 only; pipes
       1 to 3 reach the same RTL through their own bank instances, which
       the bench does not exercise after idle (listed in the README).
       ``test=idle`` and the random runs pass on the gated design.
   * - 27
     - Enable timing was underestimated: the gating cell's enable needs
       its setup against the gate's clock, about 80 ps ahead of the macro
       pin at SS, and the value-buffer data write and the late
       ``probe_req_ready`` would miss it.
     - serious
     - Enables budgeted by pin from release 1.1's slack at the macro; the
       two write pins with 9 to 35 ps take register-fed enables from the
       start. The port-fed read enables (AGU valid, flush) had their 1.1
       slack taken by hold buffers that only the macro pin needs; the
       gate's branch of the net stays before them.
     - ``make macro-gates``: placed and routed setup and hold of every
       gate's enable, listed by pin (Lepus-LAP Runs, release 1.2).
   * - 28
     - The group gates' ICGx1 cannot drive a 25 fF macro clock pin within
       the slew targets.
     - serious
     - ``lap_macro_gate``: ICGx2 and a BUFx12f for the pin. The tree
       builder counts the time behind the gate and buffer, so the macro
       pin is balanced; a buffer beside each gate's clock pin keeps a lone
       gate in a pin channel off a long leaf net (67.9 ps of slew on run
       18 without it).
     - ``make finish`` clock reports: macros and macro clock gates
       reported apart, at SS, TT and FF (Lepus-LAP Runs, release 1.2).
   * - 29
     - The saving was overstated by counting distinct banks; each APT
       update is a read-modify-write.
     - serious
     - The enables' duty counted from sign-off's workload activity before
       the change, and the standard-cell recovery kept in the job.
     - ``make power-split`` on release 1.1 (Lepus-LAP Runs, release 1.2:
       where the power goes) and on the new layout.
   * - 30
     - The white-box bench watches every ICGx1 and expects the twelve
       group gates; 42 more would fail its idle, workload and open runs.
     - serious
     - The macro gates are ICGx2; the group gates stay ICGx1.
     - ``make function``: the extra bench passes unchanged, with the twelve
       group gates watched.
   * - 31
     - A threshold swap of clock cells would move the register window.
     - minor
     - The swap of the repair stage leaves every cell on a clock net.
     - The repair stage's log counts the swapped cells; the clock reports
       of the final layout.
   * - 32
     - An early macro clock for hold also moves the gate earlier, which
       costs the port-fed value-buffer and checkpoint inputs setup.
     - minor
     - No macro clock was moved early: the hold buffers came under their
       target with delay cells and shorter margins, and the port-fed pins
       keep their balanced clocks.
     - The hold-buffer count by endpoint class (``make hold-buffers``).
   * - 33
     - Gates beside the APT macros would take the free area that the pin
       channels keep for the late change.
     - minor
     - The gates and their buffers stand at the clock pins, on the macro
       edge of each channel, in the channel's group, since the legalizer
       keeps other cells out of a channel's region. The groups hold 26.6 to
       27.1% of their regions in cells on run 27, as in release 1.1.
     - ECO attempt 8 on run 27 closed (1.45% of cells changed, setup +6.3
       ps at sign-off), but ECO attempts 9 to 11, on runs 30 and 31 with
       more hold fixes, failed at the APT 2-3 channel. Release 1.2's hold
       stage adds its one buffer away from that channel, and ECO attempt
       12 on run 32 closed with the patch routed in one call (Lepus-LAP
       Runs, release 1.2). Why the earlier changes broke the route there
       was not found: the channel's mouth is at the router's limit for the
       late change's nets, which the README lists.
