Buffer trace: where the hold and repair buffers come from
=========================================================

Release 2.1's base placed 3,485 hold buffers against release 2.0's 4,389,
though it ran the same later stages with the same settings on release 2.0's
placed database with spare cells added (*Runs r17 and r18*, the base). This
run traces every hold buffer of releases 1.2, 2.0 and 2.1's base to the
endpoints that it feeds and to the stage that put it in, measures the hold
slack that those endpoints had before repair, and sorts release 1.2's repair
buffers by kind and by the net that they sit on.

What was run
------------

``scripts/buffer_trace.tcl`` in scratch layout sessions (4 threads, the
flow's libraries, constraints and RC, ``scan_en`` left free as the stages
leave it, clocks propagated behind the tree), and ``scripts/buffer_classes.py``
for the tables. Nothing in the build folders was written; the output is in
a scratch folder outside the repository (``names/``, ``trace/``, ``slack/``,
``rerepair/``, ``reports/``).

.. list-table::
   :header-rows: 1

   * - mode
     - databases
     - what it gives
   * - names
     - every stage database of ``build/flow`` (release 1.1, whose final
       database release 1.2's ECO starts from), ``build/eco/final``,
       ``build/fast`` and ``build/spare``
     - the stage that put in each instance: the first database that holds
       its name
   * - trace
     - the three final databases, on their own SPEF
     - for each hold buffer the loads that it reaches through buffers, and the
       endpoint of the tightest hold path through it at the fast corner; for
       each repair buffer, port buffer and tie cell the root net above it
       through buffers, its driver, loads and span
   * - slack
     - ``7_cts.odb`` with all hold buffers taken out (``remove_buffers``),
       placement estimates, fast and slow corners; ``8_global_route.odb`` with
       the global route stage's hold buffers taken out, routed again on the
       global router; the final databases on their SPEF, with and without
       the hold buffers
     - each endpoint's hold slack before repair, with the clock arrival at
       the endpoint (late) and at its launching register (early)
   * - rerepair
     - ``7_cts.odb`` and ``8_global_route.odb`` of 2.0 and 2.1's base with that
       stage's hold buffers taken out
     - the stage's ``repair_timing -hold -hold_margin 5`` run again, and again
       with the repair's option that keeps nothing in hand at ends that meet the margin (``hold_missed_only``, in the tool hooks), each new buffer with its endpoint class

Endpoint classes follow *path_classes.tcl*: a path from a host port is
``host_port``, an SRAM input is ``macro_input`` (here split by macro and pin
kind), and the other flop inputs take the module class of the endpoint
(``decode`` is ``u_host_rx``, ``lane_read`` is ``u_device.u_link_rx``, which
are mostly rx_fclk paths). Scan shift paths (QN to SI) are one class.

Hold buffers by class and stage
-------------------------------

Each cell gives the count at the final database, split as placement / clock
stage / global route stage. No later stage put in a hold buffer, and the
functional ECO of release 1.2 put in none.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - 1.2
     - 2.0
     - 2.1 base
     - 2.1 base less 2.0
   * - SRAM inputs, bank halves (data)
     - 786 (13 / 739 / 34)
     - 1,427 (12 / 1,212 / 203)
     - 512 (12 / 485 / 15)
     - -915
   * - host_port: host_rx_data into u_host_rx.in_q and skid_q (D)
     - 750 (0 / 462 / 288)
     - 989 (0 / 508 / 481)
     - 855 (0 / 466 / 389)
     - -134
   * - scan shift (SI)
     - 884 (0 / 505 / 379)
     - 846 (0 / 531 / 315)
     - 769 (0 / 455 / 314)
     - -77
   * - SRAM inputs, staging halves (data)
     - 501 (320 / 181 / 0)
     - 605 (338 / 267 / 0)
     - 749 (335 / 414 / 0)
     - +144
   * - flop D, other (mostly u_host_tx.arb_beat from the splitter)
     - 58 (0 / 20 / 38)
     - 193 (0 / 39 / 154)
     - 184 (0 / 58 / 126)
     - -9
   * - flop D, lane_read (lane capture into the FIFOs)
     - 157 (0 / 97 / 60)
     - 134 (0 / 81 / 53)
     - 127 (0 / 74 / 53)
     - -7
   * - flop D, reassembly (aligner row_b_q from rotated_q)
     - 62 (0 / 6 / 56)
     - 1 (0 / 0 / 1)
     - 96 (0 / 2 / 94)
     - +95
   * - flop D, splitter
     - 16 (9 / 0 / 7)
     - 123 (5 / 60 / 58)
     - 93 (8 / 55 / 30)
     - -30
   * - SRAM inputs, tag state (data, address)
     - 62 (61 / 1 / 0)
     - 49 (49 / 0 / 0)
     - 79 (49 / 29 / 1)
     - +30
   * - flop D, config
     - 0
     - 12 (0 / 1 / 11)
     - 18 (0 / 9 / 9)
     - +6
   * - SRAM inputs, shadow RAM
     - 0
     - 9 (0 / 0 / 9)
     - 2 (0 / 0 / 2)
     - -7
   * - other (host_port into other flops, decode D)
     - 4
     - 1
     - 1
     - 0
   * - total
     - 3,280 (403 / 2,011 / 866)
     - 4,389 (404 / 2,699 / 1,286)
     - 3,485 (404 / 2,047 / 1,034)
     - -904

The SRAM inputs (banks, staging, tag state, shadow) hold 1,349, 2,090 and
1,342 of the three totals. About 900, 1,350 and 700 hold buffers stand
ahead of the logic in front of their endpoint (on a register's output,
before the bank input multiplexers), and fewer than 45 feed endpoints of more
than one class.

Per bank half, clock stage and global route stage together: 2.0 put 242,
102, 44, 110, 347, 233, 137 and 200 buffers on banks 0 to 3 (high, low half
in turn); 2.1's base put 35, 19, 130, 11, 152, 78, 43 and 32.

Hold slack before repair
------------------------

Clock stage databases with every hold buffer taken out, placement
estimates, fast corner; endpoints under the clock stage's 5 ps margin.
Deficit is the sum of (5 ps less slack).

.. list-table::
   :header-rows: 1

   * - class
     - 1.2: ends, worst, deficit
     - 2.0
     - 2.1 base
   * - host_port into u_host_rx
     - 448, -18.2, 6,183 ps
     - 450, -25.5, 7,090 ps
     - 453, -20.5, 6,686 ps
   * - SRAM staging data
     - 95, -31.9, 2,674 ps
     - 131, -41.2, 3,915 ps
     - 235, -38.0, 4,774 ps
   * - SRAM bank data
     - 105, -14.3, 679 ps
     - 306, -26.1, 2,546 ps
     - 55, -12.1, 246 ps
   * - scan shift (clk_core)
     - 248, -18.6, 1,044 ps
     - 232, -21.6, 1,274 ps
     - 219, -19.0, 782 ps
   * - lane_read (rx_fclk0 to 3)
     - 370, -3.8, 1,877 ps
     - 251, -2.8, 983 ps
     - 249, -2.8, 942 ps
   * - SRAM tag state data
     - 9, -5.0, 55 ps
     - 0
     - 17, -9.7, 111 ps
   * - all classes
     - 1,281, -31.9, 12,578 ps
     - 1,413, -41.2, 15,976 ps
     - 1,268, -38.0, 13,691 ps

By slack, 2.0's bank data inputs were 4 ends at -30 to -20 ps, 49 at -20 to
-10, 142 at -10 to 0 and 111 at 0 to 5; 2.1's base had 1, 15 and 39 in the
last three bins. At the slow corner only the host port paths (2.0, base
and 1.2: 201, 139 and 142 ends under 5 ps, worst -18.5, -8.1 and -7.2 ps), a
few shift paths and the transmit lane pins fall under the margin; no SRAM
input does.

The global route stage, timed on its own global routes with its hold
buffers taken out, found only 73 (2.0), 78 (2.1 base) and 54 (1.2) ends
under 5 ps at the fast corner, most of them host port paths, and at the slow
corner only the 68 transmit lane pins, whose cells are kept from repair.
Its 1,286 and 1,034 hold buffers went mostly to ends that already met the
margin: of 2.0's, 389 to ends at 5 to 10 ps, 463 at 10 to 15, 266 at 15 to 20
and 68 at 20 to 25 ps.

Clock arrivals at the SRAMs
---------------------------

Fast corner, clock stage, placement estimates: the late clock arrival at
the macro clock pin, the median early clock arrival at the registers that
launch into the macro's inputs within 40 ps of hold slack (the aligner rows
for the banks, the ingest slots for the staging halves), and their
difference. The slow-corner latency is what the clock stage aimed each macro
gate at (291.1 ps in 2.0, 291.2 ps in 2.1's base, the mean of clk_core's
registers).

