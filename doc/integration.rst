Perentie-PSA integration notes
==============================

The chip holds four copies of ``perentie_psa``, one per host link. Each copy
abuts the transaction layer of its PCIe controller on its west edge, meets
the transport neighbour's lanes on its east edge, and is loaded over
AHB-Lite from the north. The block is hardened flat in ASAP7, and its final
layout gives the GDS, DEF, netlist, SPEF and SDC. The ports, registers and
link formats are specified in *Perentie-PSA interface*, and the design in
*Perentie-PSA specification*. Figures that come from a layout run name the
run, and the latest ones are collected in *Status*.

Outline and pins
----------------

The outline was fixed at the RTL freeze, and the floorplan places the pins,
the macros and the M7 bands from it, so the coordinates below hold for every
later layout. They are in um from the lower left corner of the die and were
read from the r08 layout, where they equal those of r05.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 189.486 x 282.150 um (53,463.5 um2)
   * - core
     - 185.166 x 277.830 um (51,444.7 um2), 2.160 um inside each die edge
   * - layers
     - signals on M1 to M7, supply rails and straps on M1, M2, M8 and M9
   * - signal pins
     - M4 on the west and east edges, M5 on the north edge, each 0.024 um wide and 0.084 um deep at the die edge
   * - south edge
     - no signal pins

The pins of each group are spread evenly over their span on the routing
grid, in the order given.

.. list-table::
   :header-rows: 1
   :widths: 8 8 20 64

   * - edge
     - layer
     - span (um)
     - pins, in order
   * - west
     - M4
     - y 2.412 to 140.796
     - host_rx_valid, host_rx_ready, host_rx_sop, host_rx_eop, host_rx_keep[0] to [7], host_rx_data[0] to [255], from south to north
   * - west
     - M4
     - y 141.324 to 279.708
     - host_tx_valid, host_tx_ready, host_tx_sop, host_tx_eop, host_tx_keep[0] to [7], host_tx_data[0] to [255]
   * - north
     - M5
     - x 2.364 to 47.100
     - scan_en, scan_in[0] to [15], scan_out[0] to [15], clk_core, core_rst_n, hclk, hresetn, ahb_hsel, ahb_haddr[0] to [13], ahb_htrans[0] and [1], ahb_hwrite, ahb_hsize[0] to [2], ahb_hready, ahb_hwdata[0] to [31], ahb_hreadyout, ahb_hresp, ahb_hrdata[0] to [31], from west to east
   * - east
     - M4
     - y 171.132 to 279.612
     - the lanes from south to north, with clk_link and link_rst_n between lanes 1 and 2 (table below)

On the east edge each lane has its receive pins and then its transmit pins.
Each group of 18 is the frame pin, data bits 16i to 16i+7, the forwarded
clock and data bits 16i+8 to 16i+15, so the clock sits in the middle of its
17 data and frame pins.

.. list-table::
   :header-rows: 1

   * - lane
     - receive pins y (um)
     - rx_fclk[i] y
     - transmit pins y (um)
     - tx_fclk[i] y
   * - 0
     - 171.132 to 183.852
     - 177.852
     - 184.620 to 197.340
     - 191.340
   * - 1
     - 198.060 to 210.780
     - 204.780
     - 211.548 to 224.268
     - 218.268
   * - 2
     - 226.476 to 239.196
     - 233.244
     - 239.964 to 252.684
     - 246.684
   * - 3
     - 253.452 to 266.172
     - 260.172
     - 266.892 to 279.612
     - 273.612

clk_link is at y 224.988 and link_rst_n at y 225.756.

The macros stand in a south and a north row with the data path in the band
between them, and the west strip (x 2.160 to 45.3) holds the logic near the
host and AHB pins.

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - origin (um)
     - orientation
     - size (um)
   * - reassembly bank 0, low and high halves
     - fakeram_256x128
     - 47.304, 2.160 and 47.304, 195.984
     - FN
     - 16.720 x 84.000
   * - reassembly bank 1
     - fakeram_256x128
     - 76.052, same rows
     - N
     - 16.720 x 84.000
   * - reassembly bank 2
     - fakeram_256x128
     - 92.772, same rows
     - FN
     - 16.720 x 84.000
   * - reassembly bank 3
     - fakeram_256x128
     - 121.520, same rows
     - N
     - 16.720 x 84.000
   * - staging
     - fakeram_256x128
     - 138.240, same rows
     - FN
     - 16.720 x 84.000
   * - tag state
     - fakeregfile_64x64
     - 74.088, 127.056
     - N
     - 8.360 x 28.000
   * - configuration shadow
     - fakeram7_2048x39
     - 166.968, 2.160
     - N
     - 20.330 x 166.600

