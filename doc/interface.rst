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
     - shadow updated under the write mask, forwarded to the device with the host's data and first byte enables whatever the mask keeps; Cpl when the device answers, or CRS (see *Collisions*); Cpl with CA, not forwarded, when the word holds a double-bit error and the write does not replace every bit (all four byte enables and a write mask of all ones)
   * - other configuration, IO, atomic and locked requests, and reserved types
     - any other
     - Cpl with Unsupported Request, nothing forwarded
   * - MRd, 32 or 64-bit address, 1 to 1024 dwords
     - 000/001, 00000
     - forwarded; CplD from the device's answer, cut at 128-byte boundaries; Cpl with CA, not forwarded, when it arrives while the non-posted queue holds 8 requests and no timer entry is free or link_up is low (counted in NP_REFUSED)
   * - MWr, 32 or 64-bit address
     - 010/011, 00000
     - forwarded in pieces of at most 64 dwords, each when the device has a posted credit
   * - Cpl, CplD for a tag that the block issued
     - 000/010, 01010
     - stored by tag; leaves to the device in tag order
   * - messages and other posted TLPs, and the malformed TLPs of Fmt 000 or 010 with a message type
     - 0xx, 10xxx
     - dropped, counted in UNSUPPORTED
   * - TLPs with a prefix, CplLk, CplDLk, and completions with a 4-dword header
     - 1xx, any; 000/010, 01011; 001/011, 01010
     - dropped, counted in UNSUPPORTED

A TLP dropped at decode is counted in UNSUPPORTED when it is decoded, and a
request answered with Unsupported Request is counted when its answer is
sent.

A host completion is taken only when bits 9:6 of its tag field are zero and
its tag is open (issued, not yet closed and not timed out). Any other
completion is dropped and counted in CPL_DROP. A taken completion fails its
read at once, with read status 01, when its status is not Successful
Completion, when it carries no data, or when its Byte Count differs from the
bytes that the read still expects. It stores nothing, and the later
completions of that read are dropped and counted. A completion with EP set
and none of these faults is counted like a good one and marks the read as
poisoned. The read then closes when its last completion has arrived or when
it times out, and leaves with status 10 even if its later completions are
good. The rows of a poisoned completion are stored and sent. A read that
times out leaves with status 11 whether or not it is poisoned, and a
completion that fails the read after a poisoned one (for example UR) closes
it with status 01. Data that runs past the tag's 512-byte window is discarded.

With every internal stage free, host_rx takes one beat per cycle without a
gap. When host_rx_ready falls and rises is described in *Perentie-PSA
specification*, sections host_rx_decode and Resets.

TLPs that the block sends on host_tx:

.. list-table::
   :header-rows: 1

   * - TLP
     - sent for
     - fields
   * - Cpl, CplD for a configuration request or an Unsupported Request answer
     - the outcomes in the table above and in *Collisions*, the device's answer to a forwarded configuration write, and a configuration write cancelled by an alignment round (CRS)
     - byte count 4, lower address 0
   * - CplD for an MRd
     - the device's data, cut at every 128-byte address boundary
     - Successful Completion
   * - Cpl for an MRd
     - a device completion with UR or CA (its payload is dropped), a device completion with status 11 or with Successful Completion and no payload (both sent as CA), a read cancelled by an alignment round (CA), and a read refused because the non-posted queue cannot move (CA)
     - byte count and lower address of the read
   * - MRd
     - a piece of a device read
     - requester ID REQ_ID, tag 0 to 63, TC 0, attributes 0, at most 512 bytes and never crossing a 512-byte boundary
   * - MWr
     - a piece of a device write
     - requester ID REQ_ID, tag 0, TC 0, attributes 0, never crossing a Max_Payload_Size boundary

