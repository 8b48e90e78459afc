Run r21: the compact derivative's outline and floorplan, judged at placement
==========================================================================

Run r21 is the set of placement trials that chose release 3.0's outline,
floorplan settings and spare grid, before its first whole layout. Each trial
took release 1.2's netlist (the compact build's synthesis, 47,590 cells)
through the floorplan, grid, scan swap, placement and the placement stage's
global route in a scratch build folder, with one settings file read over
``flow/compact.tcl``, at the flow of commit 89bf35b. The figure judged is the
overflow of that global route (``6_groute.log``, with the router's 25%
reserve), with the congestion report sorted into 10 um boxes.

Outline
-------

The first outline scaled release 1.2's floorplan to 65% at a height of 1.5
times the width. It overflowed by 301 tracks, where release 1.2's outline
with the same netlist and settings overflows by 12. All of it was horizontal
and in two places: the east edge of the west strip beside bank 0's high half
(x 20 to 30 um, y 160 to 240 um, 145 tracks) and the mouth of channel 0/1
under the north row (x 40 to 60 um, y 140 to 200 um).

.. list-table::
   :header-rows: 1

   * - trial
     - core (um)
     - west strip, band (um)
     - overflow (tracks)
     - clk_core setup at placement
   * - release 1.2's outline
     - 185.166 x 277.830
     - 45.1, 109.8
     - 12
     - not read
   * - height over width 1.45
     - 168.804 x 244.890
     - 28.8, 76.9
     - 1,125, mostly around the tag state
     - +118.4 ps
   * - 1.50
     - 165.996 x 248.940
     - 26.0, 80.9
     - 301
     - +121.6 ps
   * - 1.55
     - 163.296 x 252.990
     - 23.3, 85.0
     - 255
     - +109.1 ps
   * - 1.55, placement density 0.80
     - 
     - 
     - 538
     - +119.1 ps
   * - 1.55, host pins over the middle 70% / 80% of the west edge
     - 
     - 
     - 404 / 308
     - +145.5 / +122.4 ps
   * - 1.55, routability-driven placement
     - 
     - 
     - 255, the placement unchanged
     - +109.1 ps
   * - 1.55, buffers at the bank pins in the bank strips
     - 
     - 
     - 143
     - +98.9 ps

The band carries most of the wires, so the taller outline won, and the
west strip's narrowing to 23.3 um cost less than the band's 4 um gained.
Spreading the cells more thinly or the host pins more closely made it worse.

The cause at the west strip's edge was read from the nets in the report:
86 of the 262 nets over capacity there were bank 0's write data, driven by
buffers that placement's repair had put on the bank nets. Repair places such
a buffer next to the pin, in the pin channel, which has no rows, and the
legalizer then moved it to the nearest row, which for the upper part of the
north row is in the west strip, so its wires crossed bank 0 on M6 twice.
788 repair cells stood in the north part of the west strip. With every
buffer and inverter on a bank pin joined to its half's bank strip after each
repair (``bank_strip_repair``), the overflow at that edge fell from 148 to 31
tracks and the total to 143.

Spare grid
----------

With the 1.55 outline and the buffers in the strips, the spare groups were
placed on three more grids and the spare report run on the placed DEF, with
the reach after a fix of DR-41's size (6 OR2, 4 inverters and 4 NAND2):

.. list-table::
   :header-rows: 1

   * - grid
     - groups, spares
     - reach on the base (worst function)
     - reach after a fix
   * - 22 um (run r22's layout)
     - 53, 954
     - 24.7 um
     - 55.7 um (OR2, band's south-east corner)
   * - 20 um
     - 64, 1,152
     - 21.2 um
     - 52.3 um (OR2, north-east corner)
   * - 18 um
     - 81, 1,458
     - 19.9 um
     - 36.4 um (OR2, north-west corner)
   * - 16 um
     - 96, 1,728
     - 18.4 um
     - 40.1 um (OR2, south-west corner)

The 18 um grid was taken, with 40 um as the second target.

SRAM clock gates
----------------

Run r22's hold buffers were traced (``buffer_trace.rst``), and the clock
stage was run again on r23's placed database with the SRAM gates' target
moved from the registers' mean latency:

.. list-table::
   :header-rows: 1

   * - macro_clock_offset
     - hold buffers at the clock stage
     - clk_core setup at the clock stage
   * - 0
     - 2,857
     - -65.5 ps (bank 2's write data)
   * - -20 ps
     - 2,288
     - +3.8 ps
   * - -40 ps
     - 2,051
     - +23.3 ps

Buffering kept by placement
---------------------------

The trace found that most repair buffers of release 1.2 come from the
buffering that timing-driven global placement does while it spreads the
cells, and keeps. With ``place_keep_resize 0`` it keeps none of it and
placement's own repair buffers what the placed design needs. On the full
settings of run r24 that gave 53,134 placed cells at placement against
55,676, 3,227 repair buffers at the clock stage against 5,446, clk_core
setup of +23.8 ps there against +110.6 ps, and 86 tracks of overflow after
the clock tree against 42. The router finished clean (``build/ctryR0``, the
same settings as run r24).

Not run
-------

These trials stopped at placement, or at the clock stage where the table
says so. Their slack is the flow's estimate.