Routing over the block
----------------------

The block routes its signals on M1 to M7 and keeps M8 and M9 for its
supply. A third of the M7 tracks over the core is left to the top for the
controller's buses, in three vertical bands that each take a ninth of the
core width and run the full height of the die over the pinless sides of the
macro columns.

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
     - over
     - whole M7 tracks
   * - 1
     - 37.017 to 57.591
     - the west side of bank 0
     - 321, x 37.072 to 57.552
   * - 2
     - 82.485 to 103.059
     - the join of banks 1 and 2
     - 321, x 82.512 to 102.992
   * - 3
     - 127.953 to 148.527
     - the join of bank 3 and the staging macro
     - 321, x 128.016 to 148.496

Each band is 20.574 um wide and runs from y 0 to 282.150. Inside a band the
block has an M7 routing blockage, with no M7 wire and no supply via stack.
Its M8 and M9 straps cross the bands, and its signal wiring there is on M6
and below. The top may therefore run vertical M7 wires on the 0.064 um M7 grid
(x = 0.016 + 0.064k um) through each band, entering and leaving at the north
and south edges. It must drop no via to M6 or M8 inside a band, since both
belong to the block.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V. Its grid has M1 and M2
rails under the standard cells, narrow M8 straps over the rails and M9
straps over the whole block, which reach the macros' M4 supply rails through
via stacks outside the M7 bands.

.. list-table::
   :header-rows: 1

   * - net
     - M9 straps, pins at the north and south edges
     - M8 straps
   * - VDD
     - 35, 1.7 um wide, on a 5.4 um pitch from x = 3.51 um
     - 74, 0.288 um wide, every 3.78 um from y = 2.286 um, pins at the west and east edges
   * - VSS
     - 34, 1.7 um wide, on a 5.4 um pitch from x = 6.21 um
     - 37, pins on the east edge between y = 4.18 and 170.50 um

The straps at the band edges have no via stacks, since those would reach
into a band, and join the M8 straps of their net inside the band. The IR
figures assume
that each net is fed by bumps with 16 um pads on a 50 um grid, the two nets
offset by half a pitch in both directions. A bump feeds every M9 strap of its
net under its pad, at the bump's height.

.. list-table::
   :header-rows: 1

   * - net
     - bump x (um)
     - bump y (um)
     - bumps
     - M9 feed points
   * - VDD
     - 12.5, 62.5, 112.5, 162.5
     - 12.5 to 262.5, every 50
     - 24
     - 72
   * - VSS
     - 37.5, 87.5, 137.5, 187.5
     - 37.5 to 237.5, every 50
     - 20
     - 50

The sign-off configuration lists the 122 feed points, and the floorplan check
fails if they are not the bump points that the grid stage wrote. A chip bump map that
feeds the block at other points changes the drop, and the block's IR check
then has to be run again with the chip's points.

The block's share of the static drop is 3% of 0.7 V (21 mV) on each rail,
from the feed points to every cell and macro pin. It is computed at the
workload's power, with 6 mW for each 256x128 macro, 4 mW for the shadow and
2 mW for the tag state macro, each on top of the macro's own power from its
Liberty view, as sign-off counts it. The top's own drop to the feed points
adds to it. Run r09 reads VDD 1.40% and VSS 1.88%.

Every macro port's clock is gated by that port's enable, so the block's power
follows the macro traffic. The workload (see *Perentie-PSA specification*,
section Power workload) enables each bank half in 7.5% of the cycles and the
tag state's ports in 5.5% and 4.5%. For a grid sized to the worst case, the
table also gives the block with every macro port enabled in every cycle. That
figure is the workload's power with each macro's Liberty power taken at an
ungated clock, as run r08 measured it, and the clock gates at full activity.

