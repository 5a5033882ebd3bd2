Run 3: RTL closed to the clock at synthesis
===========================================

Commit 0cf99e1. Each failing path of run 1 was cut in the RTL, keeping the
ports' behaviour or moving an internal action by a stated edge in the
specification:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - Change
   * - record port to value-buffer write enable
     - -194 ps (placed)
     - a 4-cycle delay line beside each probe port gives the pipe
   * - allocation ports to record writes and leaf gates
     - -130 to -162 ps (estimate)
     - records and value-buffer rows written at E2 from the E1 registers
   * - counter gate enable
     - -199 ps (estimate)
     - events registered before the adders, counters one edge later
   * - allocation ports to the flush kill
     - -168 ps (placed)
     - kill bounds from registers
   * - AGU index to the row flags
     - -240 ps (ideal clocks)
     - row-flag select in cycle 1 from the registered index
   * - table bank queue word and oldest pointer
     - -166 to -171 ps (estimate)
     - reading slot registered, kill test per training port

Synthesis then met 833 ps in its own estimate with 1 ps to spare, at 91,611
cells (9.2% SLVT). Placement gave::

   setup at SS: WNS -54.1 ps, TNS -335.6 ps
   utilization: 66.3% of the core, taps and macros included
   cells: 101389 without taps, 6.7% SLVT

The remaining 17 failing endpoints are the APT grant into the lanes' E5
valid (-54 ps), the bank-drop events into the counters' pending registers
(-46 ps), the value-buffer data macros' write enable (-37 ps) and the APT
queues' oldest pointers (-23 ps). The target of about -42 ps is missed by
12 ps. Run 4 closed it.