.. list-table::
   :header-rows: 1

   * - macro
     - gate at the slow corner, 2.0 / 2.1 base (ps)
     - macro pin, 2.0 / 2.1 base
     - launching registers, 2.0 / 2.1 base
     - difference, 2.0 / 2.1 base
     - inputs under 5 ps before repair
     - hold buffers, clock stage
   * - bank 0 high
     - 306.5 / 277.9
     - 229.5 / 211.7
     - 162.9 / 167.1
     - 66.6 / 44.6
     - 92 / 0
     - 242 / 35
   * - bank 0 low
     - 284.7 / 277.6
     - 193.2 / 187.8
     - 163.3 / 168.3
     - 30.0 / 19.5
     - 8 / 0
     - 79 / 13
   * - bank 1 high
     - 284.9 / 283.4
     - 208.6 / 214.1
     - 163.1 / 166.9
     - 45.6 / 47.1
     - 1 / 10
     - 44 / 130
   * - bank 1 low
     - 290.5 / 283.1
     - 193.7 / 188.2
     - 163.3 / 168.7
     - 30.4 / 19.6
     - 7 / 0
     - 52 / 3
   * - bank 2 high
     - 296.2 / 293.7
     - 226.6 / 216.2
     - 162.9 / 166.5
     - 63.7 / 49.8
     - 90 / 27
     - 347 / 152
   * - bank 2 low
     - 280.5 / 279.2
     - 200.5 / 194.1
     - 163.3 / 168.7
     - 37.2 / 25.5
     - 40 / 3
     - 192 / 78
   * - bank 3 high
     - 297.9 / 281.6
     - 225.5 / 216.6
     - 162.9 / 166.8
     - 62.6 / 49.8
     - 47 / 14
     - 137 / 43
   * - bank 3 low
     - 282.2 / 286.8
     - 200.0 / 193.7
     - 163.3 / 168.7
     - 36.7 / 25.0
     - 21 / 1
     - 119 / 31
   * - staging high
     - 294.2 / 285.7
     - 221.3 / 214.5
     - 175.0 / 173.8
     - 46.3 / 40.7
     - 115 / 110
     - 266 / 245
   * - staging low
     - 292.8 / 293.9
     - 195.9 / 194.9
     - 181.0 / 166.1
     - 14.9 / 28.8
     - 16 / 125
     - 1 / 169
   * - tag state
     - 277.3 / 291.7
     - 181.9 / 192.6
     - 184.4 / 173.1
     - -2.5 / 19.5
     - 0 / 17
     - 0 / 29