.. list-table::
   :header-rows: 1

   * - case
     - block
     - macros
   * - workload (sign-off power, run r09)
     - 85.3 mW
     - 69.7 mW
   * - every macro port enabled in every cycle (estimate)
     - 120.7 mW
     - 104.8 mW

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - clk_core
     - chip PLL
     - 0.9412 ns (1.0625 GHz), or 0.8421 ns (1.1875 GHz) in the fast grade
     - asynchronous to every other clock
   * - hclk
     - fabric
     - 2.5 ns (400 MHz)
     - asynchronous
   * - clk_link
     - link PLL
     - 1.25 ns (800 MHz)
     - asynchronous
   * - rx_fclk[3:0]
     - transport neighbour, with lane i
     - 1.25 ns, phase unknown
     - asynchronous, also to each other
   * - tx_fclk[3:0], outputs
     - clk_link inverted in the block
     - 1.25 ns
     - generated from clk_link

Mode shift runs every clock at 10 ns with scan_en high. There are 16 scan
chains, ten on clk_core and one each on hclk, clk_link and rx_fclk[0] to [3],
so the top must drive the four rx_fclk inputs in mode shift as well. scan_en
is held low in functional use.

The block's trees for clk_core, hclk and clk_link are held to 80 ps skew and
350 ps insertion delay. The host and AHB budgets are taken against the mean
arrival of clk_core and hclk at the block's flops, so the top balances the
controller's clock to the block's insertion delay (see *Status*).

Every crossing between these clocks is inside the block. Each port is
synchronous to one clock, as the budgets below give, and the resets are
synchronized inside, so the top needs no synchronizer at the block.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - rx_fclk[i]
     - clk_core
     - lane FIFO of 8 entries with Gray pointers
   * - clk_core
     - clk_link
     - transmit FIFO of 8 entries with Gray pointers
   * - hclk
     - clk_core
     - request toggle with held address and data
   * - clk_core
     - hclk
     - acknowledge toggle with held read data, and status bits through two-flop synchronizers
   * - each reset pin
     - each of its domains
     - a three-flop reset synchronizer

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 54

   * - reset
     - domains
     - minimum length
     - alone, it
   * - core_rst_n
     - clk_core
     - 16 clk_core cycles (15.1 ns, or 13.5 ns in the fast grade)
     - returns all clk_core state to reset and empties timers, tags and queues without sending completions. host_rx_ready falls on the 3rd or 4th core edge after the pin falls and rises 7 to 8 cycles after it rises, so a beat taken just after the fall is lost. An AHB transfer in flight ends with ERROR. The block then starts an alignment round and issues no read to the host for 5/4 of CPL_TIMEOUT.
   * - hresetn
     - hclk
     - 16 hclk cycles (40 ns)
     - returns the AHB slave to idle with hreadyout high. An access that has reached the core side is finished there, a register write included, but is not acknowledged; a later transfer waits for it and is then carried out. A transfer that a master starts within three hclk edges after the pin rises gets ERROR.
   * - link_rst_n
     - clk_link and rx_fclk[3:0]
     - 16 cycles of 1.25 ns (20 ns), with every rx_fclk running
     - resets the lanes, empties both FIFOs and starts an alignment round. Device messages complete in staging are kept and sent, and a partial one is dropped. Lane words that arrive while a lane is in reset are dropped and counted in LANE_DROP.

Each reset is active low and may be asserted and released at any time, alone
or with the others, because every domain synchronizes it. Every clock must
run while a reset that reaches its domain is asserted, with one exception:
an rx_fclk may stop while link_rst_n is asserted. Every rx_fclk runs while
link_rst_n is released and for the reset's 16 cycles, and the skew between
the lanes changes only while link_rst_n is asserted. A lane clock that stops
at any other time loses that lane's words, and the lanes then slip against
each other in a way that no check of the link format can show. core_rst_n
and link_rst_n reach each lane's write side through synchronizers on that
lane's rx_fclk, so a lane whose clock stops just as a reset arrives is reset
when its clock returns. The core reads the lane only from the fifth edge of
its alive toggle after the core's own reset, by which time the late reset
has been done, so the lane gives no stale word (review row DR-39, fixed in
release 1.2). Release 1.1 lacks this fix, and with it every rx_fclk must
give at least three rising edges after core_rst_n falls. While the logic
behind a port is in reset the port takes no transfer: host_rx_ready is low,
AHB transfers get ERROR, and lane words are dropped. A shorter pulse than
the minimum is not supported, and resets that come close together have the
limit given in *Limits*.

Port budgets
------------

