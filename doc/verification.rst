Lepus-LAP Testbench
===================

The testbench ``lepus_lap_tb`` drives the block at its ports and compares
every output in every cycle with ``lap_model``, a cycle-accurate model
written from the Lepus-LAP Specification and the Lepus-LAP Interface. Around
the two it models the rest of the core:

* rename, with its LQ indices and branch checkpoints
* an L1D that answers an accepted probe 4 cycles later or, for a share of
  the probes, not at all
* a memory that gives the word at every address, and stores into it
* AGUs and training ports that replay each load at a scheduled delay
* an AXI master

A run is one test with a seed, named by its plusargs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it drives
   * - ``test=workload``
     - Eight confident loads on all four ports at full rate. Prints the
       throughput and latency figures that the goals read, and the power
       window.
   * - ``test=idle``
     - Reset, the walk, then 2000 cycles with every port quiet. Prints the
       idle power window.
   * - ``test=flush``
     - A flush in every cycle from one before to eight after an allocation,
       empty flushes, a branch in and after the flush cycle, allocations in
       a restore, then random traffic with 6% flushes.
   * - ``test=conflict``
     - Shared and conflicting LHT and APT reads, three and four probe
       candidates, ready low, back-to-back probes on one pipe, LQ indices
       64 apart, probe data and AGU check on one row around one edge.
   * - ``test=axi``
     - Reset values, handshake orders and gaps, strobes, unmapped and
       read-only addresses, a read at the edge of a write, the invalidate
       walk, a walk started with full queues.
   * - ``test=reset``
     - A random start, each reset alone and both together in mid-traffic,
       resets around and during walks, AXI resets in every cycle of a
       transfer, and the reset release in functional and test mode.
   * - ``test=review``
     - The cases of the Lepus-LAP Design Review.
   * - ``test=open``
     - Stores between a probe and its AGU check, a core reset and an
       invalidate with every port idle, a single-load loop.
   * - ``test=random`` (seeds 1 to 3)
     - 6000 cycles of random allocations, flushes, branches, 90% ready,
       5% L1D misses, CTRL and THRESHOLD writes, register reads, a core
       reset and an AXI reset. Seeds 1 and 3 start from random inputs
       before the first reset, seeds 2 and 3 lower the thresholds.
   * - ``test=corner``
     - Queue and record corners: an LQ index of 67 with context bit 14,
       updates meeting a leaving entry, a confident APT entry hit by a wrong
       address, a flush killing a queue entry as another enters, merged and
       back-to-back APT updates.

Every run except ``test=workload`` and ``test=idle`` sets ``+pin_window``,
which turns every input to its complement an eighth of a period after each
rising edge. Logic that samples a pin at any other time then reads a wrong
value. The two power runs keep their pins steady, because their activity
gives the power figures.

How it checks
-------------

* ``probe_req_*``, ``fwd_hit`` and ``fwd_data`` are compared with the model
  from the first core reset on, and every AXI output from the first AXI
  reset on. A difference prints a ``MISMATCH`` line.
* Every forwarded word is checked against the memory, unless a store
  changed the location after the probe was accepted. The load/store unit
  then ignores the hit, as the Lepus-LAP Interface requires.
* Directed expectations print ``ERROR`` lines: counter deltas, the
  occurrence at which a load first probes, the grant order, walk lengths,
  register values.
* A run passes when its last line is ``BENCH PASS``. Twelve errors, or a
  watchdog of 300,000 cycles, end it with ``BENCH FAIL``.

The class that holds the stimulus writes ordinary variables, and the clock
process copies them to the DUT's pins a quarter period before each rising
edge. Verilator does not re-evaluate logic whose only inputs are written
from a class method, so the DUT reads only the copies. The reset pins and
``test_mode`` are copied too, because in test mode the resets reach the
registers through a multiplexer and no longer through a flip-flop.

Resets and test mode
--------------------

``test=reset`` releases the core reset twice with one allocation in every
cycle from the release on, once in each mode, and reads LOOKUPS and
LANE_DROPS after 300 allocations:

* In functional mode the core leaves reset at the second edge that samples
  ``rst_n`` high, so two allocations fall into the reset and are ignored,
  the walk drops 256 and 42 take a lane.
* In test mode the synchronizers are bypassed, the reset ends at the last
  edge that samples ``rst_n`` low, and 44 take a lane.

The same run then holds ``test_mode`` high through a core reset, six AXI
resets and both resets together in mid-traffic. The model takes each reset
from the pin in test mode and from its two-stage synchronizer otherwise, so
every output is compared cycle by cycle in both modes. ``scan_en`` stays
low, so the clock gates follow their enables (section Scan of the
Lepus-LAP Specification).