Every completion that the block sends has a 3-dword header. Its completer
ID is REQ_ID plus the function number of the request (0 to 7) for a
configuration request, the Unsupported Request answer to functions 2 to 7
included, and REQ_ID for a host MRd or any other request. An MRd or MWr has a
4-dword header only when its own address is at or above 4 GB. A zero-length
device read (length 1, no byte enabled) is sent as a zero-length MRd. The
first byte enables of an MRd or MWr piece are the device's first byte
enables for the first piece and 1111 otherwise, and its last byte enables
are the device's last byte enables for the last piece and 1111 otherwise. A
piece of one dword has last byte enables 0000. A device read or write of one
dword carries last byte enables 0000, and the block uses its first byte
enables alone. A one-dword last piece of a longer read or write carries the
device's last byte enables as its first byte enables and 0000 as its last.

Link messages
-------------

Each link cycle carries a 64-bit word W and frame bits F[3:0]. Lane i carries
W[16i+15:16i] and F[i]. Outside a message the device sends idle words (F =
0000) and the adapter sends filler words (F = 1000, W zero), so a word with
F = 0000 from the adapter is always a word of a message.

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
     - W[63:48] = 0xA11C, W[31:30] round number, every other bit zero
   * - read data
     - 01ss
     - 4 words per row; F of later words: bit 3 filler, bit 2 row credit, bit 1 header credit, bit 0 request credit
   * - alignment
     - 1111
     - W[63:48] = 0xA11C, W[47:32] zero, W[31:30] round number, W[29:28] echo (zero when W[15] is 0), W[27:24] free request credits, W[20:16] free header credits, W[15] echo valid, W[8:0] free row credits, every other bit zero

Read data status ss: 00 good, 01 completion with an error status, without
data, or with a wrong Byte Count, 10 poisoned (EP), 11 completion timeout.
The rows of a failed or timed-out read are still sent, with data that the
device must ignore. A filler word (F[3] set) carries no data, has W zero and
is not counted among the message's words, but its credit bits still count. A
word with F = 1111 is an alignment word only when W[63:48] = 0xA11C, so a
filler word with all three credit bits (F = 1111, W zero) is not one. An
alignment word ends any unfinished message to the device, read data
included.

Forwarded request header 0: W[1:0] kind (0 MRd, 1 MWr, 2 CfgWr), W[7:2]
timer entry, W[8] generation, W[18:9] length in dwords (0 means 1024),
W[22:19] first byte enables, W[26:23] last byte enables, W[27] function (0
for MRd and MWr), W[63:32] zero. Header 1: the address (MRd and MWr; bits
1:0 zero) or, for CfgWr, the register number in W[11:2]. MWr carries no
entry (W[8:2] zero).

A host write leaves as pieces of at most 64 dwords, cut every 64 dwords from
the start of its payload, and each piece is one forwarded request that
takes one posted credit. The first piece keeps the write's first byte
enables and the last piece its last byte enables, and every inner edge has
all four bytes enabled. A last piece of one dword carries the write's last
byte enables as its first byte enables and 0000 as its last. For example, a
65-dword write to 0x5000_0000 with first byte enables 0011 and last byte
enables 1100 leaves as a 64-dword piece (0x5000_0000, 0011, 1111) and a
1-dword piece (0x5000_0100, 1100, 0000).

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
     - W[63:48] = 0xA11C, W[31:30] round number, every other bit zero
   * - device completion
     - 0100
     - header: W[5:0] entry, W[6] generation, W[9:8] status (00 SC, 01 UR, 10 CA, 11 taken as CA), W[20:10] length in dwords (0 for none, at most 1024); then payload
   * - device write
     - 0101
     - header 0: W[9:0] length in dwords (0 means 1024), W[13:10] first BE, W[17:14] last BE; header 1: address; then payload
   * - device read
     - 0110
     - header 0: as for a write; header 1: address
   * - alignment
     - 1111
     - W[63:48] = 0xA11C, W[47:32] zero, W[31:30] round number, W[29:28] echo (zero when W[15] is 0), W[15] echo valid, W[7:0] free posted credits, every other bit zero

W[20] of a device completion header is bit 10 of its length and is set only
for a length of 1024 dwords, which a 4 KB read needs.

The adapter's receiver aligns its lanes on each lane's own part of the
alignment word, so messages to the adapter keep two rules. Every word of a
message after the first has frame bits 0000, so lane 3's frame bit is set
only in an alignment word. Every alignment word follows at least 8 idle
words. The adapter keeps the second rule with filler words: it sends 8 of
them ahead of each alignment word. Lanes may be skewed by up to three link
words at the adapter's receiver.

