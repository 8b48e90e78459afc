Perentie-PSA interface
======================

This is what is seen at the ports and registers of ``perentie_psa``. It is
complete enough to verify the block from. The design itself is described in
*Perentie-PSA specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low, at least 16 clk_core cycles
   * - hclk
     - in
     - 1
     -
     - AHB clock, 400 MHz
   * - hresetn
     - in
     - 1
     - async
     - AHB reset, active low, at least 16 hclk cycles
   * - clk_link
     - in
     - 1
     -
     - link clock, 800 MHz
   * - link_rst_n
     - in
     - 1
     - async
     - link reset, active low, at least 16 clk_link cycles with every rx_fclk running
   * - host_rx_valid, host_rx_ready (out)
     - in/out
     - 1
     - clk_core
     - host receive handshake
   * - host_rx_data
     - in
     - 256
     - clk_core
     - TLP beat, dword k in bits 32k+31:32k
   * - host_rx_sop, host_rx_eop
     - in
     - 1
     - clk_core
     - first and last beat of a TLP
   * - host_rx_keep
     - in
     - 8
     - clk_core
     - valid dwords of the beat (all ones except on the last beat)
   * - host_tx_valid (out), host_tx_ready
     - out/in
     - 1
     - clk_core
     - host transmit handshake
   * - host_tx_data, host_tx_sop, host_tx_eop, host_tx_keep
     - out
     - 256, 1, 1, 8
     - clk_core
     - as on host_rx
   * - ahb_hsel, ahb_haddr[13:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - rx_fclk[3:0]
     - in
     - 4
     -
     - forwarded receive clocks
   * - rx_data[63:0], rx_frame[3:0]
     - in
     - 64, 4
     - rx_fclk[i]
     - lane i: rx_data[16i+15:16i] and rx_frame[i]
   * - tx_fclk[3:0]
     - out
     - 4
     -
     - forwarded transmit clocks, clk_link inverted
   * - tx_data[63:0], tx_frame[3:0]
     - out
     - 64, 4
     - clk_link
     - lane i: tx_data[16i+15:16i] and tx_frame[i]
   * - scan_en
     - in
     - 1
     -
     - scan shift enable; 0 in functional use
   * - scan_in[15:0], scan_out[15:0]
     - in/out
     - 16
     - the chain's clock
     - scan chains (stitched in the layout; scan_out is 0 in the RTL)

The block has a single supply pair, VDD and VSS.

Host TLP streams
----------------

A TLP occupies the beats from sop to eop. Its header starts at dword 0 of the
first beat and its payload follows the header directly (dword 3 for a
3-dword header, dword 4 for a 4-dword one). Header dwords are drawn as in
the PCIe Base Specification, with byte 0 in bits 31:24: dword 0 bits 31:29
are Fmt, bits 28:24 Type, 22:20 TC, 14 EP, 13:12 Attr and 9:0 Length.
Payload dwords are little-endian: byte 4k+b of the payload is in bits
8b+7:8b of dword k. keep marks the valid dwords of the last beat, from
dword 0 upwards. The valid and ready rules are those of an ordinary
valid/ready stream: data, sop, eop and keep are stable while valid is high
and ready is low.

TLPs that the block accepts on host_rx:

.. list-table::
   :header-rows: 1

   * - TLP
     - Fmt, Type
     - outcome
   * - CfgRd0 to function 0 or 1 (completer ID function number)
     - 000, 00100
     - CplD from the shadow (SC), Cpl with CRS before SHADOW_LOADED, Cpl with CA on a double-bit error
   * - CfgWr0 to function 0 or 1
     - 010, 00100
     - shadow updated under the write mask, forwarded to the device; Cpl when the device answers, or CRS (see *Collisions*)
   * - other configuration, IO, atomic and locked requests
     - any non-posted
     - Cpl with Unsupported Request, nothing forwarded
   * - MRd, 32 or 64-bit address, 1 to 1024 dwords
     - 000/001, 00000
     - forwarded; CplD from the device's answer, cut at 128-byte boundaries
   * - MWr, 32 or 64-bit address
     - 010/011, 00000
     - forwarded when the device has a posted credit
   * - Cpl, CplD for a tag that the block issued
     - 000/010, 01010
     - stored by tag; leaves to the device in tag order
   * - messages and other posted TLPs
     - 001/011, 10xxx
     - dropped, counted in UNSUPPORTED

TLPs that the block sends on host_tx: CplD and Cpl for configuration and
forwarded requests, MRd for device reads (requester ID from REQ_ID, tag 0 to
63, at most 512 bytes and never crossing a 512-byte boundary) and MWr for
device writes (never crossing a Max_Payload_Size boundary). Completer ID of
the block's completions: REQ_ID with the function number of the request.

Link messages
-------------

Each link cycle carries a 64-bit word W and frame bits F[3:0]. Lane i carries
W[16i+15:16i] and F[i]. F = 0000 outside a message means idle.

To the device
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - first F
     - words
   * - credit return
     - 0001
     - W[7:0] request credits, W[15:8] header credits, W[24:16] row credits returned
   * - forwarded request
     - 0010
     - header 0, header 1, then payload (two dwords a word, dword 0 in W[31:0])
   * - alignment request
     - 0011
     - W = 0xA11C_0000_0000_0000
   * - read data
     - 01ss
     - 4 words per row; F of later words: bit 3 filler, bit 2 row credit, bit 1 header credit, bit 0 request credit
   * - alignment
     - 1111
     - W[63:32] = 0xA11C_0000, W[8:0] free row credits, W[20:16] free header credits, W[27:24] free request credits

Read data status ss: 00 good, 01 completion with UR or CA, 10 poisoned
(EP), 11 completion timeout. A filler word (F[3] set) carries no data and is
not counted among the message's words; its credit bits still count.

Forwarded request header 0: W[1:0] kind (0 MRd, 1 MWr, 2 CfgWr), W[7:2]
timer entry, W[8] generation, W[18:9] length in dwords (0 means 1024),
W[22:19] first byte enables, W[26:23] last byte enables, W[27] function,
W[63:32] zero. Header 1: the address (MRd and MWr; bits 1:0 zero) or, for
CfgWr, the register number in W[11:2]. MWr carries no entry (W[8:2] zero).

To the adapter
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - message
     - first F
     - words
   * - credit return
     - 0001
     - W[7:0] posted credits returned
   * - alignment request
     - 0011
     - W = 0xA11C_0000_0000_0000
   * - device completion
     - 0100
     - header: W[5:0] entry, W[6] generation, W[9:8] status (00 SC, 01 UR, 10 CA), W[20:10] length in dwords (0 for none, at most 1024); then payload
   * - device write
     - 0101
     - header 0: W[9:0] length in dwords (0 means 1024), W[13:10] first BE, W[17:14] last BE; header 1: address; then payload
   * - device read
     - 0110
     - header 0: as for a write; header 1: address
   * - alignment
     - 1111
     - W[63:32] = 0xA11C_0000, W[7:0] free posted credits

The adapter's receiver aligns its lanes on each lane's own part of the
alignment word, so messages to the adapter keep two rules. Every word of a
message after the first has frame bits 0000, so lane 3's frame bit is set
only in an alignment word. Every alignment word follows at least 8 idle
words. The adapter keeps the second rule too: it sends 8 idle words ahead of
each alignment word. Lanes may be skewed by up to three link words at the
adapter's receiver.

From the start of an alignment round until the far end's alignment word
arrives, the receiver drops every word. Filler words may appear inside any
message to the device, whenever the transmit side runs short in mid-message.

The payload of a device completion is the whole answer to the request,
starting at the request's first dword. A device read may be up to 4 KB; the
adapter splits it at 512-byte boundaries, one tag a piece, and sends the read
data of each piece as its own message in the order of the pieces. The rows
of a piece are those that its bytes touch, in address order.

Registers
---------

AHB addresses 0x0000 to 0x1FFF reach the shadow: function = haddr[12],
register number = haddr[11:2]. Addresses 0x2000 to 0x20FF are the registers
below. Only 32-bit transfers (hsize 2) are accepted. Any other size, an
address outside these ranges, or any transfer while the core is in reset is
answered with ERROR, and has no effect.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x2000
     - CTRL
     - RW
     - 0
     - 0 SHADOW_LOADED
   * - 0x2004
     - STATUS
     - RO
     - 0
     - 0 ECC_FATAL (sticky, write 1 to clear), 1 LINK_UP, 2 SHADOW_LOADED
   * - 0x2008
     - REQ_ID
     - RW
     - 0x0100
     - 15:0 bus, device and function 0 of the block (function 1 adds 1)
   * - 0x200C
     - CPL_TIMEOUT
     - RW
     - 0x0001_0000
     - 23:0 completion timeout in core cycles
   * - 0x2010
     - CRS_THRESHOLD
     - RW
     - 0x0000_4000
     - 23:0 age in core cycles at which a configuration write gets CRS
   * - 0x2014
     - MAX_PAYLOAD
     - RW
     - 1
     - 1:0 0 128 B, 1 256 B, 2 512 B
   * - 0x2018
     - PCIE_CAP_OFFSET
     - RW
     - 0x0070_0070
     - 9:2 function 0 capability dword, 25:18 function 1
   * - 0x2020
     - CPL_DROP
     - RO
     - 0
     - 15:0 host completions for tags not outstanding
   * - 0x2024
     - DEV_CPL_DROP
     - RO
     - 0
     - 15:0 device completions with no live entry
   * - 0x2028
     - ECC_CORR
     - RO
     - 0
     - 15:0 corrected single-bit errors
   * - 0x202C
     - ECC_UNCORR
     - RO
     - 0
     - 15:0 double-bit errors
   * - 0x2030
     - UNSUPPORTED
     - RO
     - 0
     - 15:0 host TLPs dropped or answered UR
   * - 0x2034
     - LANE_DROP
     - RO
     - 0
     - 15:0 lane words dropped in reset or misalignment
   * - 0x2038
     - ECC_INJECT
     - RW
     - 0
     - 5:0 bit A, 13:8 bit B (0 to 38), 16 flip A, 17 flip B; applied to the check and data bits of the next AHB write to the shadow, then cleared
   * - 0x2080 + 8n
     - MASK_ADDR n (n = 0..15)
     - RW
     - 0
     - 31 valid, 10 function, 9:0 register number
   * - 0x2084 + 8n
     - MASK_BITS n
     - RW
     - 0
     - 31:0 bits that a host write may change

Counters saturate at 0xFFFF and clear on a write of any value.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB and host on one shadow word in the same cycle
     - the host goes first; the AHB access sees the host's result
   * - a configuration write retried while its original is PENDING, CRS_WANTED or CRS_SENT
     - the retry gets CRS at once and is not forwarded
   * - a retry after the device answered an original that got CRS
     - Successful Completion from the block, not forwarded; the entry is freed
   * - CRS threshold and the device's answer at the same time
     - the one that wins the host_tx grant is sent; the other is dropped, so each request gets exactly one completion
   * - a host completion and the tag's timeout in the same cycle
     - the completion is taken if it arrives first in decode; a completion after the timeout is dropped and counted
   * - two completions of one tag back to back
     - both counted (read-after-write bypass)
   * - a device read and an earlier device write to one address
     - the write reaches host_tx first
   * - a host posted write and a later completion for the device's read
     - the write enters the transmit FIFO before the read data
   * - a device completion after alignment, for a request from before it
     - dropped and counted (its entry was freed and its generation changed)
   * - two device reads of overlapping addresses
     - order free between them on host_tx as MRd; data leaves in tag order
   * - AHB write to CTRL and a host configuration read in the same cycle
     - order free; the read sees SHADOW_LOADED before or after the write

Throughput
----------

The reassembly ingress takes one 256-bit beat per core cycle. The transmit
lanes send one 512-byte aligned read every 64 link cycles while reads are
sustained. A configuration read takes at most 8 core cycles from the last
request beat in to the first completion beat out, without contention.
