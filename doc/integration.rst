Perentie-PSA integration notes
==============================

The chip holds four copies of ``perentie_psa``, one per host link. Each copy
abuts the transaction layer of its PCIe controller on its west edge, meets
the transport neighbour's lanes on its east edge, and is loaded over
AHB-Lite from the north. The block is hardened flat and delivered as GDS,
LEF, Liberty, netlist, SPEF and SDC. The ports, registers and link formats
are specified in *Perentie-PSA interface*, and the design in *Perentie-PSA
specification*.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - budget (mode func)
   * - host receive
     - host_rx_valid, host_rx_ready, host_rx_data[255:0], host_rx_sop, host_rx_eop, host_rx_keep[7:0]
     - west, south half
     - clk_core
     - 425 ps input and output delay, against the mean clock arrival
   * - host transmit
     - host_tx_valid, host_tx_ready, host_tx_data[255:0], host_tx_sop, host_tx_eop, host_tx_keep[7:0]
     - west, north half
     - clk_core
     - 425 ps input and output delay, against the mean clock arrival
   * - AHB-Lite
     - ahb_hsel, ahb_haddr[13:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready, ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - north, over the west strip
     - hclk
     - 1.25 ns input and output delay
   * - link receive, lane i
     - rx_fclk[i], rx_data[16i+15:16i], rx_frame[i]
     - east, north part
     - rx_fclk[i]
     - data valid 280 ps either side of the rising edge of rx_fclk[i], at the pins
   * - link transmit, lane i
     - tx_fclk[i], tx_data[16i+15:16i], tx_frame[i]
     - east, north part
     - clk_link
     - tx_fclk[i] rises 625 ps plus or minus 40 ps after the data changes, at the pins
   * - core and fabric clocks and resets
     - clk_core, core_rst_n, hclk, hresetn
     - north, over the west strip
     -
     - none, resets are asynchronous
   * - link clock and reset
     - clk_link, link_rst_n
     - east, between lanes 1 and 2
     -
     - none, the reset is asynchronous
   * - scan
     - scan_en, scan_in[15:0], scan_out[15:0]
     - north, over the west strip
     - each chain's own clock
     - mode shift, every clock at 10 ns

The host streams have 45% of the 941 ps core period on each side because
the controller abuts the block. The budget is taken against the mean
arrival of clk_core at the block's flops. The block's trees for clk_core,
hclk and clk_link are built to 80 ps skew and 350 ps insertion delay, so the
top should balance the controller's clock to that insertion delay.

The lane budgets hold at the block's pins. On the east edge the lanes are in
pin order from south to north (lane 0 receive, lane 0 transmit, then lanes 1
to 3), with each forwarded clock pin in the middle of its 17 data and frame
pins. Within a lane the block matches the receive paths within 60 ps and
the transmit pins within 40 ps, so the top must keep each lane's 18 wires
matched from the block's pins to the neighbour. tx_fclk[i] is clk_link
inverted, so the neighbour captures on its rising edge, half a link period
after the data changes.

There are 16 scan chains: ten on clk_core and one each on hclk, clk_link and
the four rx_fclk lanes. The lane chains shift on rx_fclk[3:0], so the top
must drive those clocks in mode shift as well. scan_en is held low in
functional use.

Host side
---------

The controller's non-posted credit limit for the block must be at most
TIMER_COUNT + 8. Each host request for the device holds a timer entry, and
one that finds no free entry waits in a queue of 8. A further request would
stop host_rx, and completions and posted writes would wait behind it.
TIMER_COUNT is 16, so the limit is 24.

Note that the limit does not cover every case, because some entries are
held for requests that the controller no longer counts. A configuration
write that got CRS is complete for the controller, but its entry stays in
use until the device answers and then until a retry matches it or
CPL_TIMEOUT runs out. A read whose answer the device never sends keeps its
entry until the next alignment round, although the host's own completion
timeout has ended it. With such entries held, a burst of host reads within
the limit can fill the queue of 8 and stop host_rx. This is still open.

The configuration image loaded over AHB should advertise a Max_Payload_Size
Supported of 256 bytes or less, so that every host write fits whole in the
block's 256-byte posted queue and waits there, rather than holding host_rx,
while the device has no posted credit. MAX_PAYLOAD must be set to no more
than the Max_Payload_Size that the host programs in Device Control, because
the block cuts the device's writes to the host at that size and does not
take it from the shadow.

Host memory reads to the device never get CRS. They wait for the emulated
device, which can take far longer than a real one, and the host's own
completion timeout covers a lost answer. Device Capabilities 2 advertises
every completion-timeout range and the disable, so the host can choose a
range that covers the device. In the other direction CPL_TIMEOUT must be
longer than the controller takes to return the completions of the block's
own reads. A completion that comes after its tag has timed out is dropped,
but once the tag has been given to a new read it cannot be told from one for
that read, and with every tag in use that can be a few cycles after the
timeout. The reset value times a read out after 62 us to 77 us.

After reset the registers are at their reset values. Software loads both
functions' configuration spaces into the shadow, sets REQ_ID to the block's
bus and device number, MAX_PAYLOAD, PCIE_CAP_OFFSET and the write masks, and
then sets SHADOW_LOADED. Until then every configuration request is answered
with CRS.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - core_rst_n
     - clk_core logic and the core side of every crossing
     - 16 clk_core cycles (15.1 ns)
   * - hresetn
     - hclk logic and the AHB handshake
     - 16 hclk cycles (40 ns)
   * - link_rst_n
     - clk_link logic, the four rx_fclk lane domains and the link side of every crossing
     - 16 cycles of 1.25 ns (20 ns)

Each reset is active low and may be asserted and released at any time, alone
or together with the others, because every domain synchronizes it. Every
clock must run while a reset that reaches its domain is asserted, and every
rx_fclk must run during link_rst_n. While the logic behind a port is in
reset the port takes no transfer: host_rx_ready is low, AHB transfers get
ERROR, and lane words are dropped. The AHB side leaves its reset up to three
hclk edges after hresetn rises, and a transfer that a master starts in that
time also gets ERROR. host_rx_ready follows the block's synchronized core
reset, not the pin, so a beat that the controller offers in the first core
cycles after core_rst_n falls can still be accepted, and it is then lost in
the reset. The cycles are given in
*Perentie-PSA specification*, section Resets. After core_rst_n or link_rst_n
the block starts an alignment round with the device, and after core_rst_n it
issues no read to the host for 5/4 of CPL_TIMEOUT.

Resets that come close together have a limit. The alignment rounds keep
stale link words apart for at most two resets, of the block or the device,
within one answer time of the device. Three resets in that time, for example
core_rst_n followed by two device resets, can lose a forwarded request until
the next round, and two core_rst_n pulses in that time can do the same. The
cases are given in *Perentie-PSA specification*, section Alignment.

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
  free posted-write space. It ends its round, and takes its posted credits, only
  from an adapter word whose echo equals its own round number, and it owes
  the adapter a word that echoes each new round number that it receives.
  While in a round it drops every message from the adapter except alignment
  requests and words, and it sends nothing new.
- Idle gap. Every alignment word follows at least 8 idle words (frame 0000).
- Frames. In every message to the adapter each word after the first has
  frame 0000, so lane 3's frame bit is set only in an alignment word.
- Skew. The four lanes may arrive up to three link words apart at the
  adapter's pins.
- Credits. After each round the device holds the free credits that the
  adapter's alignment word gives (at most 256 row, 16 header and 8 request
  credits). Each completion or write takes one header credit and one row
  credit per 32 bytes of payload, and each read takes one request credit.
  The device gives its posted-write credits (at most 255) in its own
  alignment word and returns them with credit-return words.