Input and output delays are maxima, with minima of 0 unless the table gives
one. Every input is driven by a BUFx4_ASAP7_75t_L and every output loaded
with 5 fF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 22 20 33 25

   * - ports
     - reference
     - mode func
     - mode shift
   * - host_rx_*, host_tx_*
     - clk_core at its mean arrival at the block's flops
     - 425 ps input and output delay (45% of the period on each side)
     - 425 ps
   * - ahb_*
     - hclk at its mean arrival
     - 1,250 ps input and output delay
     - 1,250 ps
   * - rx_data, rx_frame of lane i
     - rising edge of rx_fclk[i] at the pins
     - valid from 280 ps before to 280 ps after the edge (input delay 280 to 970 ps)
     - 2,500 ps against the mean arrival of rx_fclk[i]
   * - tx_data, tx_frame of lane i
     - tx_fclk[i] at the pins
     - data change within 40 ps of the falling edge of tx_fclk[i], so tx_fclk[i] rises 625 ps plus or minus 40 ps after the data changes
     - 2,500 ps against the mean arrival of clk_link
   * - scan_in[n], scan_out[n]
     - chain n's clock at its mean arrival
     - 25% of its period (235 ps on clk_core)
     - 2,500 ps
   * - core_rst_n, hresetn, link_rst_n
     - none
     - asynchronous, one core period from the pin to the synchronizers inside
     - asynchronous

The lane budgets hold at the block's pins. Within a lane the block matches
the receive paths within 60 ps and the transmit pins within 40 ps, so the
top must keep each lane's 18 wires matched from the block's pins to the
neighbour. The neighbour captures on the rising edge of tx_fclk[i], half a
link period after the data changes.

Host controller settings
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - setting
     - value
     - reason
   * - Max_Payload_Size Supported, in Device Capabilities of both functions in the image loaded over AHB
     - 256 bytes or less
     - Every host write then fits whole in the block's 256-byte posted queue and waits there while the device has no posted credit, rather than holding host_rx.
   * - MAX_PAYLOAD
     - at most the Max_Payload_Size that the host programs in Device Control
     - The block cuts the device's writes to the host at this size and does not take it from the shadow.
   * - the controller's non-posted credit limit for the block
     - at most TIMER_COUNT + 8, which is 24
     - Each host request for the device holds a timer entry, and one that finds none waits in a queue of 8. A request that finds the queue full is answered at once, an MRd with CA and a configuration write with CRS, and counted in NP_REFUSED.
   * - the controller's completion timeout for its reads to the block
     - longer than the emulated device takes to answer
     - Host reads to the device never get CRS. They wait for the device, which can take far longer than a real one, and only this timeout ends a lost answer. The shadow's Device Capabilities 2 reads with every range (A to D) and the disable advertised.
   * - CPL_TIMEOUT
     - longer than the time from the block offering an MRd on host_tx to its last completion arriving, including any time that host_tx_ready is low, and a multiple of 4 for an exact bound
     - A completion after its tag timed out is dropped, or taken for the next read once the tag is given out again. The reset value times a read out after 62 us to 77 us, or 55 us to 69 us in the fast grade, where 73,248 (0x1_1E20) gives 62 us to 77 us.

Within the credit limit no request is refused while no timer entry is held
for a request that the controller no longer counts. There are two such
cases. A configuration write that got CRS keeps its entry until the device
answers and then until a retry matches it or CPL_TIMEOUT runs out. A read
that the device never answers keeps its entry until the next alignment
round, although the controller's own completion timeout has ended it. With
such entries held, a burst of requests within the limit can find the queue
full, and NP_REFUSED counts what was refused.

After reset the registers are at their reset values. Software loads both
functions' configuration spaces into the shadow, sets REQ_ID to the block's
bus and device number, MAX_PAYLOAD, PCIE_CAP_OFFSET and the write masks, and
then sets SHADOW_LOADED. Until then every Type 0 configuration request to
function 0 or 1 is answered with CRS.

Device side of the link
-----------------------

The transport neighbour and the emulated device must keep these rules, which
the adapter keeps in its own direction:

- Alignment. The device keeps the round rules of *Perentie-PSA
  specification*, section Alignment, as the adapter does. It keeps a 2-bit
  round number through its resets, and after its own reset it sends an
  alignment request with the new number every 256 link cycles until its
  round ends. On an alignment request with a new number it starts a round,
  forgets every forwarded request that it has not answered and every read
  whose data it has not received, keeps the host writes that it has fully
  received, and sends an alignment word that echoes that number with its
  free posted-write space. It sends each alignment word that it owes within
  512 link cycles of receiving the request or word with the new number. The
  adapter repeats its request every 340 core cycles (256 link cycles at
  1.0625 GHz, 229 in the fast grade), and when no answer has come 1,360
  core cycles after its first request, it starts a new round with a new
  number. It ends its round, and takes its posted credits,
  only from an adapter word whose echo equals its own round number, and it
  owes the adapter a word that echoes each new round number that it
  receives. While in a round it drops every message from the adapter except
  alignment requests and words, and it sends nothing new.
- Idle gap. Every alignment word follows at least 8 idle words (frame 0000).
  The adapter sends filler words (frame 1000, W zero) where the device sends
  idle words: between messages, ahead of each alignment word and while its
  transmit side is in reset.
- Frames. In every message to the adapter each word after the first has
  frame 0000, so lane 3's frame bit is set only in an alignment word.
- Skew. The four lanes may arrive up to three link words apart at the
  adapter's pins. The skew may change, and an rx_fclk may stop, only while
  link_rst_n is asserted.
- Credits. After each round the device holds the free credits that the
  adapter's alignment word gives (at most 256 row, 16 header and 8 request
  credits). Each completion or write takes one header credit and one row
  credit per 32 bytes of payload, and each read takes one request credit.
  The device gives its posted-write credits (at most 255) in its own
  alignment word and returns them with credit-return words.
- Requests. A device read or write of one dword carries last byte enables
  0000, and the adapter uses its first byte enables.
- Answers. The device answers each forwarded request once. A device
  completion carries the entry number and generation of the forwarded
  request and the whole answer. The device must keep these fields as
  received, since an answer that matches no live entry is dropped.
- Filler. The device skips every filler word (frame bit 3 set, W zero, not
  an alignment word), between messages and after the first word of a
  message, and counts only words with frame bit 3 clear as words of a
  message. A message that the adapter cut short therefore stays unfinished
  until the adapter's next alignment word, at which the device drops it. Read data has no header, and the rows of a
  failed or timed-out read carry data that the device must ignore. A filler
  word with all three credit bits has frame 1111, as an alignment word
  does, and the device tells them apart by W[63:48], which is 0xA11C in an
  alignment word and zero in a filler word.
- Rounds. The device drops a message to it that is unfinished when an
  alignment word from the adapter arrives, read data included, and it acts
  on no forwarded request or read data that reaches it while it is in a
  round. A piece of a host write that a round cut short is sent again whole
  after the round, ahead of the write's later pieces.

Nothing beyond these rules is asked of the device, but two things that it
will see help to explain them. After its own reset or a loss of lane
alignment the adapter sends a flush word, an alignment word with no echo,
before its first alignment request. The flush word ends a read data message
that the round cut short, since inside read data the device would take the
request (frame 0011) for a data word. After core_rst_n the adapter's round
number starts again from 0, and the adapter takes its next number from the
echo of the first alignment word that the device sends it.

Speed grades
------------

The block comes in two grades of clk_core, built from the same sources and
constraints, with the same outline, pins, pin order, M7 bands and M8 and M9
grid, so either takes the same place in the chip. Release 1.2 is the
1.0625 GHz grade (0.9412 ns), and releases 2.0 and 2.1 the 1.1875 GHz grade
(0.8421 ns). Release 2.1, with spare cells and the grade's own reset values
of CPL_TIMEOUT and CRS_THRESHOLD, is the one to take for that grade. hclk, clk_link, the lane clocks, the port budgets and the mode
shift are the same in both. The hand-off views of each grade are built from
its own database, and its Liberty and SDC time clk_core at its own period.
The abstracts of releases 2.0 and 2.1 are byte-equal to release 1.2's.

In the fast grade clk_core keeps a setup uncertainty of 28.2 ps (3.35% of
the period) and the host streams keep 425 ps of input and output delay
(50.5%), both stricter than the specification's 3% and 45%.

The timer registers count core cycles, so their times follow the grade.
Releases 1.2 and 2.0 have the same reset values in both grades. Release 2.1,
the fast grade with spare cells, resets them to the values that give release
1.2's times back.

