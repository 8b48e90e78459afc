r08: whole sign-off of the release
==================================

``make signoff THREADS=8`` ran from a clean checkout of commit ff9a023, as a
new user would, with an empty build folder: synthesis to GDS, the whole
sign-off, then every own check on that layout. It took 43 minutes on 8
threads. The RTL is that of commit a6c9118, with the fixes for review rows
DR-31 to DR-33, and the flow that of attempt 3 of the grid (r06, last form).

The whole sign-off gave 26 checks passing, IR open, and the record check
failing: the figures had moved from those of r05, which the record held
(for example 3,276 excepted endpoints against 3,204). As the record check
asks after a change that moves them, sign-off was run once more on the same
layout with ``--record``, and ``signoff.csv`` holds its figures. That run is
the closing one::

    SIGNOFF OPEN perentie_psa (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the pending row of static IR drop on VDD::

    fail drop/VDD: 3.417 % (at most 3), 23.9 mV at u_completion.u_reassembly.u_tag_state.u_ram (78.268, 140.976)

The own checks on the same layout all passed: clock skew and insertion,
lane skew, SLVT share, outline, scan shift through all 16 chains and the
four-state simulation. The clock slew check reports N/A, because neither
mode's SDC limits the clock-path slew. Their outputs and the sign-off
summary are in ``r08_signoff/``, with the layout picture.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
   * - sign-off setup / hold slack (ps)
     - +4.1 / +0.8
     - +3.8 / +0.5
   * - static IR drop VDD / VSS
     - 5.53% / 6.71%
     - 3.42% / 2.84%
   * - global route overflow (tracks)
     - 0
     - 4, router clean
   * - placed cells (repair, hold, clock)
     - 58,285
     - 59,029 (5,299, 4,451, 1,137)
   * - cells from synthesis
     - 46,632
     - 47,491
   * - clk_core skew / insertion, slow (ps)
     - 31.4 / 310.6 (r03)
     - 23.4 / 314.0
   * - worst lane receive mismatch / transmit skew (ps)
     - 27.1 / 18.9 (r03)
     - 26.2 / 19.2
   * - SLVT share
     - 5.8%
     - 6.0%
   * - power (mW)
     - 120.7
     - 121.0

Not run: the protocol models (``make model``, outside the sign-off) were run
on their commits, not in this run. The bench case ``+test=lane_stop_edge``
fails and stays outside the twelve runs (DR-39).
