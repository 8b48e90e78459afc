r03: whole sign-off with crossings, allowances and the settled bench
====================================================================

Run r03 rebuilt the layout from the clock tree on (RTL of commit 329aa9c, flow
and configuration of commit fffefd2) and ran ``make signoff`` in a clean clone
of that commit. It differs from r02 in the sign-off configuration (crossing
entries and the two unread input bits) and in the testbench, which by then
followed the settled specification. The excerpts are in ``r03_signoff/``.

The verdict was SIGNOFF FAIL with 25 checks passed. Structure and crossings,
which failed in r02, passed. Three checks failed:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1089 s
           fail final/test=config: fails from seed2: BENCH FAIL, after: ERROR 1930.629 ns
           core cycle 2049: no completion for tag 89 (kind 0) in 2000 cycles
   FAIL  ir           0 of 2 items passed, 1174 s
           fail drop/VDD: 9.1811 % (at most 3), 64.3 mV at u_completion.u_reassembly.u_tag_state.u_ram
           fail drop/VSS: 7.9899 % (at most 3), 55.9 mV at u_completion.u_reassembly.u_tag_state.u_ram
   ERROR record       0 of 1 items passed, 0 s

Lock was not applicable in the clone, which has no locked copy beside it; CI
compares the lock at every landing.

Figures: setup slack +4.1 ps and hold slack +0.7 ps over both modes and all
corners, 46,632 cells from synthesis, 57,741 placed, core 51,445 um2, power
120.6 mW on the workload, 0 DRC markers beyond the stock rules, LVS clean. The
own checks all passed with the figures of r02 (clock skew 31.4 ps and
insertion 310.6 ps on clk_core at the slow corner, lane mismatch 27.1 ps, lane
pin skew 18.9 ps, SLVT 5.8%, aspect 1.500).

Gate simulation
---------------

From random start 2, the final netlist's host_rx_ready flop was high on the
first two edges, as the specification allows before the reset reaches the
block. The configuration run had queued a read before reset, the read was
taken on edge 2 and lost in the reset on edge 3. The host model marked it lost
but still waited for its completion. The bench now stops waiting for a request
that was lost in a reset (commit e408246). Over 80 random starts of the
configuration run on the synthesized netlist, 27 failed before the change and
none after, and the run 2 final netlist passed seeds 1 to 20 and all ones. A
whole run with the changed bench has not been made yet.

IR drop
-------

See r04.
