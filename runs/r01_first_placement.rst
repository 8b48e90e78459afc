r01: first placement at full size, TIMER_COUNT 32
=================================================

The first run took the full-size RTL (commit bf3ca35, TIMER_COUNT 32) through
synthesis, the floorplan, the M7 bands, the grid, the scan swap, placement
with stitching and repair, and a first global route, at 1.0625 GHz. Setup is
at the slow corner and hold at the fast corner, with ideal clocks (no tree
yet), 5% derates and 10% on the macros.

Cells
-----

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - synthesis (17,601 registers)
     - 51,451
   * - placed logic, repair buffers included
     - 39,574
   * - scan flops
     - 17,536
   * - synchronizer first stages (kept plain)
     - 65
   * - clock gates and forwarded-clock inverters
     - 198
   * - port buffers
     - 798
   * - hold buffers (before the tree, both corners)
     - 525
   * - placed total (taps and macros not counted)
     - 58,696

Placement added 7,245 cells (14%) to synthesis before the clock tree and
before hold repair on a built tree. At about 340 cells per timer entry,
TIMER_COUNT 16 gives about 46,000 cells from synthesis and 53,000 placed
before the tree, which is the nearest to 50,000 that the range 16 to 48
allows. TIMER_COUNT was therefore set to 16 (review finding DR-12).

Outline and slack
-----------------

The core is 188.3 um by 282.4 um (height to width 1.50), from the
synthesized area with scan at 52% utilization.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - clk_core
     - +154.1
     - 0
     - +11.0
   * - hclk
     - +789.7
     - 0
     - +15.6
   * - clk_link
     - +343.2
     - 0
     - +15.8
   * - rx_fclk0 to 3
     - +195.6
     - 0
     - +14.9
   * - tx_fclk0 to 3 (pin window)
     - -94.1
     - -1,330 (17 outputs a lane)
     - +69.4

Every clock meets setup at placement but the forwarded transmit clocks.
Their data goes through a flop and an output buffer, about 80 ps more than
the inverter that makes tx_fclk, against a window of plus or minus 40 ps.
This is closed after the clock tree by delaying each lane's tx_fclk, which
is still open.

Global route
------------

The first global route had 153 tracks of overflow, with M6 columns over the
macros at 82 to 86%. The grid's via stacks on every macro supply rail walled
off M6 over the macros outside the M7 bands. Keeping one stack in four took
overflow to 15 tracks, and M6 use over the macro rows to 50.4% (south) and
56.0% (north), worst column 72.4% (review finding DR-11 asks for under 80%).
The remaining hot spots lie over bank 0's pin side. The congestion map is
r01_groute_congestion.png.

Checks
------

The constraints check was clean in both modes, the floorplan check passed
its 14 items, and the placed netlist was proved equal to the RTL with
scan_en at 0. IR drop was not run.
