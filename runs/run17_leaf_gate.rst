Run 17: the leaf clock gate on a long clock wire
================================================

Run 16 closed every sign-off limit, but the project's clock check failed on one clock pin:
``clockgate$_2130/CLK`` read 89.2 ps of slew at SS, 81.4 ps at TT and 79.0 ps at FF, against
the specification's 65, 55 and 50 ps. Run 17 is run 16's flow with one step added at the start
of the repair stage, and it passes the check.

Cause
-----

The gate drives six ``apt[11]`` entry registers that sit in the south row of APT pairs, at
x = 99 to 100 um. The tree stage moves each leaf gate to the middle of its registers, so the gate
stood among them at (98.7, 10.7) um, as it should. The builder then took the gate as a sink of
the APT root gate's tree and put it into one cluster with six leaf gates at x = 190 um, under a
leaf buffer at (177.9, 13.4) um, 82 um away. No other sink of that tree lies near it, and the
builder fills clusters by count with no bound on their span. The placement's estimate read
49.2 ps at the pin. The router took the wire up to y = 26 um and back down around the APT pair
macros, and the extracted slew came to 89.2 ps. Every other leaf gate stays under 51.2 ps at SS.

Four nets of the same root gate's tree are driven within 12 um of the gate, two of them with an
extracted arrival within 8 ps of the gate's own 414.9 ps at SS. The gate's registers arrive
+11 ps about the register mean, so moving the gate to such a net keeps them inside the window.

Attempts
--------

Runs 11, 12 and 14 and a routed buffer at the gate are recorded with runs 6 to 16. Each mended
the pin and moved other registers out of sign-off's slew limit or the window. Five more were
tried: attempts 5 to 7 build the tree again from run 16's placement, attempt 8 works on attempt
6's routed database and attempt 9 on run 16's.

5. **Clustering limit.** The builder's ``-sink_clustering_max_diameter`` at 50 um. The whole
   tree was rebuilt differently: insertion went up by 14 ps, macros reached +31.6 ps about the
   register mean, and the tree stage's repair ended with hold at -67.6 ps at FF
   (TNS -22,460.7 ps). Dropped at the tree stage.
6. **Nearer net at the tree stage.** After the tree, each leaf gate further than 50 um from its
   driver moved to a net of its own gated tree driven within 10 um, with the nearest estimated
   arrival (four gates). The tree stage's figures equalled run 16's. Routed, the slew passed
   (53.0 ps at SS, 45.1 at TT, 42.4 at FF), but the new routing took the 23 um net from a
   ``BUFx4`` to the leaf buffer of ``apt[2].u_bank.entry_word[39]`` round a 101 um way (49.5 um
   in run 16). The leaf buffer's input slew rose to 94 ps and the register arrived at +45.1 ps,
   outside the window of 41.65 ps.
7. **Tree buffers off their way.** Attempt 6, plus eight tree buffers that stood more than 25 um
   off the way from their driver to their loads (kept out of the APT update channels' regions)
   moved beside their loads. Routing left 329 violations around the moved buffers, hold read
   -55.3 ps after global-route repair, and the repair stage stopped on the shorts.
8. **The layout tool's tree repair** on attempt 6's routed database (two rounds, rerouted and
   extracted). Its round changed 1,373 clock cells and connections and took the tree's skew from
   91.5 to 79.2 ps, but setup from +1.7 to -20.4 ps, so it undid the round. The layout stayed
   as attempt 6 left it.
9. **Nearer net on the routed database** (run 17). At the start of the repair stage, with run
   16's routing unchanged, each leaf gate whose extracted clock-pin slew is over 55 ps at SS moves
   to the net of its own gated tree driven within 10 um, whose extracted arrival is nearest its
   own. Only ``clockgate$_2130`` qualified. It moved to ``clknet_leaf_111__021269_``, whose
   driver stands 2.1 um away and arrives 6.8 ps after the gate did. The two nets were routed
   again with no violation, and the repair stage then ran as in run 16.

Only a fix at the routed stage leaves the rest of the routing alone, and the register window
showed how little room the layout has: run 16's latest register sat 0.75 ps inside it, and
attempt 6 moved it out by changing only the routing.

.. list-table:: Clock figures at SS (func), extracted, and the flow's slacks
   :header-rows: 1

   * - Figure
     - Run 16
     - Attempt 6
     - Run 17
   * - slew at ``clockgate$_2130/CLK``
     - 89.2 ps
     - 28.2 ps
     - 24.3 ps
   * - worst leaf-gate clock pin (SS / TT / FF)
     - 89.2 / 81.4 / 79.0 ps
     - 53.0 / 45.1 / 42.4 ps
     - 51.1 / 42.3 / 38.9 ps
   * - worst register clock pin
     - 45.9 ps
     - 47.1 ps
     - 45.9 ps
   * - clk registers about their mean
     - -19.8 / +40.9 ps
     - -21.2 / +45.1 ps
     - -20.6 / +40.7 ps
   * - insertion (SS / TT / FF)
     - 418.4 / 313.4 / 253.7 ps
     - 421.0 / 315.7 / 255.9 ps
     - 418.4 / 313.4 / 253.7 ps
   * - hold buffers of the tree, route and repair stages
     - 8,478
     - 9,134
     - 8,478
   * - setup at SS, hold at FF (flow)
     - +0.8 / +5.2 ps
     - +1.7 / +4.2 ps
     - +0.8 / +5.2 ps
   * - project's clock check
     - slew fails
     - window fails
     - passes

Run 17's figures are those of its rebuild with ``make finish`` at commit e1b876f, whose final
DEF equals the trial's and the release build's of commit 6ff752b byte for byte. The attempt 6
column and the gate's own slew in the last two columns come from our own timing sessions on the
routed databases. The release run of run 17 ended SIGNOFF PASS with 30 checks passed, setup
+7.4 ps and hold +2.5 ps (``runs/release/1.1/lepus_lap.log``).

What was not tried: moving the gate's registers, or a copy of the gate for them, since both
change placement around the APT pairs, and run 14's copies of spread leaf gates had moved value
buffer registers out of the window.