With the bypass removed from ``lap_reset_sync`` in a copy of the RTL, the
run fails::

   ERROR cycle 6428: test mode: 300 allocations from the reset release gave 256 lane drops and 42 lookups, expected 256 and 44

Root clock gates
----------------

The root gates decide the idle power target, at most 15% of the power under
load (section Area, cells and power). No port shows whether a gate is
closed. A lane whose gate stays open clocks registers that reload their own
values, because the valid flags are clear and every data register is
enabled by the valid flag of the stage before it. We therefore check the
twelve ``lap_clock_gate`` instances white-box: four lanes, the LHT and APT
groups, the in-flight table, the counters and the four value-buffer banks.

The bench counts idle edges at the pins. An edge is idle when the inputs it
samples carry no allocation, branch, flush, training, probe data, AGU check
or AXI valid, and when, in the cycle before it, the core is out of reset,
no walk is active and no AXI response is pending. This is the idle state of
section Clock gating of the Lepus-LAP Specification.

Once eight idle edges have passed, every gate's ``ENA`` and ``SE`` must be
low. The eight come from the longest chain that a single input starts,
counted from its cycle as cycle 0:

* A lane holds the load up to E6 (section Pipeline), so the lane enable is
  high last in cycle 6 and the lane clock runs last at edge 7.
* The load's probe is accepted at edge 8 (section Probe arbitration).
  PROBES adds it one edge later (section Counters), and at the same edge 9
  the value-buffer bank moves the acceptance from its register into the
  row flags. The enables of the counters and the bank are therefore high
  last in cycle 8, after seven idle edges (edges 2 to 8).
* A training enters its queue at T3, edge 3. With the last lookups gone by
  E5, the queue reads and writes its one or two entries by edge 9.

Over all twelve runs the enables were seen high at most seven idle edges
into a quiet stretch: five for the lanes and the LHT and APT groups, two for
the in-flight table, seven for the counters and the value-buffer banks.

The monitor ``lap_gate_monitor`` reads ``ENA`` and ``SE`` at the falling
edge, while the cell's latch is open. It is defined in the testbench file
but instantiated only in the white-box bench, which adds one file that binds
it to every ``ICGx1_ASAP7_75t_R`` cell. The sign-off bench must keep to the
ports, so it never binds the monitor, and neither does any gate-level run.
The white-box bench is listed as an extra bench of the sign-off
configuration, with ``test=idle``, ``test=workload`` and ``test=open``,
each with ``+gate_check``. That plusarg makes a run fail unless exactly
twelve gates are watched and some idle cycle is checked.

With the enable of lane 3 forced high in a copy of the RTL, every run of
the white-box bench fails, for example ``test=idle``::

   ERROR 229.075 ns: root clock gate lepus_lap_tb.dut.lane[3].u_lane.u_gate.u_icg.gate_monitor enabled after 8 idle edges

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 more in control
logic, the same ones for the same design. Three survived the sign-off bench
of run 5. Two of them change only power, and the third changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - No.
     - Change
     - Outcome
   * - 13
     - ``lane[3].u_lane.u_gate.enable`` stuck at 1 at the ICG's ``ENA``
     - caught by the white-box bench
   * - 30
     - ``e1_valid | ... | e5_valid`` stuck at 1 in the activity of lane 0
     - caught by the white-box bench
   * - 20
     - no reset of ``oldest`` in the APT bank 7 queue
     - equivalent, see below

The check on this testbench gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Benches
     - All
     - Control
     - Survivors
   * - sign-off bench alone
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 13, 20, 30
   * - with the white-box bench
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 20

The bars are 85% and 70%. Only the first row counts at a release.

Release 1.2 adds the macro clock gates to the RTL and keeps this testbench as it
stands (it is locked for the job). The mutant set follows the design, so its
numbers changed. On the release 1.2 RTL the sign-off bench alone, as a release
run counts, catches 27 of 30 (90%; survivors 14, 21 and 31, release 1.1's 13, 20
and 30 under new numbers), and with the white-box bench 29 of 30 (96.7%); it
catches 19 of 20 control mutants (95%) in both, with lines and branches at 100%
(release run of commit d31f2b9 and record run of run 32). Two survive both:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - No.
     - Change
     - Outcome
   * - 21
     - ``apt[0].u_bank.reset_n`` stuck at 1 in the reset of the oldest
       pointer, in the logic of APT bank 7's ``oldest``
     - the case of release 1.1's mutant 20, argued equivalent below
   * - 95
     - ``write_entry`` stuck at 1 in ``walk_active | write_entry``, in the
       logic of ``apt[0].u_bank.sram_enable``
     - survives: the macro reads in cycles where nothing reads its output,
       and its gate opens in them; no port sees it

