r06: static IR drop, attempt 3
==============================

r05 passed every sign-off check but static IR drop: VDD 5.53% at bank 3's
high half and VSS 6.71% at bank 2's high half, against 3% per rail.
Attempts 1 and 2 (r04) changed the number of macro stacks and the strap
sizes. This attempt started from where the drop accrues.

Where the drop accrued
----------------------

The drop was taken apart by solving the grid of r05 again with one group of
layers at a ten-thousandth of its resistance, the rest of the grid, the
bump points and the powers of sign-off left as they were. The solve with
nothing changed gave exactly sign-off's figures. A layer group whose removal
lowers the worst drop by much carries that much of it.

.. list-table::
   :header-rows: 1

   * - layers made ideal
     - VDD (bank 3 high)
     - VSS (bank 2 high)
   * - none (r05 as signed off)
     - 5.53%
     - 6.71%
   * - M9
     - 4.83%
     - 5.52%
   * - M8 and V8
     - 4.58%
     - 4.82%
   * - the stack, V4 to V7 with M5 to M7
     - 3.81%
     - 4.98%
   * - M4, the macros' rails
     - 3.93%
     - 4.15%
   * - M1 to M3
     - 5.49%
     - 6.50%

So the drop was spread over the bump's M9 strap, M8, the stacks and the
macros' M4 rails, which reach a stack on one rail in four through up to
10 um of 0.096 um rail. The grid of attempt 2 (every rail stacked, M8 every
three row pairs, M9 1.7 um) at the chip's 50 um feed reads 3.27% and 3.66%
by the same solve, with the banks under 3% and the worst points moved to the
tag-state macro (VDD) and to the SRAM clock buffers of banks 0 and 1, which
the legalizer had put in the top row of the west strip under the first M7
band (VSS).

Why the stacks overflowed M6
----------------------------

Attempt 2 overflowed M6 over the macro rows by 80 tracks. Its routed
layout has 50,900 um of M6 over the macros on 2,599 nets. Of the nets with
20 um or more there, by the register that drives them:

.. list-table::
   :header-rows: 1

   * - source
     - nets
     - M6 over the macros (um)
   * - aligner row registers, to the bank inputs
     - 157
     - 10,985
   * - bank read data, to the release registers
     - 207
     - 9,862
   * - other aligner registers, to the bank controls
     - 184
     - 6,875
   * - staging read data
     - 96
     - 2,649
   * - host_tx
     - 46
     - 1,365

The pin channels between the macros hold no rows, so the cells that belong
at the bank pins (the write multiplexers, the read multiplexers) were
legalized to the nearest rows, which beside the north and south rows are in
the corners of the west strip and in the north-east corner. The aligner's
row registers of the high bits followed them to the north-west corner. From
there every bus ran straight over the macro rows on M6 instead of up and
down the channels.

The fix
-------

Every change below is in the flow, aimed at one of these causes:

- every macro rail keeps its stack, M8 comes every three row pairs and M9 is
  1.7 um wide, as in attempt 2, with the chip's feed unchanged (each net
  every 50 um);
- two fenced strips 10 um high at the channel mouths hold the aligner's row
  registers and every cell that drives a bank input or takes its read data;
- M6 over the macro rows is given 30% less to the global router;
- the SRAM clock buffers stand in the middle band at their channel mouths;
- the tag state's stacks take eight cuts a level;
- the rows that the tag state cuts, which ran east of it under the second M7
  band with no stack of their own, are cut back to the band's east edge.

Forms and figures
-----------------

Each form was routed and read by ``signoff run ... --only
grid,power,ir`` (the first form also by drc, lvs, routing and slack). The
forms after the first carry the RTL of commit a6c9118.

.. list-table::
   :header-rows: 1

   * - form
     - global route overflow
     - VDD
     - VSS
   * - first: strips, every rail stacked, tag state on a VDD bump row
     - 33 tracks, router clean
     - 3.98%, tag state
     - 3.42%, a clock buffer under band 2 beside the tag state
   * - tag state back at mid band, rows beside it cut
     - 34
     - 3.82%, tag state
     - 2.84%
   * - as above, eight cuts a level in its stacks (taken)
     - 4
     - 3.42%, tag state
     - 2.84%
   * - tag state between a VDD and a VSS bump column, two cuts
     - 15
     - 3.15%
     - not read: the VSS strap at the band edge was not drawn
   * - as above, eight cuts
     - 9
     - 2.65%
     - 4.01%, tag state, with the band-edge VSS strap not drawn
   * - taken form, tag state spanning a VDD and a VSS bump row
     - 116
     - 3.61%
     - 2.84%

The first form also passed DRC, LVS, routing and the grid, with sign-off
setup +4.0 ps and hold +0.5 ps.

In the form taken, the tag state's drop with each layer group made ideal
reads 1.59% (M9), 1.71% (M8), 2.46% (stacks) and 2.99% (M4). Its current,
about 11 mA in 8 x 28 um, runs 15 to 21 um along M8 and M9 from the nearest
straps that a bump feeds. Moving the macro under a VDD bump column takes it
away from the VSS ones by as much, and the grid builder then leaves out the
M9 strap at the band's edge that fed its VSS. The miss stays in the pending
list with 3.42%; the whole sign-off of the head commit is r08.