.. list-table::
   :header-rows: 1

   * - register
     - reset value, releases 1.2 and 2.0
     - 1.0625 GHz (release 1.2)
     - 1.1875 GHz (release 2.0)
     - reset value and time, release 2.1 (1.1875 GHz)
   * - CRS_THRESHOLD
     - 16,384
     - 15.4 us
     - 13.8 us
     - 18,312 (0x4788), 15.4 us
   * - CPL_TIMEOUT
     - 65,536
     - 61.7 us to 77.1 us
     - 55.2 us to 69.0 us
     - 73,248 (0x1_1E20), 61.7 us to 77.1 us
   * - wait of tag allocation after core_rst_n
     - 81,920 cycles
     - 77.1 us
     - 69.0 us
     - 91,560 cycles, 77.1 us

The synchronizers' MTBF at the slow corner is at least 2.1e10 years for one
clk_core synchronizer in the fast grade (1.4e12 years at 1.0625 GHz), and
above 2.7e8 years for all 77 of the block's together, as the specification's
section Speed grades derives.

The minimum length of core_rst_n is 16 clk_core cycles in both grades,
13.5 ns in the fast grade, which still covers the 10.8 ns that its slowest
crossing (hclk) needs.

Compact derivative
------------------

Release 3.0 is the 1.0625 GHz grade in a smaller die. Its function, clocks,
modes, reset values, port budgets and controller settings are release 1.2's,
and so are its ports, the edge of each port and their order along each edge,
so the chip's buses connect to it as to release 1.2. What changes for the
chip is the abstract:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 3.0
   * - die
     - 189.486 x 282.150 um (53,463.5 um2)
     - 167.616 x 257.310 um (43,129.3 um2)
   * - core, 2.160 um inside each die edge
     - 185.166 x 277.830 um
     - 163.296 x 252.990 um
   * - host receive pins, west edge (M4)
     - y 2.412 to 140.796
     - y 2.412 to 128.412
   * - host transmit pins, west edge (M4)
     - y 141.324 to 279.708
     - y 128.892 to 254.892
   * - AHB-Lite, scan, clk_core, core_rst_n, hclk, hresetn, north edge (M5)
     - x 2.364 to 47.100
     - x 2.268 to 25.356
   * - lanes, clk_link, link_rst_n, east edge (M4)
     - y 171.132 to 279.612
     - y 171.036 to 254.844
   * - M7 bands reserved for the top
     - 3 x 20.574 um
     - 3 x 18.144 um at x 16.36, 61.83 and 107.30 um
   * - supply bumps (16 um pads, 50 um for each net)
     - 24 VDD and 20 VSS, each net in columns of its own
     - 20 VDD and 20 VSS, both nets in every column (x 12.5, 62.5, 112.5, 162.5 um), alternating every 25 um in y

On the east edge of release 3.0 the lanes keep their order and grouping
(receive pins, then transmit pins, each forwarded clock in the middle of its
17 pins), and clk_link and link_rst_n stand at y 212.652 and 213.228, between
lanes 1 and 2.

.. list-table::
   :header-rows: 1

   * - lane
     - receive pins y (um)
     - rx_fclk[i] y
     - transmit pins y (um)
     - tx_fclk[i] y
   * - 0
     - 171.036 to 180.876
     - 176.268
     - 181.452 to 191.292
     - 186.636
   * - 1
     - 191.868 to 201.708
     - 197.052
     - 202.284 to 212.076
     - 207.468
   * - 2
     - 213.804 to 223.644
     - 219.036
     - 224.220 to 234.060
     - 229.452
   * - 3
     - 234.636 to 244.476
     - 239.820
     - 245.052 to 254.844
     - 250.236

The pin positions and the strap positions are in the release's LEF, and the
bump points in its sign-off configuration.

Release 3.0 is not signed off. Its whole sign-off passes every check but
its power goal: 85.36 mW on the workload against release 1.2's 85.3 mW,
because its 81 spare flops are clocked in every cycle (run r26). Its static
IR drop is 1.89% on VDD and 2.55% on VSS, its worst setup and hold slack
+3.7 ps and +0.3 ps, and clk_core's skew with the macro pins 78.3 ps at the
slow corner. Release 3.0 has 1,458 spare cells
in 81 groups on an 18 um grid, each group with a scan flop that is already in
a scan chain, so a late fix in metal needs no new stitch. Its scan chains are
release 1.2's sixteen, with the spare flops in the ten clk_core chains.

