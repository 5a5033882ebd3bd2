ECO attempt 1: the late change as an input-side patch on the routed database
============================================================================

The late change (``eco/``) was laid out on run 5's routed database, which
has the same netlist as the closed one, by ``make eco-layout``
(``flow/eco``). The attempt is not closed.

Patch
-----

Resynthesis would rebuild all 48 ``lap_apt_update`` instances (6,580 cells),
which alone breaks the 3% bound on changed instances. The old rule already
gives the new result for a confident tag miss if it sees a hit with a
different address, so the patch sits on each instance's inputs: on a
confident miss the tag inputs take the stored tag and address bit 0 is
inverted. Each instance gets a tag select, the miss compare and the
confident term with the APT threshold (T' = max(T, 1)), about 41 cells, and
the threshold is buffered from the core copy to all 16 banks.

The nets were found from the banks' registers and macro pins through
buffers and inverters, since layout repair had removed the instances' tag
output buffers and 627 cells of the routed repair carry part of their
logic. All 48 instances gave 15 tag bits, 3 address-bit-0 pins and 20 entry
bits.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized
     - 2,010, 0, 0 (1.77% of 113,527 cells; 2.66% with fill)
   * - equivalence of the ECO netlist with the patched RTL
     - EQUIVALENT; a netlist with address bit 0 not inverted does not pass
   * - case table of the patched rule (8,704 cases)
     - pass; the wrong variant fails 1,120
   * - gate-level bench of the patched netlist
     - ``apt_keep``, ``review``, ``random``, ``corner`` and ``workload`` pass
   * - router violations
     - 325 (169 shorts), mostly at the pin channels' edges
   * - setup at SS, global-route estimate
     - -548.6 ps (-318 ps without the threshold paths), closed database
       -87.6 ps on the same estimate
   * - extraction
     - refused (301 layout faults), so no extracted figures

Cause and next step
-------------------

The confident term (four gate levels) and the tag select stand in front of
the rules' tag and address compares, whose paths had 5 to 100 ps of slack,
and the pin channels have no free sites left for the 2,010 cells once the
routed repair has filled them. The next attempt patches the rule at its
internal hit and select nets, behind the compares, so that no compare path
lengthens, and takes fill out of the channels before legalizing. A full
reflow of the patched RTL, for comparison, ended at -136.9 ps of setup.
