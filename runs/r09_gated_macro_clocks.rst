r09: gated macro clocks, band-edge straps, and the whole sign-off
==================================================================

Release 1.0 (layout of r08) was open on static IR drop alone: VDD 3.42% at
the tag-state macro against 3%. Three attempts on the grid and the macro
placement had cut the drop from 5.53% but not below 3%. This run attacks the
current where the drop accrues.

Cause
-----

Sign-off's power of r08 gave the macros 104.9 of the block's 121.0 mW: 66 mW
of the specification's per-macro powers and 38.9 mW from the macros' own
timing views. The views charge every edge of a macro clock pin, about 2.9 mW
a pin at clk_core, whether the port is enabled or not, and every macro clock
pin ran every cycle. In the workload the tag state's read port is enabled in
5.5% of the cycles and its write port in 4.5%, so the tag state drew 5.8 of
its 7.8 mW as clock power on two pins that were idle nineteen cycles in
twenty. That current is what the M8 and M9 runs carried to it.

Fixes
-----

- RTL (commit 200268a): every macro port's clock runs through the
  clock_gate wrapper, enabled with that port's enable and with scan_en as
  test enable. The enable pins stay, so no function changes: bench 21 of 21,
  mutants and coverage pass, and the placed netlist is equivalent to the RTL.
- Clock tree (commit 4c9071d): the 13 gates come off the clock net before the
  tree is built. After it, each is sized to ICGx4 SLVT, moved to where the
  SRAM clock buffer stood, and fed from the leaf or branch that brings its
  macro pin nearest the registers' mean latency. At the clock tree the macro
  pins arrived at 275 to 311 ps against a mean of 293.5 ps. The worst
  enable setup slack at a gate was +273.3 ps at placement (ideal clocks) and
  +213.7 ps at the clock tree (bank 3 low half both times), so no enable was
  restructured.
- Grid (commit 87e2c98): the grid builder had left out the six M9 straps
  whose stacks would reach into an M7 band (VSS at 38.61 and 103.41 um, VDD
  at 57.51, 84.51, 127.71 and 149.31 um). The grid stage now draws them and
  joins them to the M8 straps of their net in the band. The straps at 38.61
  and 57.51 um lie under bump pads and add 11 feed points.
- Clock report (commit b0a8083): the macro clock pins are judged with the
  registers for skew and insertion, and a bad input with a late macro pin
  fails it.

Forms
-----

Each form was routed and read by ``signoff run ... --only grid,power,ir``.

.. list-table::
   :header-rows: 1

   * - form
     - power (mW)
     - VDD
     - VSS
     - tag state VDD / VSS
   * - r08, ungated, release 1.0
     - 121.0
     - 3.42%, tag state
     - 2.84%
     - 3.42% / 1.96%
   * - gated clocks, grid of r08
     - 85.3
     - 1.45%, bank 1 low half
     - 2.01%, bank 2 high half
     - 1.21% / 0.71%
   * - gated clocks, band-edge straps drawn (taken)
     - 85.3
     - 1.40%, bank 1 low half
     - 1.88%, bank 2 high half
     - 1.14% / 0.70%
   * - as above, tag state east of the band, between a VSS and a VDD bump column
     - 85.6
     - 1.52%, a clk_core leaf buffer
     - 2.65%, a cell under band 2
     - 1.07% / 0.92%

The east form lowers the tag state's own VDD drop by 0.07 points but moves
the rows that it cuts under band 2 to the band's west side, where the cells
left beside the band read 2.65% on VSS. Both rails favour the west side,
which stays.

Power before and after, from sign-off's power report:

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - block power
     - 121.0 mW
     - 85.3 mW
   * - macro power
     - 104.9 mW
     - 69.7 mW
   * - tag state, Liberty view and the specification's 2 mW
     - 7.84 mW
     - 2.42 mW
   * - each bank half, view and 6 mW
     - 9.0 mW
     - 6.36 mW

Whole sign-off
--------------

``make signoff THREADS=8`` ran from a clean checkout of commit 4a0216b with
an empty build folder and an empty HOME. Its layout is the taken form above,
and it gave::

    SIGNOFF FAIL perentie_psa (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail power_mw: 85.318, recorded as 120.96 (within 2.42)

Every other check passed, the IR check with VDD 1.40% and VSS 1.88%, and
slack with setup +4.1 ps and hold +0.7 ps. The record check fails because
the power that the change was made to lower has moved, so the figures must
be recorded again with ``--record`` on this layout, and a release run on it
must then pass before release 1.1. ``signoff run --record --only power``
on the same layout renewed the power figure (85.318 mW) in ``signoff.csv``,
and the release run on this layout then gave SIGNOFF PASS (see the release
record of 1.1).
The own checks passed on the same layout (``r09_signoff/``):

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - sign-off setup / hold slack (ps)
     - +3.8 / +0.5
     - +4.1 / +0.7
   * - static IR drop VDD / VSS
     - 3.42% / 2.84%
     - 1.40% / 1.88%
   * - power, block / macros (mW)
     - 121.0 / 104.9
     - 85.3 / 69.7
   * - global route overflow (tracks)
     - 4, router clean
     - 6, router clean
   * - placed cells (repair, hold, clock)
     - 59,029 (5,299, 4,451, 1,137)
     - 57,443 (5,080, 3,280, 1,129)
   * - clk_core skew / insertion, slow (ps)
     - 23.4 / 314.0, registers only
     - 61.5 / 309.4 with the macro pins, 25.3 registers only
   * - worst lane receive mismatch / transmit skew (ps)
     - 26.2 / 19.2
     - 29.4 / 19.3
   * - SLVT share
     - 6.0%
     - 6.1%
   * - scan shift, four-state
     - 16 of 16, 9 of 9
     - 16 of 16, 9 of 9

What the checks show and leave out
----------------------------------

The clock stage places each macro gate by latencies estimated from
placement, and those overrate the wire down the north pin channels. On the
routed layout the north macros' clock pins arrive up to 28 ps before the
earliest register, which takes clk_core's skew with the macro pins to
61.5 ps against 25.3 ps for the registers alone, inside the 80 ps target.
Tuning the gates' feeds on routed parasitics would close that gap.

Correction, from the tag state write port record: the tag state's write
clock pin does have setup and hold checks in its Liberty view, and the timer
and sign-off time them on clk_core. The clock report missed the pin because
its dump listed clock pins by all_registers, which leaves out a clock pin
that launches nothing. The write clock arrives at 277.6 ps late at the slow
corner, 0.1 ps from the read clock, and the report now judges all 13 macro
clock pins.