On every macro the build with the larger difference got more buffers.
Release 1.2 fits too: its bank 0 low gate landed at 311.3 ps for a 293.5 ps
target, its pin at 207.5 ps against launching registers at 164.7 ps
(42.8 ps), and it took 289 of 1.2's 739 clock-stage bank buffers.

On the routed layouts (final SPEF) the north macros' clock pins arrive 38 to
46 ps earlier than the clock stage's placement estimate said (2.0: bank 0 to
3 high 186.6, 166.6, 188.4, 186.8 ps, staging high 182.2 ps; 2.1's base:
172.0, 170.7, 174.0, 171.6 and 168.8 ps), while the south ones agree within
2 ps in 2.0 and within 10 ps in the base. Timed on the routed layouts with
every hold buffer taken out, the high bank halves miss hold at 2 inputs in
2.0 (worst -1.8 ps) and at none in 2.1's base, and the staging high half
misses at 56 inputs (worst -3.1 ps) and at none: the
770 (2.0) and 360 (2.1 base) buffers on the high bank halves and most of the
staging high half's pay for clock wire that the estimate puts down the north
pin channels and the router does not. Over all classes, the routed layouts
without hold buffers miss hold (under 0 ps) at 832 (2.0), 705 (2.1 base) and
916 (1.2) endpoints, 462, 453 and 462 of them host port paths.

