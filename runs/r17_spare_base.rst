Runs r17 and r18: the fast grade with spare cells, and DR-41 in metal
=====================================================================

Run r17 laid out release 2.1's base in the working tree of commit 21c4406:
release 2.0's placed database (``build/fast/5_place.odb``, the same bytes as
run r16's) through the spare-cell stage and the later stages in
``build/spare``, and the whole sign-off of ``signoff/perentie_psa_spare.toml``.
Run r18 then applied the ECO of DR-41 to r17's routed database and ran the
whole sign-off of ``signoff/perentie_psa_spare_eco.toml``. Both were run
without ``--record``, so their only failed item is ``record`` (no row yet).
Run r19 (``release_2.1.rst``) repeated both from a clean checkout with
``--record``.

The base
--------

The spare stage put 58 groups of 18 cells on the 25 um grid, dropped 38 grid
points that lie over macros with no row within 12 um, and legalized the
groups with their neighbours. The later stages ran as for release 2.0. The
spare report on the final layout passed:

::

    function  spares  manhattan  euclidean  farthest logic cell (x, y um) -> nearest spare
    inv          116      28.59      20.35  rebuffer2364 (45.06, 216.13) -> spare_1_8_inv_1
    nand2        116      27.73      19.71  rebuffer1982 (45.06, 241.25) -> spare_1_10_nand2_1
    or2          116      27.38      19.43  _050710_ (93.96, 88.70) -> spare_3_4_or2_1
    flop          58      27.76      19.74  rebuffer2501 (97.44, 88.43) -> spare_4_4_flop_0
    tie_lo        58      28.73      20.50  rebuffer1982 (45.06, 241.25) -> spare_1_10_tie_lo_0
    ties: the 1044 idle spares connect only to their own group's nets
    share: 1044 spares (1044 idle) of 58502 placed cells, 1.78 % (minimum 1 %); 111.62 of 10324.71 um2 of their area, 1.08 %
    spare report: PASS

Every function has a worst distance between 27.1 and 28.7 um, within the
30 um target, at cells on the bank strips' edges and beside the west strip's
macros. The base has 153 more placed cells than release 2.0 (58,502
against 58,349): the 1,044 spares, 18 more repair buffers and 904 fewer hold
buffers (3,485 against 4,389). The spares moved their neighbours in
legalization and the repairs that followed came out otherwise. Where the
904 hold buffers went was not traced, and hold passes at every corner. Global routing left
2 tracks of overflow on M6 (1 in release 2.0), and the router finished with
no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r15)
     - base (r17)
   * - setup slack, func SS, TT, FF (sign-off)
     - +5.5, +4.3, +3.2 ps
     - +5.9, +4.7, +3.8 ps
   * - hold slack, func SS, FF (sign-off)
     - +1.4, +5.6 ps
     - +0.6, +5.7 ps
   * - shift setup and hold, SS (sign-off)
     - 6.85 ns, +14.8 ps
     - 6.84 ns, +26.7 ps
   * - clk_core skew and insertion, slow (own check, 13 macro pins)
     - 69.3 and 320.1 ps
     - 60.8 and 307.1 ps
   * - worst receive mismatch, transmit skew (own check)
     - 48.3 ps (lane 2), 18.5 ps
     - 48.2 ps (lane 2), 19.4 ps
   * - placed cells, SLVT
     - 58,349, 6.8%
     - 58,502, 7.3%
   * - final utilization
     - 54.6%
     - 54.7%
   * - power on the workload (sign-off, TT)
     - 86.9 mW
     - 86.9 mW
   * - static IR drop, VDD and VSS (sign-off)
     - 1.72%, 2.03%
     - 1.65%, 2.28%

