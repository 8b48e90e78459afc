r04: static IR drop at the macros
=================================

The grid of r02 and r03 failed the 3% static drop on both rails, worst at the
tag-state regfile (VDD 9.18%, VSS 7.99%). The standard cells were not the
cause (2.9 mV median and 19 mV worst on VDD). Sign-off hangs each macro's
current on its M4 supply rails, and the current then reaches M9 through the
via stacks. With a stack on one rail in four (to keep M6 free over the macro
rows), the tag-state regfile had ten stacks a net for about 11 mA, and the
bank macros, whose middles lie under an M7 band, reached their stacks through
2 to 8 um of 5 ohm/um M4 rail.

Each attempt went through the whole flow in its own clone and was judged by
``signoff run --only grid,power,ir``. Grid variants were also screened by
splicing the new grid into the r02 layout and running sign-off's own drop
script. The screen gave exactly sign-off's figures for r02 and attempt 1,
but read VSS 2.51% for attempt 2 where sign-off read 2.93%, so it is good to
about half a percent.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - overflow
     - setup / hold (ps)
   * - r02 (stacks on one rail in four)
     - 9.18%
     - 7.99%
     - 0
     - +4.1 / +0.7
   * - attempt 1: a stack on every rail of the tag-state macro
     - 5.53% (bank 3 high half)
     - 6.71% (bank 2 high half)
     - 0
     - +4.0 / +0.7
   * - attempt 2: every macro rail stacked, M8 every 3 row pairs, M9 1.7 um, bumps 40 um apart
     - 3.02%
     - 2.93%
     - 81 (M6 80)
     - +4.0 / +0.7

Attempt 1 is in the flow (commit 8b28a36). Attempt 2 nearly meets the limit
but overflows M6 over the macro rows, so it was not taken. An M9 strap of
2.2 um at the 5.4 um pitch breaks the spacing rule of long M9 wires, and more
than two via columns on the SRAMs make the grid builder drop bank 3's VDD
stacks, so neither can stand in for the extra stacks. The next attempts are a
stack on every second SRAM rail with the rest of attempt 2, judged first at
global route, and more cuts a stack on the SRAMs without widening them on M6.
DRC was not run on either attempt.