Mutant 95 changes only power and the read word that no one reads. It would
raise the macros' idle power by one clock pin (about 3.2 mW, over the 5 mW
target of ``make idle-power``), but that check was not run on the mutant, and
the locked bench cannot take a new test; it stays listed in the README.

No port can see mutants 13 and 30 (14 and 31 on the release 1.2 RTL), for the
reason given under Root clock gates: the lane clock runs on, and every lane
register reloads its own value. Only the white-box bench catches them.

Mutant 20 removes the reset of ``oldest``, the slot of the oldest entry,
in the queue of APT bank 7. The valid bits keep their reset. The mutant
changes no output in any cycle, from any start state and for a reset at
any time:

#. Up to the first edge at which the core reset acts, the design and the
   mutant are the same machine in the same state.
#. At that edge both clear the valid bits, and the other queue registers
   load equal values, since the pointers were still equal. The queue is
   now empty in both, and while it stays empty no output of the bank
   depends on the pointer. A forced or idle read or write needs a valid
   entry. The macro is enabled only for the walk or a lookup and then reads
   the walk row or the winning lookup's row. The grants and the drop flag
   depend on the lookups, the update and the walk alone, and ``busy`` is
   the OR of the valid bits.
#. An empty queue moves its pointer at every clocked edge (the oldest slot
   keeps no entry and the other slot is free), so the two pointers stay
   equal or inverted.
#. No entry is made while the reset acts, which clears the valid bits at
   every edge, or during the walk that follows it, since an update is
   dropped while the walk is active (section Invalidate walk).
#. The first update after that finds both slots free. In both machines
   both slots take its row, tag, LQ index, input, age 0 and the waiting
   state (a free slot takes every update's fields), and the entry is made
   in the slot that the pointer does not name, which the pointer names from
   then on. If the pointers were inverted, the design holds the entry in
   one slot and the mutant in the other.
#. The mutant's state is then the design's with the slots swapped and the
   pointer inverted, except in fields that nothing reads: a free slot's
   fields, the second-input register while its flag is clear, the word
   bits above the input while the entry waits or reads (the read result
   replaces the whole word), and ``read_slot`` while no slot reads.
#. The queue logic treats both slots alike. Every slot-indexed term goes
   through the pointer or through a loop over both slots. ``read_slot``
   records which slot started a read, and at most one slot starts a read
   at an edge, because a second entry of a row is made only beside the
   write of the first. A state and its mirror image therefore give the
   same outputs and lead to mirror states at the next edge.

By induction the outputs are equal in every cycle, so no test can catch
mutant 20. The sign-off does not prove this and counts it as a survivor. With
the pointer's reset removed from all 24 queues in a copy of the RTL, every
run passes from all-ones and from a random start, while the pointers end
different from the design's.

Coverage
--------

The runs cover all 677 lines and 280 of 281 branches. The test-mode arm of
``lap_reset_sync`` is covered by ``test=reset``. The branch left is the age
saturation of a queue entry (``lap_table_bank``, the else of
``if (entry_age[4*slot +: 4] != 4'd15)``), which no input can reach:

* An entry that is the oldest has its read forced in the cycle in which its
  age is 8 at the latest, holds its word two edges later, at age 10, and is
  written at the end of that cycle (section Bank arbitration, rules 2 and
  3). A slot that is written takes the free-slot path, so the age logic
  sees 9 at most.
* A second entry fills the queue, and a full queue forces every step of the
  oldest, which leaves within three edges. The younger entry is then 3 at
  most when it becomes the oldest.
* Flushes and the walk only remove entries, and a new entry starts at 0.

The largest age seen over the twelve runs is 9. The sign-off configuration
excludes the branch with this reason, which leaves 675 of 675 lines and 279
of 279 branches.

What is not checked
-------------------

* Scan shift and ``scan_en``. The chains are stitched in the layout and the
  RTL ties ``scan_out`` to 0. The shift is checked on the final netlist by
  the project's own scan check.
* Other lane counts. The sign-off bench may not override parameters, so
  only ``LANES = 4`` runs.
* A flush that names a checkpoint tag that no branch has written. Its
  history is unspecified, and the bench never sends one.
* An L1D answer at another latency than 4 cycles, which the interface does
  not allow. Missing answers are covered.
* The root gates on the netlists and at a release. The white-box bench runs
  on the RTL only, and an extra bench does not count at a release, so
  mutants 13 and 30 survive there. The idle power itself is measured on the
  final netlist by the project's idle-power check.
* Leaf gates from synthesis, which the monitor does not watch.
