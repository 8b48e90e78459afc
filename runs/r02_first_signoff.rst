r02: clock tree, route and the first whole sign-off
===================================================

This run took the placed design (TIMER_COUNT 16) through the clock trees, a
global route with repair, detailed routing on M2 to M7 with the M7 bands in,
the ECO stage, fillers, the GDS merge and one whole ``make signoff``. The
excerpts of our own checks and the sign-off verdict are in
``r02_first_signoff/``, with the picture of the final layout.

Stages
------

Setup is at the slow corner and hold at the fast one. From the clock tree on,
clocks are propagated. The route and later stages are timed on extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup WNS (ps)
     - worst hold (ps)
     - tx_fclk setup WNS (ps)
     - overflow
     - router violations
     - placed cells
   * - placement
     - +100.8
     - +10.9
     - -77.6
     - 
     - 
     - 53,569
   * - clock tree
     - +16.4
     - +6.6
     - +6.8
     - 
     - 
     - 56,572
   * - global route
     - +20.4
     - +9.1
     - +6.1
     - 0
     - 
     - 57,741
   * - detailed route
     - +47.8
     - +7.9
     - +6.1
     - 
     - 0
     - 57,741
   * - ECO and final
     - +47.8
     - +7.9
     - +6.1
     - 
     - 0
     - 57,741

Sign-off read +4.1 ps of setup and +0.7 ps of hold over all modes and corners
(the worst ends are the transmit pins), 0 DRC markers beyond the stock rules and
a clean LVS trace.

Final cells by kind: 35,830 logic, 16,152 scan flops, 65 synchronizer first
stages, 3,715 hold buffers, 798 port buffers, 1,113 clock cells (tree, clock
gates, forwarded-clock inverters and delay cells, hung SRAM and lane buffers)
and 68 shift buffers, with 4,586 taps and 12 macros. SLVT is 5.8% of the cells.

Clock trees
-----------

The tree builder would put the SRAMs on a tree of their own, so their clock
pins come off before the tree and each gets a buffer after it, fed from the
branch that brings it nearest the mean register latency. The north row's clock
pins sit at the far end of an 84 um channel, which costs about a tree level.

The scan chains were stitched by location before the tree, and neighbours on
different leaves needed 7,600 hold buffers after it. Each chain is stitched
again by leaf (same flops, same ports), which brought the hold buffers at the
clock stage down to 2,600.

.. list-table::
   :header-rows: 1

   * - clock
     - skew slow / fast (ps)
     - insertion slow / fast (ps)
   * - clk_core
     - 31.4 / 26.5
     - 310.6 / 209.1
   * - hclk
     - 2.1 / 1.8
     - 71.6 / 47.2
   * - clk_link
     - 12.8 / 16.9
     - 96.1 / 71.3

Link lanes
----------

Each transmit lane's 17 output flops and its clock inverter hang on one buffer,
and four SLVT delay cells before the tx_fclk port buffer bring the forwarded
clock into its window at both corners (4 to 6 ps of margin at the slow corner,
where the window leaves 2.5 ps after the setup uncertainty). The capture flops
of each receive lane hang on a buffer fed straight from the rx_fclk pin, so
their clock keeps up with their data.

.. list-table::
   :header-rows: 1

   * - lane figure
     - slow (ps)
     - fast (ps)
     - limit (ps)
   * - receive data-to-clock mismatch, worst lane
     - -27.1
     - -14.8
     - 60
   * - transmit pin skew, worst lane
     - 18.9
     - 9.8
     - 40

Before the receive capture flops got their own buffer, they sat 120 ps down the
lane tree and the mismatch was -84 to -96 ps.

Sign-off
--------

``SIGNOFF FAIL``, 24 checks passed. What failed::

    FAIL  structure    fail unread_input: 2 unread inputs ... ahb_htrans[0], host_rx_keep[0]
    FAIL  crossings    fail unlisted/func: 39798 crossings with no [[crossing]] entry
    FAIL  ir           fail drop/VDD: 9.1811 % (at most 3), 64.3 mV at u_completion.u_reassembly.u_tag_state.u_ram
                       fail drop/VSS: 7.9899 % (at most 3), 55.9 mV at u_completion.u_reassembly.u_tag_state.u_ram
    FAIL  gatesim      fail final/test=config: fails from seed2: no completion for tag 89 (kind 0) in 2000 cycles
    ERROR record       runs/signoff.csv is not written yet

The drop is in the macros' supply connections, not in the rails: standard
cells see 3.3 mV at the median and 19 mV at worst, the bank macros 30 to 39 mV,
and the tag state macro 64 mV. Its M4 rails reach M9 through the thinned stacks
beside an M7 band. The synthesized netlist passes the config test from the same
seed, so the gate-level miss is left to the bench and RTL owners with the log.

An earlier whole run on the same flow stopped gatesim, equiv, rtl, structure,
crossings, power and ir at reading the final netlist, because each lane delay
cell and its output net had the same name. The nets are now named apart.

Not run or not judged
---------------------

- The SDC sets no clock-path slew limit, so our clock slew check lists the
  slews (worst 79 ps at clk_link's root buffer input) and judges nothing.
- DRC ran on 111 of the 551 windows, as the command samples them.
- Every figure that touches the SRAMs rests on their typical-only views.
