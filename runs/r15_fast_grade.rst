Runs r15 and r16: the 1.1875 GHz grade signed off
===================================================

Run r15 built the fast grade (clk_core at 0.8421 ns) with the fix below and
gave SIGNOFF PASS. It ran ``make release-2.0 SIGNOFF_RECORD=--record`` from a
clean checkout of commit 03e4627, with an empty build folder and an empty
HOME. Its recorded figures are the rows perentie_psa_fast of
``signoff.csv`` (commit ae30649). Run r16 repeated the same target from a
clean checkout of commit ae30649, without ``--record``, and then ran the
release bars and the hand-off. Its layout stages and sources equal r15's,
and it built the same final DEF (MD5 80eff0b5...), so the excerpts in
``r15_fast_grade/`` are r16's logs of the same database.

Cause and fix
-------------

Runs r13 and r14 failed one item, the skew of lane 2's port registers
(``port_skew/func/SS/rx_fclk2``, 70.8 and 67.0 ps against 62.5 ps, which is
5% of the 1.25 ns lane period; see ``r13_fast_grade.rst``). Sign-off judges
a clock's port registers against the mean arrival of all of that clock's
registers. Our clock stage clocks each lane's 17 capture flops as late as
their data reach them from the pins, so that data and clock stay matched,
and hangs the lane's FIFO and alignment registers on their own tree. In the
fast grade's placement, lane 2's register tree came out one buffer level
deeper than the others (``clkbuf_leaf_0_rx_fclk_2_``, 17.8 ps), so its mean
rose to 99.3 ps against 84.5 to 90.1 ps for lanes 0, 1 and 3, while its
capture leaf stayed at 36 to 43 ps.

The fix is in the clock stage (commit 03e4627). With FLOW_GRADE=fast, which
``fast.mk`` sets, the capture buffer of each lane is hung no earlier than
70 ps below the mean of its lane's leaves as estimated from placement. The
placement estimate puts the leaves 6 to 11 ps further from the capture leaf
than the routed layout does, so 70 ps there stands for about 60 ps after
routing. Only lane 2 moved: its capture leaf went from 48.1 to 73.0 ps at
the slow corner at the clock stage. The price is lane 2's receive
mismatch, which rose to 48.3 ps, still within the 60 ps target. In r16's
sign-off lane 2's port registers lie within 48.5 ps of their mean, and
lanes 0, 1 and 3 within 54.9 to 55.8 ps (``r15_fast_grade/slack.txt``), so
the three lanes that the fix left alone keep only about 7 ps of the 62.5 ps. Release
1.1's and 1.2's clock stage is unchanged in effect, and
``release-1.1-check`` and ``release-1.2-check`` in r15 and r16 rebuilt
their databases to the recorded bytes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (commit 97118b9)
     - r15 (commit 03e4627)
   * - sign-off verdict
     - FAIL (port skew of lane 2, record)
     - SIGNOFF PASS, 29 passed
   * - port skew, rx_fclk2, func SS
     - 70.8 ps (limit 62.5)
     - 48.5 ps
   * - setup slack, func SS, TT, FF
     - +5.2 ps at SS, +3.3 ps at FF
     - +5.5, +4.3, +3.2 ps
   * - hold slack, func SS and FF
     - +0.9, +5.6 ps
     - +1.4, +5.6 ps
   * - shift mode, setup and hold at SS
     - not compared
     - 6.85 ns, +14.8 ps
   * - global route overflow, router violations
     - 2 tracks, 0
     - 1 track, 0
   * - placed cells, cells after synthesis, SLVT share
     - 58,366, 47,288, 6.8%
     - 58,349, 47,288, 6.8% (3,966 cells)
   * - cell area, utilization
     - not compared
     - 10,270 um2, 54.6%
   * - power on the workload (86.9 mW in r13)
     - 86.9 mW
     - 86.9 mW, 69.7 mW of it in the macros
   * - static IR drop, VDD and VSS
     - 1.65%, 2.06%
     - 1.72%, 2.03%
   * - clk_core skew and insertion, slow, 13 macro pins (own check)
     - 65.6 ps, 318.5 ps
     - 69.3 ps, 320.1 ps
   * - receive mismatch, worst lane (own check)
     - not run to the end
     - 48.3 ps (lane 2, slow); other lanes 23 to 28 ps
   * - transmit pin skew, worst lane (own check)
     - not run to the end
     - 18.5 ps

Slack by class
--------------

``make fast-classes`` sorts clk_core's endpoints by class on the grade's
routed database at the slow corner (setup) and the fast corner (hold), as
for the plan. The
excerpts are ``r15_fast_grade/classes_r15_setup_slow.txt`` and
``classes_r15_hold_fast.txt``. No class fails. Before is release 1.2's
layout timed at 0.8421 ns, the plan's starting point.

.. list-table::
   :header-rows: 1

   * - class
     - setup SS, release 1.2 at 0.8421 ns (ps)
     - setup SS, r13 (ps)
     - setup SS, r15 (ps)
     - hold FF, r13 (ps)
     - hold FF, r15 (ps)
   * - host port paths
     - +23.2
     - +20.0
     - +13.0
     - +14.4
     - +11.2
   * - macro read
     - +82.6
     - +152.2
     - +148.8
     - no path
     - no path
   * - SRAM input setup
     - +10.2
     - +58.2
     - +56.8
     - +13.4
     - +10.5
   * - configuration read and SEC-DED
     - +64.5
     - +66.9
     - +65.7
     - +14.3
     - +14.4
   * - header decode
     - +100.8
     - +151.0
     - +138.5
     - +12.5
     - +12.6
   * - request timers
     - +29.8
     - +73.3
     - +74.4
     - +10.9
     - +10.4
   * - reassembly aligner and tag state
     - +31.8
     - +77.7
     - +77.1
     - +9.8
     - +12.1
   * - splitter
     - +48.9
     - +47.8
     - +62.5
     - +10.6
     - +10.4
   * - lane FIFO reads
     - +40.3
     - +119.3
     - +116.3
     - +14.6
     - +14.6
   * - other
     - +22.2
     - +92.2
     - +87.3
     - +9.6
     - +10.8

The host port paths are the grade's worst clk_core class (+13.0 ps at 8
levels and 3% wire, from host_rx_valid into the receive skid buffer), since
their budget is the fixed 425 ps of the host streams and does not shrink
with the period. Every other class gained slack against release 1.2 timed
at the new period, because the flow repaired for 0.8421 ns. Sign-off's
worst slacks (above) are on the transmit lane pins and the AHB inputs, which
are clk_link and hclk paths outside these classes.

Frozen items and the rest
-------------------------

Sign-off's frozen table compared r15's final DEF with release 1.2's: ports,
pins, pin order, outline and the layers M8, V8 and M9 had 0 changes. The
own checks passed: 16 of 16 scan chains shift end to end with the lane
start change's twelve flops in them, nine of nine control outputs are known
after reset, and the outline check passed. The clock slew check has no SDC
limit to judge, as in every release. Mutants scored 96.7% and coverage
97.7% of lines and 97.1% of branches; gate simulation passed 24 of 24 items
and the bench 21 of 21, every bench run at 0.8421 ns.

Nothing failed or went unchecked in sign-off but the items it gives as not
applicable (antenna, which the kit does not have, rebuilt, levels and
faults, which this configuration does not set).