Where the 904 went
------------------

The clock stage put in 652 fewer (2,699 against 2,047) and the global route
stage 252 fewer (1,286 against 1,034); placement's 404 are the same cells.
By class, the bank halves' data inputs lost 915 (clock stage 727, global
route stage 188), the host port paths 134 and the shift paths 77, while the
staging halves gained 144, the aligner's row_b_q inputs 95 and the tag state
30.

The cause is the clock latency of the bank macros' clock pins against the
aligner row registers that launch into them. The spare cells moved their
neighbours in legalization, the tree builder clustered the sinks otherwise
(1,093 clock cells in 2.0, 1,088 in the base), and the clock stage's hang
step, which feeds each SRAM gate from the nearest leaf or a net up its
branch, found other feeds. In 2.0 bank 0 high's gate landed 15.4 ps over
its target at the slow corner (306.5 ps), bank 2 and 3 high 5 to 7 ps over;
in the base these three landed 13.3 ps under to 2.5 ps over. At the fast
corner, where hold binds, seven of 2.0's eight bank pins were 5 to 18 ps
later and the aligner rows 3.6 to 5.4 ps earlier, so those seven halves had
10.5 to 22.0 ps more clock between launch and capture (bank 1 high had
1.5 ps less). That put 306 bank inputs under the margin before repair
(2,546 ps short) against 55 (246 ps), and the clock stage's repair, run again
on each database, puts in 1,205 and 480 buffers at the bank inputs, as the
flow did (1,212 and 485).

The same moves account for the classes that went the other way. The base's
later row clock also clocks the row_b_q registers later against rotated_q,
which launches into them (at the global route stage 211.9 against 177.9 ps
in the base, 197.7 against 179.8 ps in 2.0; 68 of those paths within 15 ps
of hold slack against 1), which cost it 94 buffers there. The staging low
half's launching registers came 15 ps earlier (difference 28.8 against
14.9 ps), which cost it 168, and the tag state's gate landed 14 ps later,
which cost it 29. The host port paths' 134 fewer are 42 at the clock stage
and 92 of the global route stage's padding (see below).

Two things magnify each picosecond. The clock stage times the north macros
on a clock wire about 40 ps longer than the routed one, so their inputs are
repaired against skew that the layout does not have. And the repair keeps
slack in hand beyond the margin: run again with that option, the
clock stage's repair puts in 1,913 instead of 2,785 buffers in 2.0 and 1,229
instead of 2,079 in the base, and the global route stage's 87 instead of
1,186 and 70 instead of 982. The difference between the builds stays in the
ends that miss (bank inputs 748 against 124 with that option),
while at the global route stage it is padding: 1,186 against 982 buffers
when run again, 87 against 70 without the padding.

The host port paths are constraint-bound: host_rx_data has a minimum input
delay of 0 against the mean clock arrival (about 168 ps at the fast corner
at the clock stage), and the u_host_rx capture registers are clocked at
about 197 ps, so about 450 inputs start 0 to 25 ps under zero in every
build, most of them 10 to 20 ps.

Repair buffers of release 1.2
-----------------------------