Limits
------

These limits of the protocol remain, and the top and the device have to
live with them.

- Resets close together. The alignment rounds keep stale link words apart
  for at most two resets within one answer time of the device, the time from
  an alignment request leaving the block to the device's answering alignment
  word arriving. In any such time the block and the device together may
  reset at most twice, counting core_rst_n, link_rst_n and every reset of
  the device, and core_rst_n at most once. An expiry of the block's answer
  timer while the device's answer is still on its way counts as such a
  reset, which a device that answers within 512 link cycles never causes.
  With more, for example core_rst_n
  followed by two device resets, a forwarded request can be lost until the
  next round. Its timer entry stays held, a configuration write then gets
  CRS on every retry, and a read ends at the controller's completion
  timeout. The top keeps the block's own resets one answer time apart by
  waiting for LINK_UP in STATUS after a reset of the block before it asserts
  the next one.
- A repeated write piece. When link_rst_n comes in the few cycles after the
  last word of a host write piece has left the transmit FIFO, the device has
  already received the piece whole, and the block sends it once more after
  the round. Short pieces can leave several in those cycles, and they are
  then repeated in order, so the device can see an earlier write's bytes
  again after a later write's. The repeat writes the same bytes to the same
  addresses. That is harmless to memory, but a device register whose write
  has a side effect sees it twice.
- Pieces lost in a round of the device. When the device starts a round of
  its own (its reset, or a loss of lane alignment at the device), it drops
  the pieces that reach it before its alignment request reaches the block,
  and the block does not send them again, so such a write reaches the
  device in part (review row DR-38).
- Late host completions. A completion that comes after its tag timed out
  cannot be told from one for the next read on that tag, and with every tag
  in use that read can start a few cycles after the timeout. CPL_TIMEOUT
  must therefore cover the controller's completion time (see *Host
  controller settings*). After core_rst_n the register is back at its reset
  value, and tag allocation waits 77.1 us in releases 1.2 and 2.1. In
  release 2.0 it waits 69.0 us, which no register changes, so with release
  2.0 the controller's completion time must stay under 69.0 us (review row
  DR-41, fixed in release 2.1).
- Lane skew at the limit. With exactly three words of skew at the pins the
  first lock can fail, and the block's own round that follows locks, which
  costs one round.

Status
------

Release 1.3 is the 1.0625 GHz grade with the ten repairs of review rows
DR-53 to DR-62, laid out anew in release 1.2's outline, pins, pin order, M7
bands and M8 and M9 grid. Sign-off's [frozen] table found 0 changes against
release 1.2's final layout, so the abstract, pin order and supply feed
above hold for it too. Release 1.3 is signed off: its release run (run
r36) gave SIGNOFF PASS with nothing open, and every own check passed. Its
figures are in the README's table of targets. The GDS of run r36 differs
from that of the earlier release 1.3 runs in the tag state's via stacks,
whose M5 pieces are now 360 nm wide; the abstract, netlist, timing views and
constraints are unchanged. Its link to the device
differs from release 1.2's: the block sends
filler words (frame 1000) wherever it sent idle words, which the device
skips (see *Device side of the link*). Releases 1.1 to 3.0 carry the ten
faults.

Release 1.2 is signed off. It is release 1.1 with one functional ECO, which
fixes a lane caught by a reset on its last clock edge (review row DR-39).
The ECO adds 58 cells to release 1.1's routed database and moves or removes
none, and every pin, the outline, the clock tree's released sinks and the
M8 and M9 grid are unchanged, so the abstract, pin order and supply feed
above hold for both releases. Every figure below comes from run r12, ``make
release-1.2`` from a clean checkout, which rebuilt release 1.1's database
to the same bytes as run r10, applied the ECO, and passed the whole sign-off
and our own checks on the ECO layout (see *Runs*). Release 1.1's figures,
from run r09, are the same but where the table gives both. The release run
on the ECO layout gave SIGNOFF PASS, and the hand-off views of release 1.2
were built and read back from the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, worst over both modes and every corner
     - +4.1 ps
     - 0
   * - hold slack, worst
     - +0.7 ps
     - 0
   * - static IR drop, VDD
     - 1.40% (9.8 mV), worst at bank 1's low half
     - 3%
   * - static IR drop, VSS
     - 1.88% (13.2 mV), worst at bank 2's high half
     - 3%
   * - power on the workload
     - 85.3 mW
     -
   * - cells after synthesis, placed cells
     - 47,300, 57,501 (release 1.1: 57,443; the ECO adds 58 placed cells)
     -
   * - cell area
     - 10,173 um2 (release 1.1: 10,166 um2)
     -
   * - DRC and LVS
     - clean
     -
   * - clk_core skew and insertion with the macro clock pins, slow and fast corner
     - 61.5 ps and 309.4 ps, 33.5 ps and 203.5 ps
     - 80 ps, 350 ps
   * - hclk skew and insertion, slow corner
     - 1.4 ps, 62.6 ps
     - 80 ps, 350 ps
   * - clk_link skew and insertion, slow corner
     - 30.1 ps, 103.6 ps
     - 80 ps, 350 ps
   * - receive lane mismatch, worst
     - 29.4 ps (lane 3, slow)
     - 60 ps
   * - transmit lane pin skew, worst
     - 19.3 ps (lane 1, slow)
     - 40 ps
   * - SLVT share of the cells
     - 6.1%
     - 25%

