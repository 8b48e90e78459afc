Run r13: the 1.1875 GHz grade, plan and first layout
=====================================================

Run r13 built the fast grade of clk_core (0.8421 ns) from release 1.2's
sources with the flow unchanged but for the period (``make fast-gds``, layout
stages of commit 97118b9), and ran the whole sign-off of
``signoff/perentie_psa_fast.toml`` and our own checks on it (working tree of
commit cd10bad, whose constraints and flow equal 97118b9's).

Plan on release 1.2's layout
----------------------------

Before the first layout run we timed release 1.2's routed database (run r12)
with the func SDC at 0.8421 ns. ``scripts/path_classes.tcl`` sorts clk_core's
endpoints at the slow corner by class and gives each class's worst path, its
logic depth and the share of wire in its data path
(``r13_fast_grade/classes_release_1.2_setup_slow.txt``)::

  failing clk_core endpoints 0
  class                              failing   near   worst ps  depth   cell ps   wire ps
  host port paths                          0     35       23.2      9     282.7      24.8
  macro read                               0      0       82.6     11     427.4      27.6
  SRAM input setup                         0     17       10.2      7     538.4      37.1
  configuration read and SEC-DED           0      0       64.5     12     604.1       9.1
  header decode                            0      0      100.8     12     575.0       6.1
  request timers                           0     42       29.8     16     600.7      26.3
  reassembly aligner and tag state         0      4       31.8     21     632.2      15.8
  splitter                                 0      2       48.9     16     604.0       7.8
  lane FIFO reads                          0      3       40.3     21     614.5      17.5
  other                                    0     14       22.2     15     608.3      63.7

Sign-off's own slack check agreed: ``--only slack -D grade_build=build/eco``
passed 36 of 36 items at 0.8421 ns, with the worst setup slack +4.1 ps on the
transmit lane pins, as at 0.9412 ns. Release 1.2's flow sizes every path for
slack and area together, which had left more than 50 ps of clk_core slack at
0.9412 ns. With no class failing and every near path made of cell delay (at
most 9% wire), the plan was the flow's own repair at the new period, with no
floorplan, macro, fence or RTL change and no useful skew. The specification's
section Speed grades gives the plan by class.

First layout
------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r12)
     - r13
   * - clk_core slow max at CTS, global route, route (flow)
     - +65.3, +60.5, +108.9 ps
     - +6.4, +4.0, +18.3 ps
   * - global route overflow
     - 6 tracks
     - 2 tracks
   * - placed cells, SLVT share
     - 57,501, 6.1%
     - 58,366, 6.8%
   * - sign-off setup slack, func SS and FF
     - +6.2, +4.1 ps
     - +5.2, +3.3 ps
   * - sign-off hold slack, func SS and FF
     - +0.7, +5.5 ps
     - +0.9, +5.6 ps
   * - power on the workload, static IR VDD and VSS
     - 85.3 mW, 1.40%, 1.88%
     - 86.9 mW, 1.65%, 2.06%
   * - clk_core skew and insertion, slow (own check)
     - 61.5 ps, 309.4 ps
     - 65.6 ps, 318.5 ps

At 0.8421 ns every class of r13 still passes, and the worst clk_core path
is now a host port path (+20.0 ps, ``classes_r13_setup_slow.txt``). Hold at
the fast corner keeps at least 9.6 ps in every class
(``classes_r13_hold_fast.txt``). The twelve edge-count flops of the lane
start change are scan flops in the clk_core chains, and all 16 chains shift
end to end. Every own check passed.

Sign-off failed two items (``r13_fast_grade/signoff.txt``)::

  FAIL  clocks       45 of 46 items passed
        fail port_skew/func/SS/rx_fclk2: 0.070756 ns (at most 0.0625), u_device.u_link_rx.g_lane[2].capture_q[7]$_DFF_P_/CLK at 0.03945, mean 0.1102; 17 of 19 port registers over
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for perentie_psa_fast: run once with --record, and commit it

The record item needs the first run with ``--record``. The clock item is a
real miss. Sign-off holds each clock's port registers within 5% of its
period of their mean arrival, and scan_in and scan_out make a chain's first
and last flops port registers of the chain's clock. The stitch is by
location and was redone for the new placement, so chain 14 (rx_fclk[2])
now started on reset_drop_gray_q[2] and ended on the lane's core reset
synchronizer. Both are clocked about 70 ps after the capture leaf (110 and
127 ps against 37 and 44 ps in our slow timing dump), and together they
pulled the lane's mean away from its 17 capture flops. In release 1.2 that
chain ended on a capture flop. The fix (commit 21aed8c) turns each receive
lane's chain to start and end on capture flops in the fast grade, which run
r14 checks. Release 1.1's stitch is kept, so that its database stays as
released.

Second layout (r14)
-------------------

Run r14 (commit 21aed8c, whole sign-off with ``--record``) tried that fix and
failed the same item at 67.0 ps, with the same 19 port registers
(``r13_fast_grade/signoff_r14.txt``). The diagnosis above was wrong. The
mean that sign-off measures against is that of all the clock's registers
(its reference register is a FIFO entry flop at 113.1 ps), and the timer's
clock path to a lane 2 FIFO flop shows one more buffer level than lane 0's
(``clkbuf_leaf_0_rx_fclk_2_``, 17.8 ps). Lane 2's register mean is 99.3 ps
in our slow dump of r14 against 84.5 to 90.1 ps for the other lanes, while
every capture leaf is at 36 to 43 ps, clocked as early as the data arrive. The
chain-end change was reverted (commit 479014a), and run r14's recorded
figures were not kept. Run r15 has the fix at the cause.