The round number, the echo and the rules of an alignment round are given in
*Perentie-PSA specification*, section Alignment, together with the flush
word (an alignment word with echo valid 0 that opens every round the adapter
starts itself) and the way the adapter takes its round number after
core_rst_n. The echo is the round number last received from the far end. For
example, an adapter in round 3 that last received round 1 from the device,
with all of its space free, sends W = 0xA11C_0000_D810_8100, and a device in
round 2 that last received round 3 and has one free posted entry sends W =
0xA11C_0000_B000_8001. While in a round the adapter drops every message from
the device except alignment requests and alignment words. Filler words (F =
1000, W zero) appear between the adapter's messages, inside any message to
the device whenever the transmit side runs short in mid-message, and on the
lanes while the adapter's clk_link side is in reset. The device skips every
filler word and counts only words with F[3] clear as words of a message, so
a message that the adapter cuts short, by a round or by a reset, stays
unfinished until the next alignment word ends it and the device drops it.

The payload of a device completion is the whole answer to the request,
starting at the request's first dword. A device read may be up to 4 KB; the
adapter splits it at 512-byte boundaries, one tag a piece, and sends the read
data of each piece as its own message in the order of the pieces. The rows
of a piece are those that its bytes touch, in address order.

Registers
---------

AHB addresses 0x0000 to 0x1FFF reach the shadow: function = haddr[12],
register number = haddr[11:2]. Addresses 0x2000 to 0x20FF are the registers
below, and an offset in that range with no register reads as 0 and ignores
writes. Only 32-bit transfers (hsize 2) with haddr[1:0] zero are accepted.
Any other size or alignment, an address outside these ranges, or any
transfer while the core is in reset or while the AHB side is still leaving
its own reset (up to three hclk edges after hresetn rises) is answered with
ERROR, and has no effect. An AHB read of the shadow returns the stored word
corrected, with OKAY even when it holds a double-bit error.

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
     - 0x0001_0000, 0x0001_1E20 in release 2.1 (1.1875 GHz)
     - 23:0 completion timeout in core cycles
   * - 0x2010
     - CRS_THRESHOLD
     - RW
     - 0x0000_4000, 0x0000_4788 in release 2.1 (1.1875 GHz)
     - 23:0 age in core cycles at which a configuration write gets CRS
   * - 0x2014
     - MAX_PAYLOAD
     - RW
     - 1
     - 1:0 0 128 B, 1 256 B, 2 512 B, 3 reserved (stored, and taken as 512 B); a write applies from the next MWr that the block cuts, also inside a device write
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
     - 15:0 host TLPs that the block drops at decode, and host requests that it answers with UR itself because of their type or function
   * - 0x2034
     - LANE_DROP
     - RO
     - 0
     - 15:0 lane words dropped while hunting for alignment and by a full lane FIFO, and lane words with any bit set that arrive while their lane is in reset
   * - 0x2038
     - ECC_INJECT
     - RW
     - 0
     - 5:0 bit A, 13:8 bit B, 16 flip A, 17 flip B; applied to the check and data bits of the next AHB write to the shadow, then cleared
   * - 0x203C
     - NP_REFUSED
     - RO
     - 0
     - 15:0 host MRd answered with CA, and configuration writes answered with CRS, because the non-posted queue was full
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

Counters saturate at 0xFFFF and clear on a write of any value. LANE_DROP
counts at most once per core cycle, and while the receiver hunts for an
alignment word it counts only words that are not idle.

An ECC_INJECT bit index counts in the 39-bit stored word, so 0 to 31 flip
data bits and 32 to 38 flip check bits. An index of 39 or more flips
nothing. The same index in bit A and bit B, with both flip bits set, flips
that bit once.