The hold figure at func SS is the transmit lane's output hold
(``u_device.u_link_tx.tx_data[42]`` to its pin), whose lane tuning sets it
near zero by design in both layouts. The class report of clk_core at 0.8421
ns (``r17_spare_base/classes_setup_slow.txt`` and
``classes_hold_fast.txt``) has no failing endpoint. The nearest class at SS
is the host port at +40.9 ps (+13.0 in release 2.0), and every other class
keeps more than 88 ps. At FF every class keeps at least 8.2 ps of hold.
Sign-off's frozen check found 0 changes to ports, pins, pin order, outline
and M8, V8 and M9 against release 1.2's final DEF. In r17's sign-off every
check but ``record`` passed (29), and every own check passed: clk_core, hclk
and clk_link skew and insertion, lane skew, SLVT share, outline, scan shift
(16 of 16 chains) and four-state (9 of 9). The clock slew check reports N/A
as before, because the SDC sets no clock slew limit (worst 129.5 ps at the
slow corner).

The ECO
-------

The ECO stage compared the synthesis netlists of release 2.0's RTL and the
patched copy (16,370 registers each). Ten differ, all in their reset value
alone (``_SDFFE_PP0P_`` to ``_SDFFE_PP1P_``), the ten bits of the plan. It
traced core_reset's register through its buffers and inverters to 14
active-high and 29 active-low nets and gave each bit its cheapest spare:

::

    u_ahb.u_regs.cpl_timeout[10]    0->1  spare_1_8_or2_0    at 31.4 203.7 um,  4.9 um from the register, reset net7725 4.7 um away
    u_ahb.u_regs.cpl_timeout[12]    0->1  spare_1_8_inv_0    at 28.9 203.4 um,  6.2 um from the register, reset net4656 1.2 um away
    u_ahb.u_regs.cpl_timeout[12]    0->1  spare_1_8_nand2_1  at 29.8 203.7 um,  5.2 um from the register, reset net4656 1.2 um away
    u_ahb.u_regs.crs_threshold[9]   0->1  spare_1_7_or2_0    at 31.3 178.6 um, 37.1 um from the register, reset net6753 8.7 um away
    10 bits in 14 spares (4 INVx2_ASAP7_75t_L, 4 NAND2x1_ASAP7_75t_L, 6 OR2x2_ASAP7_75t_L), 31 nets touched, 0 cells added
    metal eco: 59408 nets held as special wiring, 31 to route
    metal eco: router violations 0
    metal eco: 31 nets routed, 597.4 um of wire on them, 354.5 um added, 0 shapes in the M7 bands
    metal eco: antenna violations 0

The whole mapping is ``r17_spare_base/eco_report.txt``. The final DEF
differs from the base's in the NETS entries of those 31 nets alone: the
components, pins, special nets, vias, blockages, rows and tracks are
byte-equal. The ECO's slack through the new gates is at least 202 ps at the
slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - ECO (r18)
   * - spares taken
     - 14 (6 OR2, 4 inverters, 4 NAND2)
     - 14 (6 OR2, 4 inverters, 4 NAND2)
   * - cells added, removed, moved or resized
     - 0
     - 0 (sign-off: cells_added 0)
   * - nets rerouted
     - at most 31
     - 31
   * - wire added
     -
     - 354.5 um on M2 to M6, none in the M7 bands
   * - farthest spare from its register
     - 37 um
     - 37.1 um

In r18's sign-off every check but ``record`` passed (29). The frozen table
against r17's final DEF found 0 changes in base_layers, placement,
clock_tree, ports, pins, pin_order, outline and M8, V8 and M9, and the goals
gave cells_added 0 (at most 0) and nets_rerouted 31 (at most 31). equiv
proved the ECO's netlist equal to the resynthesized patched RTL and rtl to
the patched RTL, and gate simulation passed all twelve runs, with
``+grade=fast``, on both netlists (24 of 24). The slack is the base's to
within 1 ps (setup func SS +5.9 ps, hold func SS +0.6 ps), and so are power
(86.9 mW) and IR drop (VDD 1.65%, VSS 2.28%). Every own check and the spare
report with the 14 spares taken passed.

Sign-off's mutants drew 30 over all modules and 20 in control logic: 29 of
30 and 20 of 20 caught. The one survivor is link_align's mutant 9, the same
as in release 2.0's runs. None of the 50 fell in the changed reset values, so
``make spare-eco-mutants`` draws those ten by hand: each bit put back to 0
alone fails the unit test on its register's value, 10 of 10.
