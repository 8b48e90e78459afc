r07: delay cells for hold repair
================================

Most of the hold buffers sit at the SRAM inputs, whose 50 ps hold
requirement the register tree does not cover. The kit's delay cells
(HB1xp67 to HB4xp67) are barred there by the dont_use pattern ``*xp*``,
which keeps the weak xp cells out of every other use. We tried freeing the
delay cells for hold repair only (``unset_dont_use`` ahead of
``repair_timing -hold`` at placement and at the clock tree), and judged the
change at the clock tree stage, at the slow corner for setup and the fast
one for hold, with power from the timer's default activity.

The trial ran twice: on the grid and placement of r05, and on those of
attempt 3 (r06, first form), where the bank strips shorten the paths into
the SRAMs and so need more hold repair.

.. list-table::
   :header-rows: 1

   * - placement
     - hold repair
     - hold cells
     - their power (mW)
     - block power (mW)
     - clk_core setup (ps)
     - hold (ps)
   * - r05
     - buffers
     - 2,814
     - 1.15
     - 98.6
     - +54.2
     - +6.6
   * - r05
     - delay cells freed
     - 1,602
     - 0.78
     - 98.0
     - +5.2
     - +6.8
   * - r06 first form
     - buffers
     - 3,906
     - 2.03
     - 97.2
     - +103.2
     - +6.8
   * - r06 first form
     - delay cells freed
     - 3,061
     - 1.74
     - 96.4
     - +4.3
     - +6.8

The delay cells save 850 to 1,200 cells and about 0.3 mW at equal hold
slack, but not at equal setup slack. Hold repair puts an HB1xp67 on a long
wire to a macro pin, where it adds over 200 ps, and clk_core's setup margin
at the clock tree falls from +103 to +4 ps. The repair keeps setup met, but
the margin that routing and extraction use up is gone, so the change was not
taken and the flow keeps buffers for hold. The hold buffers remain in the
planned size (see *Perentie-PSA specification*, section Planned size).