CPL_TIMEOUT and CRS_THRESHOLD are taken when a countdown starts, so a write
changes only later requests. A write that changes CPL_TIMEOUT bits 23:2
while tags are out holds tag allocation until each of them has been freed or
has timed out, at most 5/4 of the old value after the last of them was given
out. The tag timeout uses CPL_TIMEOUT rounded down
to a multiple of 4 (C, and a value below 4 counts as 4). It counts from the
tag being given out, a few cycles before its MRd is offered on host_tx, so
any time in which host_tx_ready holds the MRd counts too. The tag expires
between C + 1 and 5C/4 core cycles after it is given out, so a value that is
not a multiple of 4 can end a tag up to 2 cycles before CPL_TIMEOUT.
Software that needs an exact bound writes a multiple of 4. After core_rst_n
the first MRd is issued no earlier than 5C/4 cycles after the core leaves
reset, C being the reset value, whatever is written meanwhile. The CRS countdown starts when the forwarded write's first word is
sent, and the countdown of an answered entry starts when the device's answer
arrives.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB and host on one shadow word in the same cycle
     - the host goes first; the AHB access sees the host's result
   * - an AHB access while a host request is offered to the shadow
     - the AHB access waits until no host request is offered to the shadow, so a stream of host configuration requests holds the AHB bus until it ends
   * - AHB write to CTRL and a host configuration read in the same cycle
     - order free; the read sees SHADOW_LOADED before or after the write
   * - AHB write to a write-mask register and a host write to the word it masks
     - order free; the host write uses the mask from before or after the AHB write
   * - several mask entries for one shadow word
     - their bits are ORed
   * - a configuration write retried (same requester ID, function, register, data and first byte enables) while its original is PENDING, CRS_WANTED, CRS_SENT or CANCEL_WANTED
     - the retry gets CRS at once and is not forwarded
   * - a configuration write to the register of a live entry with other data or byte enables
     - a new request, forwarded with an entry of its own
   * - a retry after the device answered an original that got CRS
     - a completion from the block with the device's status (status 11 as CA), not forwarded; the entry is freed
   * - a configuration write that matches an entry whose device answer is being sent
     - a new request, forwarded
   * - a retry and the CPL_TIMEOUT expiry of its answered entry in the same cycle
     - order free; the retry completes with the device's status or is forwarded as a new request
   * - a configuration write that matches no entry while the link is down
     - the shadow is written, then CRS at once, not forwarded; an MRd waits in the non-posted queue instead, and a write behind it is matched only once it reaches the head
   * - CRS threshold and the device's answer at the same time
     - the one that wins the host_tx grant is sent; the other is dropped, so each request gets exactly one completion. An answer that comes when the CRS is granted, or after, is kept for the retry and not counted
   * - a device answer for an entry whose cancellation completion is waiting
     - dropped and counted in DEV_CPL_DROP
   * - a device completion after alignment, for a request from before it
     - dropped and counted (its entry was freed and its generation changed)
   * - an alignment round and the timer entries
     - PENDING and CRS_WANTED entries get CA (MRd) or CRS (configuration write); CRS_SENT and ANSWERED entries are freed without a completion; an entry whose device answer is staged sends that answer
   * - a host MWr and a later host MRd or configuration write to the device
     - the write leaves for the device first
   * - a request or a closed tag that waits while any number of later host writes pass it
     - it never goes before every write accepted before its stamp has been sent; it goes as soon as they have while fewer than 64 writes have been accepted since the stamp, and after that it may also wait for the later writes still queued
   * - a host posted write and a later completion for the device's read
     - the write enters the transmit FIFO before the read data; the read data may also wait for a write accepted up to two cycles after its closing completion
   * - a host completion and the tag's timeout in the same cycle
     - a completion that is in decode (H2) in the cycle of the timeout tick is taken; a completion after the timeout is dropped and counted in CPL_DROP, also after the tag has been freed, until the tag is given out again
   * - two completions of one tag back to back
     - both counted (read-after-write bypass)
   * - a completion of a tag right behind the completion that closes it
     - dropped and counted
   * - a poisoned completion and the later completions of the same read
     - the later ones are counted as usual; the read closes when its count reaches zero or it times out, and leaves with status 10
   * - the tag's timeout and a completion decoded in the same cycle, with tag_alloc waiting for that tag
     - the completion writes its count before the tag is given out again; the next read on the tag counts from its own initial count
   * - completion headers on consecutive cycles and the release's read of the head tag's state
     - the release waits for a cycle without a header; no effect at the ports but delay
   * - a host completion for a read cancelled by an alignment round
     - taken or dropped as usual; the tag is freed without its data being sent once it closes or times out
   * - an alignment round while read data is being sent
     - the message is left unfinished and the device drops it at the adapter's alignment word; after the round every read message starts with its first row
   * - an alignment round while host posted write pieces wait
     - the queued pieces are kept and sent with the credits of the new alignment word
   * - an alignment round while a piece of a host write is being sent, or while its last words are in the transmit FIFO at link_rst_n
     - the piece is left unfinished and the device drops it; the piece is sent again whole after the round, ahead of the write's later pieces, so the device receives every piece once
   * - link_rst_n in the few cycles after a piece's last word left the transmit FIFO
     - the piece is received whole and is sent once more after the round
   * - a host MRd while the non-posted queue holds 8 requests and no timer entry is free or link_up is low
     - Cpl with CA at once, not forwarded, counted in NP_REFUSED; host_rx is not held
   * - a host MRd while the non-posted queue holds 8 requests and a timer entry is free
     - host_rx holds it until the queue's head leaves
   * - a configuration write that would be forwarded while the non-posted queue holds 8 requests and no timer entry is free or link_up is low
     - the shadow is written, then CRS at once, not forwarded, counted in NP_REFUSED
   * - device messages arriving during an alignment round
     - dropped, complete ones included, except alignment requests and words; messages complete in the staging memory before the round are sent
   * - an alignment request from the device during a round
     - a new round when its round number differs from the last one received; a repeat of the last number is ignored
   * - an alignment word from the device for an earlier round
     - it aligns the lanes, but it changes no credits and ends no round unless its echo is valid and equals the adapter's round number
   * - device words sent before a core_rst_n that arrive after it
     - the first alignment word received after the flush word sets the adapter's round number and ends no round; a later stale word cannot end the round unless core_rst_n was asserted twice, or three resets of either side came, within one answer time of the device (see *Perentie-PSA specification*, section Alignment)
   * - both sides start a round at the same time
     - each round ends once its side has sent its own word and received the far end's word that echoes its round number, in either order; credits are set from every such word in the round, the last one counting
   * - a device read and an earlier device write to one address
     - the write reaches host_tx first
   * - a device completion and a device write
     - they leave on host_tx in arrival order
   * - two device reads of overlapping addresses
     - order free between them on host_tx as MRd; data leaves in tag order
   * - host_tx sources in the same cycle
     - fixed priority: configuration completions, timer completions, splitter output, MRd; a granted TLP keeps the stream to its last beat
   * - transmit messages in the same cycle
     - fixed priority: alignment, forwarded requests (posted first), read data, credit returns; a started message is finished unless a round starts
   * - a counter increment and a write that clears the counter in the same cycle
     - the clear wins
   * - a dropped TLP and a UR answer counted in UNSUPPORTED in the same cycle
     - both counted
   * - an AHB transfer in flight when hresetn is asserted
     - the core side finishes it, a register write included, and does not acknowledge it; a transfer that the master starts after the reset waits until that access has ended, and is then carried out and answered with its own data
   * - a bank write and a release read on one reassembly bank
     - the write goes first and the read waits a cycle; no effect at the ports but a filler word when the row is late
   * - a completion's tag state write and a tag issue in the same cycle
     - the completion writes first and the issue waits in its holding register; the MRd does not wait
   * - the first completion of a new read, decoded before its tag issue has been written
     - it takes the initial count from the waiting issue (bypass) and is counted as usual; its tag state write replaces the waiting issue, which is then not written

Throughput
----------

The reassembly ingress takes one 256-bit beat per core cycle. The transmit
lanes send one 512-byte aligned read every 64 link cycles while reads are
sustained. A configuration read takes at most 8 core cycles from the last
request beat in to the first completion beat out, without contention.