Releases 2.0 and 2.1, the 1.1875 GHz grade, are signed off too. Release 2.0
has release 1.2's function, abstract, pins and supply straps, and is a
layout of its own. Release 2.1 is release 2.0's placement with 1,044 spare
cells added and laid out again, with DR-41 fixed in 14 of those spares and
in metal. Its figures come from run r20 (``make release-2.1`` on a clean
checkout), on the ECO's layout, and they are in the README's table of
targets. Its
figures come from run r15, ``make release-2.0`` from a clean checkout, which
run r16 repeated to the same database. The release run and the hand-off
views of release 2.0 were built from that database and read back against
it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - limit
   * - clk_core period
     - 0.8421 ns
     -
   * - setup slack, worst over both modes and every corner
     - +3.2 ps
     - 0
   * - hold slack, worst
     - +1.4 ps
     - 0
   * - static IR drop, VDD and VSS
     - 1.72%, 2.03%
     - 3%
   * - power on the workload
     - 86.9 mW
     -
   * - cells after synthesis, placed cells
     - 47,288, 58,349
     -
   * - cell area
     - 10,270 um2
     -
   * - clk_core skew and insertion with the macro clock pins, slow and fast corner
     - 69.3 ps and 320.1 ps, 40.0 ps and 211.8 ps
     - 80 ps, 350 ps
   * - hclk skew and insertion, slow corner
     - 1.0 ps, 67.5 ps
     - 80 ps, 350 ps
   * - clk_link skew and insertion, slow corner
     - 15.5 ps, 87.5 ps
     - 80 ps, 350 ps
   * - receive lane mismatch, worst
     - 48.3 ps (lane 2, slow)
     - 60 ps
   * - transmit lane pin skew, worst
     - 18.5 ps (lane 1, slow)
     - 40 ps
   * - SLVT share of the cells
     - 6.8%
     - 25%

What sign-off leaves out or estimates:

- Antenna rules are not checked, because the kit has none.
- The macros have only typical timing views, which sign-off derates by 10%,
  so their timing and power are estimates.
- The review rows that remain open (DR-34, DR-38) are limits of the
  protocol given in *Limits*. DR-37 is fixed in release 1.3 (DR-57) and
  open in releases 1.1 to 3.0. DR-39 is fixed in release 1.2 and open in
  release 1.1, which needs every rx_fclk to give three edges after
  core_rst_n falls (see *Resets*).
- In release 1.2 the ECO's twelve new flops are plain flops and join no
  scan chain, so they and the logic that only they observe are not covered
  by scan test; the 16 chains and their order are as released. In release
  2.0 they are scan flops in the clk_core chains.
- In release 2.0 the wait of tag allocation after core_rst_n is 69.0 us
  (review row DR-41, see *Speed grades*). Release 2.1 fixes it with the
  grade's own reset values, made in spare cells and metal on a layout of
  its own. In every release a lane can count words in LANE_DROP at its
  start when its synchronizers resolve late (DR-40).
- Releases 1.2 and 2.0 have no spare cells. Release 2.1 has 1,044 in 58
  groups, of which its ECO uses 14, and the rest are left for later
  metal-only fixes (see the specification's section Spare cells and
  metal-only changes).

The hand-off views (``make handoff``) are described in the folder's own
README.txt and were read back against the routed block before the release.
