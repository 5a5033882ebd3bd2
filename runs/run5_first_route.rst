Run 5: first routed layout and first whole sign-off run
=======================================================

Commit 1858530 (the flow and RTL of every later commit up to the run table's
row 5), built in ``build/flow`` with 8 threads and repeated by ``make ci`` in
a clean clone with the same figures. The block now runs from synthesis to GDS:
clock tree, global routing with repair, detailed routing, repair on extracted
parasitics, fill and the GDS merge.

Routing
-------

The stacked east APT 4-7 pairs had overflowed global routing by 23,234 tracks
(run 2). With 20 um between the two pairs, detailed routing finished with no
violation, but the first routed database missed setup by far::

   setup at SS, extracted: WNS -268.0 ps, TNS -59175.2 ps

The late paths were weak drivers on long, detoured wires: an AO32x1 drove
27.8 fF with a 356 ps slew inside the update logic of APT 0-2, and the AGU
check's hit drove all 64 data registers of its bank. Three changes followed,
each judged on the global routes or the extraction:

* The route stage repairs slew, load, setup and hold again on the global
  routes' parasitics, and the new stage 11_repair runs rounds of repair on
  extracted parasitics. On the same database this took the miss to
  -143.3 ps and TNS to -7.55 ns.
* The forwarded word is registered at every check and gated with the hit at
  the output, so the hit drives one register (RTL, Lepus-LAP Specification,
  section AGU check). Placed setup went from -16 ps to +28 ps.
* That netlist ran short of tracks over the right value-buffer column
  (45 gcell edges, 136% of what detailed routing can fill near
  (172, 22) um), because the pin channels' logic could reach the core only
  over the data macros on M6. The two levels of value-buffer pairs now stand
  10 um apart, and no edge is short any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gap in the east column only
     - All three changes
   * - global route overflow over the 25% reserve
     - 10,894 tracks
     - 9,635 tracks, none short of free tracks
   * - setup at SS on global routes, before and after repair
     - -483.5 / -217.5 ps
     - -444.1 / -117.8 ps
   * - setup at SS, extracted, before and after 11_repair
     - -268.0 ps (no repair)
     - -32.3 / +1.5 ps
   * - hold at FF, extracted
     - -11.7 ps
     - +7.2 ps
   * - router violations
     - 0
     - 0

Clock tree
----------

Insertion at SS is 454 ps, and the clk registers spread from -28.3 to
+60.0 ps about their mean (88.3 ps), against 30 ps at the tree stage. The
hold repair after the tree added 7,488 buffers, the repair on global routes
919 and the routed repair 1,685, and these lengthen some leaves. Clock-pin
slew is at most 60.2 ps at SS and 50.7 ps at TT::

   clk registers           16002    453.7    -28.3     60.0     60.2  apt[2].u_bank.entry_word[37]$_DFFE_PP_/CLK
   axi_clk registers          75    461.8      6.7     10.0     38.4  u_csr.write_address[0]$_DFFE_PP_/CLK
   macros                     42    442.5    -27.1     10.2     42.9  vb[3].u_bank.u_addr_sram.u_macro/rclk

Whole sign-off run
------------------

``signoff run signoff/lepus_lap.toml -j 4`` on this layout (the run's own
verdict lines, trimmed)::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   FAIL  structure    5 of 7 items passed
           fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": s_axi_wdata[11], ...
           fail listed: 2 [[allow]] names that match no finding: constant_output s_axi_bresp[0], constant_output s_axi_rresp[0]
   FAIL  crossings    3 of 4 items passed
           fail other/rst_n: axi_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 25.981 % (at most 3), 182 mV at vb[0].u_bank.u_data_sram.u_macro (140.268, 16.08)
           fail drop/VSS: 20.186 % (at most 3), 141 mV at vb[0].u_bank.u_data_sram.u_macro (140.268, 16.08)

Setup and hold pass in both modes at SS, TT and FF with the sign-off
extraction. The structure and crossings misses are configuration: the
write-data bits that no register holds are now listed with their reason,
the constant-output entry that matched nothing is gone, and the shift-mode
reset entry names only ``rst_n`` (commit cab0ee5); ``signoff run --only
lock,structure,crossings`` then passed both (7 of 7 and 4 of 4). DRC ran
on a fifth of the die's windows, as the command draws them.

A second whole run on the same layout with that configuration, ``signoff run
signoff/lepus_lap.toml -j 4 --record`` (81 minutes, most of it in the timing
audit of each mode at SS), wrote ``runs/signoff.csv`` and ended::

   SIGNOFF OPEN lepus_lap (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, which the command writes into ``runs/signoff.csv``, give the
worst setup slack as +4.2 ps and the worst hold slack as +5.6 ps over both
modes and all corners, 278.6 mW of power on the workload, and a die of
54,092 um2.

The static drop is the one large miss. It is at least 72 mV (10%) even next
to the bumps, and 182 mV under the value buffer and the south APT row, where
power is densest. Sign-off counted 279 mW on VDD over the 0.054 mm2 die
(about 5 W/mm2), and each bump feeds a single point of a 1.6 um M9 strap, so
the drop around the feed points and along the thin top straps dominates.
The grid is the next work. A trial copy of the flow (not committed) laid
M8 and M9 as 2 um straps on a 5 um pitch for each rail, in place of 1.6 um on
25 um, and ran the later stages again. ``signoff run --only lock,power,ir``
on that layout read 279.9 mW, VDD within 3% and VSS at 4.09% (28.6 mV at the
same macro), VSS having 18 bumps against VDD's 24. The trial's straps stood
0.5 um apart, under the 1.0 um that the grid generator asks for wires of
that length, and its placement came out with setup 70 ps worse, so the next
grid needs that spacing, a bump count that serves VSS as well as VDD, and a
timing check of its own.

Own checks
----------

From ``make check-layout scan-shift reset-x idle-power`` on this layout::

   PASS slvt: 12.0% of 113494 standard cells are SLVT, limit 28% (the specification's)
   PASS utilization: every instance lies inside the core; 69.1% is reported only
   FAIL clock spread: over 42.0 ps: SS clk registers 88.3 ps, TT clk registers 64.4 ps, TT macros 64.7 ps, FF clk registers 56.0 ps
   PASS scan-shift: 16 chains of 75 to 1067 flops, 2150 shift cycles at 10 ns, 3 s
   PASS reset-x: 13 outputs, resets held 4 edges of their clocks, 300 idle cycles after, 1 s
   PASS idle-power: idle 4.35 mW is 6.8% of full load 64.14 mW (limit 15%), standard cells at TT; macros apart

The clock spread is listed as open. Timing passes with it, but the tree no
longer holds its own 30 ps once hold repair has run.