The final database of release 1.2 holds 4,971 ``rebuffer`` and 109
``load_slew`` cells (the 5,080 repair buffers of the specification's
*Planned size*), 798 port buffers and 98 tie cells. Placement names new
cells from one counter, so its steps part by the numbers: the timing-driven
global placement's cells come before the port buffers (``rebuffer6`` to
``rebuffer6480``), then the port buffers, ``repair_design`` (``load_slew``),
the tie cells and setup repair (``rebuffer7540`` to ``rebuffer7782``).

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - nets they sit on
     - cause
   * - buffering inside timing-driven global placement, kept
     - 4,797
     - scan_en 1,103; nets of 64 or more loads 878 (112 nets); nets of 16 to
       63 loads 930 (420 nets); SRAM input buses 837 (763 data, 53 address,
       21 enables); nets under 16 loads 740 spanning 50 um or more and 210
       under; SRAM read data 53; resets 46
     - global_placement -timing_driven buffers and sizes for load, slew and
       timing twice while spreading and keeps the result (its
       -keep_resize_below_overflow defaults to 1): +4.86% of cell area
   * - port buffers (buffer_ports)
     - 798
     - 408 inputs (host_rx_data 256, rx_data 64, ahb_hwdata 32, scan_in 16,
       others) and 390 outputs
     - every non-clock port gets a BUFx3
   * - setup repair at placement
     - 174
     - 54 on nets of 64 or more loads, 47 on long nets, 33 on nets of 16 to
       63 loads, 22 on SRAM buses and read data, 8 on scan_en
     - 68 failing ends (transmit lane pins): 243 put in (174 left in the
       final database), 221 other buffers taken out
   * - tie cells (repair_tie_fanout -separation 1)
     - 98
     - 64 TIEHI, 34 TIELO, one a tied pin (the tag state's constant inputs
       among them)
     - one tie cell a load
   * - repair_design at the global route stage
     - 79
     - 71 on nets under 16 loads spanning 50 um or more, 7 on scan_in
     - slew and capacitance on global-route estimates
   * - repair_design at placement, after the port buffers
     - 30
     - 26 on long nets
     - slew and capacitance (67 put in, 30 left in the final database)

The biggest single net is scan_en: 1,112 buffers (1,103 from placement)
feed its 16,456 scan-enable pins across 428 um, about 15 pins a buffer. The
next are the select and enable nets of the 256-bit datapaths: a reset
synchronizer output (632 loads, 44 buffers), decoded selects driven by logic
(530 to 700 AO32, OAI22 and AO332 loads each, 20 to 42 buffers a net), the
host transmit skid_valid (519 loads, 32), request four_dw (514, 25), the
release spare_valid_q (780, 20) and the splitter's rotate_q bits (500 to
550, 13 to 19). By driver, the register buses with most are link receive
msg_word (214), host transmit out_beat (203), host receive in_q (81), the
shadow RAM's read data (62) and host receive beat_q (55).

What was not measured
---------------------

- Pre-repair slack keeps everything else of the stage database: the cells
  that hold repair resized (49 to 69 a stage) stay resized, and setup
  repair's changes stay. The placement stage's hold repair (ideal clocks,
  10 ps margin) was not run again; its 403 and 404 buffers are counted by
  class only.
- How far beyond the margin the repair pads is not documented by the tool;
  it was seen only through the that option runs. Whether a layout
  repaired with that option, or with the SRAM gates fed otherwise,
  passes hold at sign-off was not measured.
- The routed timing without hold buffers reads the final SPEF, which has no
  wire for the nets that the removal joined (2,756 loads of 2,558 nets);
  those wires count as none, which makes hold look worse than it would be.
- Inside the timing-driven placement, buffers for load and slew and buffers
  for timing share one name and one counter range and were not told apart.
  The 96 buffers that placement's repair_design put behind tie cells are no
  longer in any database.

Running it again
----------------

On one build folder B with period P, from the repository's top with
FLOW_HOME set: ``MODE=names`` on each stage database, ``buffer_classes.py
newholds`` for the clock and global route stages' lists, then ``MODE=trace``
on the final database with its SPEF, ``MODE=slack`` on ``7_cts.odb`` with
``REMOVE=all`` (fast, then ``CORNER=slow``), on ``8_global_route.odb`` with
the global route stage's list and ``PARASITICS=global_route``, on the final
database with ``REMOVE=none PARASITICS=spef SLACK_MAX=150`` for the routed
clock arrivals, and ``MODE=rerepair`` on ``7_cts.odb`` with the clock stage's
list; ``buffer_classes.py holds``, ``slack``, ``rerepair`` and ``repairs``
make the tables. Each session takes 1 to 2 minutes and about 2 GB.
