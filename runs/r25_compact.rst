Runs r24 to r26: release 3.0's layout and its sign-off
======================================================

Both runs laid out release 3.0 from its synthesis to the final layout at 4
threads, with the settings of run r23 and three fixes: the nets of the
transmit lanes' port chains kept from repair (``lane_nets_kept``), none of
timing-driven placement's own buffering kept (``place_keep_resize 0``), and
every bump column holding both supply nets (``bump_columns_shared``). Run
r24 (``build/compact``, commit 9ad46d4) also had the SRAM clock gates 40 ps
ahead of the registers' mean, and run r25 (``build/compact25``, commit
bf24059's settings) has them at the mean, as release 1.2.

Run r24
-------

The router finished clean, the transmit lanes kept 0.8 to 1.9 ps of margin
on the extracted wires, and the ECO stage found no end to repair. The layout
had 56,004 placed cells: 1,678 hold buffers and 3,227 repair buffers. A
scratch build of the same settings (``build/ctryR0``) gave the same final
DEF bytes at the same thread count. Sign-off's slack, electrical, LVS,
equivalence and crossing checks passed, but the own clock report failed::

    clk_core   slow        15537     13    175.3    291.7   116.3     317.1  u_device.u_link_tx.u_fifo.g_entry[2].entry_q[23]$_DFF_P_/CLK (register)
        macro u_completion.u_reassembly.g_bank[3].u_bank.u_ram_hi/clk 178.4 ps midway, 190.1 ps late
        macro u_device.u_splitter.u_staging.u_ram_hi/clk 175.3 ps midway, 187.1 ps late
    FAIL clk_core at slow: skew 116.3 ps over 80 ps

The gates were hung 40 ps ahead of the mean on placement estimates. The
north macros' clock wires are estimated about 40 ps late, and a gate can
only move by a tree level, so on the routed layout the staging memory's and
bank 3's high halves arrived about 90 ps ahead of the latest register. Run
r24's sign-off was stopped, and run r25 keeps the gates at the mean.

Run r25
-------

.. list-table::
   :header-rows: 1

   * - stage
     - placed cells
     - hold buffers
     - clk_core setup, hold (flow)
     - overflow
   * - placement
     - 53,134
     - 361
     - +108.5 ps, +10.9 ps
     - 345 tracks (placement estimate)
   * - clock tree
     - 56,833
     - 2,603
     - met
     -
   * - global route
     - 57,071
     - 2,841
     - +85.4 ps, +5.1 ps
     - 175 tracks
   * - route, ECO, final
     - 57,664
     - 3,434
     - +93.1 ps, +5.9 ps
     - router and antennas clean

The ECO stage found one hold end missing on the extracted wires and routed
1,300 nets again around its repair. The final DEF's MD5 is 2c62b463.

Own checks on r25's layout (excerpts in ``r25_compact/``): clock report PASS
(clk_core skew 78.8 ps and insertion 303.1 ps at the slow corner with the 13
macro pins, 55.4 and 216.1 ps at the fast one; hclk 0.7 and 57.6 ps; clk_link
23.6 and 95.8 ps), lane skew PASS (receive mismatch at most 21.3 ps, transmit
pin skew at most 19.4 ps), SLVT 6.1%, outline PASS (65.3% at the floorplan,
1.549), scan shift through 16 of 16 chains with the 81 spare flops, four-state
9 of 9, and the spare report PASS (reach 19.1 to 19.9 um, 36.3 um after a fix,
81 of 81 spare flops in chains). Clock slew has no limit in the SDC and is
listed only (121.6 ps worst, shift mode at the slow corner).

Cells by kind against release 1.2:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2
     - r25
   * - logic (spare gates apart)
     - 30,776
     - 31,204
   * - scan flops (spare flops apart), plain flops
     - 16,281, 89 (the twelve lane start flops in no chain)
     - 16,293, 77 (the lane start flops in the chains)
   * - repair buffers
     - 5,080
     - 3,190
   * - hold buffers
     - 3,280
     - 3,434
   * - clock, port, shift buffers
     - 1,129, 798, 68
     - 1,142, 798, 68
   * - placed cells without spares
     - 57,501
     - 56,206
   * - spares
     - none
     - 1,458
   * - placed cells
     - 57,501
     - 57,664

