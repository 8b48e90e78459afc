Runs
====

Each run that decided something has a record here. Setup is the worst slack
at the slow corner and hold at the fast corner; TNS is over all clocks.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - core area (um2)
     - placed cells
   * - r01 (TIMER_COUNT 32)
     - bf3ca35
     - global route
     - -94.1 (tx_fclk pins); clk_core +154.1
     - -5,300 (tx_fclk only)
     - +11.0
     - 15 tracks
     - not run
     - 53,177
     - 58,696
   * - r02
     - 329aa9c
     - whole sign-off
     - +4.1 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0
     - 51,430
     - 57,741
   * - r03
     - 329aa9c
     - whole sign-off
     - +4.1 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0
     - 51,445
     - 57,741
   * - r04 (grid attempt 1)
     - 329aa9c
     - grid, power, IR
     - +4.0 (flow, final stage)
     - 0
     - +0.7 (flow, final stage)
     - 0
     - not run
     - 51,445
     - 58,285
   * - r05
     - 329aa9c
     - whole sign-off
     - +4.1 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0
     - 51,445
     - 58,285

r01 is ``r01_first_placement.rst``; r02 is ``r02_first_signoff.rst`` with its
excerpts in ``r02_first_signoff/``; r03 is ``r03_signoff.rst`` with its excerpts in ``r03_signoff/``; r04
is ``r04_ir_grid.rst``; r05 is ``r05_signoff.rst``, whose figures are in
``signoff.csv``.