- Answers. A device completion carries the entry number and generation of
  the forwarded request and the whole answer. The device must keep these
  fields as received, since an answer that matches no live entry is
  dropped.
- Filler. Messages to the device can hold filler words after their first
  word, which the device skips. Read data has no header, and the rows of a
  failed or timed-out read carry data that the device must ignore. A filler
  word with all three credit bits has frame 1111, as an alignment word
  does, and the device tells them apart by W[63:48], which is 0xA11C in an
  alignment word and zero in a filler word.
- Rounds. The device drops a message to it that is unfinished when an
  alignment word from the adapter arrives, read data included, and it acts
  on no forwarded request or read data that reaches it while it is in a
  round.

Nothing beyond these rules is asked of the device, but two things that it
will see help to explain them. After its own reset or a loss of lane
alignment the adapter sends a flush word, an alignment word with no echo,
before its first alignment request. The flush word ends a read data message
that the round cut short, since inside read data the device would take the
request (frame 0011) for a data word. After core_rst_n the adapter's round
number starts again from 0, and the adapter takes its next number from the
echo of the first alignment word that the device sends it.

Routing and the M7 reservation
------------------------------

The block routes signals on M1 to M7 and uses M8 and M9 for power only. A
third of the M7 tracks over the block is left to the top for the
controller's buses, in three vertical bands that each take a ninth of the
core width and run the full height of the die over the pinless sides of the
macro columns. The block has M7 routing blockages and no power via stacks in
the bands. Their coordinates are given by the floorplan script
flow/m7_bands.tcl, which prints them when it draws the bands, and are
recorded with each layout run in runs/.

Power
-----

The block has one supply pair, VDD and VSS. Its grid has M1 and M2 rails
under the standard cells, narrow M8 straps over the rails, and M9 straps
over the whole block, which also reach the macros' M4 supply rails through
via stacks outside the M7 bands. The block's static IR-drop limit is 3% per
rail, computed with 6 mW for each 256x128 macro, 4 mW for the 2048x39
shadow and 2 mW for the 64x64 tag state macro, and with the supply fed at
bump points on M9. The 3% is the block's share, and the top's own drop to
those points adds to it.

Open items
----------

- Floorplan coordinates (outline, macro places, pin positions and the M7
  bands), to be filled from the first layout.
- Bump points of VDD and VSS on M9, to be filled from the first layout.
- A host write whose piece is being sent when an alignment round starts
  reaches the device in part, because the cut piece is dropped and the
  write's later pieces are still sent. What should happen to such a write
  is not yet decided.
- Timer entries held for requests that the controller no longer counts
  (see *Host side*) can fill the non-posted queue within the credit limit.
  No fix is decided.