The hold buffers by class and stage (``make compact-buffer-trace``, in
``r25_compact/buffer_trace.txt``) are 1,222 at the bank data inputs, 774 on
shift paths, 499 at the host receive ports' registers and 462 at the staging
memory's data inputs. 985 of the bank ones feed the four high halves and
were put in by the clock stage, where the high halves' clock pins are
estimated 57 to 70 ps after the row registers that launch into them. The
routed layout has those pins 40 ps earlier. Hold repair at the global route
stage alone (``build/ctryH``, the clock stage's hold repair left out) ended
with 3,348 hold buffers, 86 fewer, so it was not taken.

Sign-off of run r25
-------------------

The whole sign-off with ``--record`` gave SIGNOFF FAIL with 27 checks passed
and two failed (excerpt in ``r25_compact/signoff.txt``)::

    FAIL  clocks       45 of 46 items passed, 2632 s
            fail port_skew/func/SS/rx_fclk0: 0.068763 ns (at most 0.0625), u_device.u_link_rx.g_lane[0].capture_q[13]$_DFF_P_/CLK at 0.041, mean 0.1098; 17 of 19 port registers over
    FAIL  goals        7 of 8 items passed, 0 s
            fail power_mw: 85.448 (at most 85.3)
    PASS  ir           2 of 2 items passed, 2953 s

The shared bump columns fixed the VSS drop: VDD 1.89% and VSS 2.55%, against
2.21% and 7.31% in run r23. Setup slack was +3.8 ps and hold +0.1 ps (the
transmit lanes), and every other check passed. Its figures were not kept.

Lane 0's capture flops hang on a leaf of their own, and the clock stage
placed it 68.8 ps below the mean of the lane's port registers, against
sign-off's 5% of the lane period. The fast grade holds each capture leaf
within 70 ps of its lane's leaves for the same reason (``capture_mean_window``),
and run r26 does so too.

Power on the workload was 85.45 mW against release 1.2's 85.34 mW, and the
goal of 85.3 mW. Sign-off's power report by instance gives the 81 spare
flops, clocked in every cycle, 0.11 mW, the 3,434 hold buffers 0.33 mW, the
3,190 repair buffers 0.71 mW, the 947 clock tree cells 4.33 mW and the
macros 69.68 mW. Power recovery (``repair_timing -recover_power 100``) on
r25's global route database swapped nothing: the worst setup slack, +4.9 ps
at the transmit lanes' ports, left it no room.

Run r26
-------

Run r26 (``build/compact26``, the settings of commit 5288c65) adds the
capture leaf floor. Its layout reached the ECO stage with no end to repair
and 0.8 to 1.9 ps of margin on the transmit lanes, and ended with 56,968
placed cells, 2,703 of them hold buffers and 3,213 repair buffers (final DEF
MD5 cd79087b). The whole sign-off with ``--record`` passed 28 checks and
failed one goal (excerpts in ``r26_compact/``)::

    PASS  clocks       46 of 46 items passed, 2326 s
    PASS  ir           2 of 2 items passed
    FAIL  goals        7 of 8 items passed, 0 s
            fail power_mw: 85.365 (at most 85.3)
    SIGNOFF FAIL perentie_psa_compact (not signed off): 28 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - figure
     - run r26
   * - setup slack, func SS, TT, FF
     - +5.9, +4.7, +3.7 ps
   * - hold slack, func SS, TT, FF
     - +0.3, +8.2, +1.2 ps
   * - shift setup (SS), hold (SS, FF)
     - 6.70 ns; +14.1 ps, +1.2 ps
   * - static IR drop, VDD and VSS
     - 1.89% and 2.55%
   * - power on the workload, macros, clock tree
     - 85.36 mW, 69.68 mW, 4.47 mW
   * - die, core, utilization at the end
     - 43,129 um2, 41,312 um2, 67.9%
   * - placed cells, SLVT
     - 56,968 (1,458 spares), 6.1%
   * - wire length
     - 725,890 um (release 1.2: 738,299 um)
   * - frozen ports and pin order against release 1.2
     - 0 changes each
   * - mutants, control mutants, lines, branches
     - 96.7%, 100%, 97.7%, 97.1%

The own checks passed: clk_core skew 78.3 ps and insertion 302.0 ps at the
slow corner with the 13 macro pins (55.2 and 215.3 ps fast), hclk 0.7 and
57.6 ps, clk_link 23.7 and 96.1 ps; receive mismatch at most 43.3 ps (lane
0, whose capture leaf now sits later) and transmit pin skew at most 19.3 ps;
SLVT 6.1%; outline 65.3% at the floorplan and 1.549; scan shift through 16
of 16 chains, the clk_core chains of 1,549 and 1,550 flops with the spare
flops; four-state 9 of 9; spare report (reach 19.0 to 20.3 um, 36.3 um after
a fix, 81 of 81 spare flops chained).

Power is 0.02 mW over release 1.2's 85.34 mW and 0.06 mW over the goal of
85.3 mW. The 81 spare flops take 0.11 mW of it. The goal stands on
``signoff/pending`` with its attempts (r23, r25, power recovery, r26), and
the figures of r26 are recorded in ``signoff.csv`` (rows
perentie_psa_compact). Run r27 repeats r26 from a clean checkout as ``make
release-3.0`` (``release_3.0.rst``).

Hold buffers by class against release 1.2 (``make compact-buffer-trace`` and
the buffer trace of release 1.2):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - run r26
   * - bank data inputs
     - 786
     - 1,055
   * - scan shift (SI)
     - 884
     - 502
   * - host receive ports into the decode registers
     - 750
     - 439
   * - staging memory data inputs
     - 501
     - 462
   * - tag state inputs
     - 62
     - 108
   * - receive lane reads
     - 157
     - 69
   * - other flop inputs
     - 140
     - 68
   * - total
     - 3,280
     - 2,703

Repair buffers by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.2
     - run r26
   * - buffering kept by timing-driven global placement
     - 4,797
     - 0
   * - repair of slew, capacitance and fanout at placement
     - 30
     - 1,956
   * - setup repair at placement, clock tree, global route
     - 174, 0, 79
     - 557, 687, 13
   * - total
     - 5,080
     - 3,213

The bank data inputs keep most of their hold buffers in the high halves
(902 of 1,055), put in by the clock stage against an estimate of their
clock pins that the routed layout does not bear out (``buffer_trace.rst``).
That cause is open.
