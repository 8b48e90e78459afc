Runs r22 and r23: the compact derivative's first two layouts
=============================================================

Both runs laid out release 3.0 in the working tree's ``build/compact`` with
the outline and floorplan that run r21 chose (core 163.296 x 252.990 um, the
buffers at the bank pins in the bank strips), through every stage to the
final layout, at commit 89bf35b's flow with the settings named below.

Run r22: 22 um spare grid
-------------------------

Run r22 had the spare groups on a 22 um grid (53 groups, 954 spares) and
release 1.2's clock and hold settings. The router finished with no
violation and 81 tracks of overflow at the global route after the clock
tree. Sign-off's slack and electrical checks alone passed (setup +4.0 ps,
hold +0.6 ps, both at the transmit lanes). It missed two of the plan's
figures:

- 59,196 placed cells, of which 954 spares, so 58,242 against release 1.2's
  57,501. It had 3,588 hold buffers (release 1.2: 3,280) and 5,306 repair
  buffers (5,080), and 629 of its hold buffers fed the banks' write data,
  against 374 in release 1.2.
- The spare report's reach after a fix of DR-41's size was 55.7 um for OR2,
  at a group beside the band's south-east corner, against the 40 um target.
  Nine chained spare flops also failed the report's first rule for QN, which
  wanted the next SI directly, because repair had put a hold buffer or an
  inverter pair on their scan link (DR-49).

The buffer trace of releases 1.2, 2.0 and 2.1 (``buffer_trace.rst``) gave
the cause of the hold buffers, and the clock stage was run again on r22's
placed database with the SRAM gates 0, 20 and 40 ps ahead of the registers'
mean (``r21_compact_floorplan.rst``).

Run r23: 18 um grid, SRAM clocks 40 ps early, hold repair of misses only
------------------------------------------------------------------------

Run r23 took the 18 um grid (81 groups, 1,458 spares), the SRAM clock gates
40 ps ahead of the registers' mean (``macro_clock_offset``) and hold repair
of the ends that miss only (``hold_missed_only``). The router finished clean
with 42 tracks of overflow after the clock tree. The ECO stage found 4 setup
and 30 hold ends missing on the extracted wires and repaired them, and the
layout ended with 58,514 placed cells: 2,252 hold buffers, 5,459 repair
buffers. The spare report passed (reach 19.1 to 20.2 um, 36.4 um after a
fix, 81 of 81 spare flops in chains).

The whole sign-off with ``--record`` gave SIGNOFF FAIL, with 27 checks
passed and two failed (excerpt in ``r23_compact/signoff.txt``)::

    FAIL  slack        32 of 36 items passed, 603 s
            fail output_setup/func/SS: -0.004076 ns (at least 0), u_device.u_link_tx.tx_data[9]$_DFF_P_/QN to tx_data[9]; 4 of 386 endpoints miss, by 0.01294 ns in all
            fail output_hold/func/SS: -0.003947 ns (at least 0), u_device.u_link_tx.tx_data[23]$_DFF_P_/QN to tx_data[23]; 30 of 386 endpoints miss, by 0.0987 ns in all
    FAIL  ir           1 of 2 items passed, 2650 s
            fail drop/VSS: 7.3094 % (at most 3), 51.2 mV at u_req_path.out_word[41]$_DFFE_PP_ (22.194, 49.68)

Its figures were not kept in ``signoff.csv``.

Transmit lanes. In lanes 0 and 1 the clock stage's hold repair had put a
BUFx6f between a port chain's inverter and its port buffer on four data
bits (tx_data 7, 8, 9 and 17), after the lanes were balanced. Those bits
left 12 ps later than the rest of their lane, more than the lane's window
holds with the OCV of its paths, and the ECO stage, which may only swap
the delay cells' flavours, ended at -4.6 and -3.8 ps. The stage keeps the
port chains' cells, and a buffer on their nets was not foreseen. With
``lane_nets_kept`` the nets are kept as well.

Static IR drop on VSS. The worst point is in the west strip at x 22 um. Of
that strip, which is 23.3 um wide, the part east of x 16.4 um lies under the
M7 band of bank 0's west side, where no via stack reaches the rails. The
bumps of each net stood in columns of their own, 25 um apart, VDD at x
12.5 um and VSS at x 37.5 um, so the west strip had a VDD column over its
stacked part and its VSS current crossed to x 37.5 um on the thin M8 straps.
VDD passed at 2.21%. With every bump column holding both nets, alternating
every 25 um in y (``bump_columns_shared``), each net has 20 bumps and 55
strap points, and the west strip has both nets' bumps over its stacked
part. The grid's shapes do not change.

Other figures of r23's sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - r23
   * - setup slack, shift SS; hold, func FF and shift SS
     - 6.97 ns; +3.8 ps and +12.6 ps
   * - power on the workload, macros
     - 85.1 mW, 69.7 mW
   * - die, placed cells, utilization
     - 43,129 um2, 58,514, 67.9%
   * - frozen ports and pin order against release 1.2
     - 0 changes each
   * - DRC, LVS, equivalence, gate simulation, bench, mutants, coverage
     - pass

Both fixes went into run r24, together with the placement setting of
``r21_compact_floorplan.rst`` that keeps none of timing-driven placement's
buffering.
