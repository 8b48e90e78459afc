Perentie-PSA specification
==========================

Perentie-PSA is a PCIe Gen5 x8 speed adapter. It sits between the transaction
layer of a PCIe controller, which runs at 1.0625 GHz with two 256-bit TLP
streams, and a device that runs in an emulator at about 1 MHz behind four
16-bit source-synchronous lanes in each direction at 800 MHz. The chip holds
four copies of the block, one per host link.

The host sees a device that answers configuration reads at once and never
loses a completion. The device sees its read data arrive whole and in the
order that it asked for it. The block is implemented flat as one level,
``perentie_psa``, in ASAP7.

This document is the specification. The ports, registers and the outcome of
every collision are in the interface specification (*Perentie-PSA interface*).
The review of the plan is kept in *Perentie-PSA design review*.

Data flows
----------

.. list-table::
   :header-rows: 1

   * - flow
     - path
     - rate
   * - configuration
     - host_rx_decode, config_shadow, host_tx_mux
     - one request at a time, 8 core cycles
   * - host requests to the device
     - host_rx_decode, request path and request_timers, link_tx
     - low
   * - device read data
     - host completions through cpl_aligner into reassembly, in-order release, link_tx
     - in: one 256-bit beat per core cycle; out: 512 bytes per 64 link cycles
   * - device requests and completions
     - link_rx, splitter (completions and writes), device request queue and tag_alloc (reads), host_tx_mux
     - 64 bits per link cycle in
   * - shadow loading
     - ahb_slave, shadow arbiter in config_shadow
     - low

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - clk_core
     - chip PLL
     - 0.9412 ns
     - every unit but the AHB side of ahb_slave and the lane logic
   * - hclk
     - fabric
     - 2.5 ns
     - AHB-Lite slave state machine and its holding registers
   * - clk_link
     - link PLL
     - 1.25 ns
     - read side of the transmit FIFO, transmit lane flops
   * - tx_fclk[i]
     - clk_link, forwarded
     - 1.25 ns
     - generated clock on output port tx_fclk[i]
   * - rx_fclk[i]
     - transport neighbour
     - 1.25 ns, phase unknown
     - capture flops and write side of lane i's FIFO

All clocks are asynchronous to each other, except tx_fclk[i], which is
generated from clk_link. The mode ``func`` runs every clock at the periods
above. The mode ``shift`` runs every clock at 10 ns with scan_en held at 1.

Transmit lane timing
~~~~~~~~~~~~~~~~~~~~

Each transmit data and frame flop launches on the rising edge of clk_link.
tx_fclk[i] is clk_link inverted by the lane's own clock inverter (wrapper
clock_invert), so it rises half a period (625 ps) after the data changes. The
lane's 17 data outputs and its clock output are placed together and balanced,
so that the window of plus or minus 40 ps in the specification holds at the
pins.

Receive lane timing
~~~~~~~~~~~~~~~~~~~

Receive data is valid 280 ps either side of the rising edge of rx_fclk[i] at
the pins. The capture flops of lane i sample on that edge. The lane's data
and clock paths from the pins to the capture flops are matched within 60 ps
over its 17 bits.

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. Each reset pin is active low, asynchronous, and enters
each of its domains through its own reset synchronizer (three flops, reset
asserted at once on the next edge after the synchronizer, released after three
edges). Every clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - minimum length
   * - core_rst_n
     - clk_core
     - 16 clk_core cycles (15.1 ns)
   * - hresetn
     - hclk
     - 16 hclk cycles (40 ns)
   * - link_rst_n
     - clk_link and rx_fclk[3:0]
     - 16 cycles of 1.25 ns (20 ns), with every rx_fclk running

The minimum length covers the synchronizer (3 edges), the longest
pipeline that must drain (the 8-stage configuration path) and the two-edge
handshake of each crossing, with margin. A shorter pulse is not supported.

What each reset does alone:

- ``core_rst_n``: all clk_core state returns to reset. host_rx_ready is low
  while it is asserted and for 4 cycles after. Timer entries, tags and
  queues are emptied without sending completions. The core side of every
  crossing is reset: the transmit FIFO is emptied on both sides (the clk_link
  side sees the core's reset through a synchronizer and drops its pointers),
  the lane FIFOs' read sides are reset and the write sides are told through
  synchronizers, and the AHB request handshake is reset on the core side, so
  that an AHB transfer in flight ends with ERROR. After reset, tag
  allocation waits out one completion timeout (register CPL_TIMEOUT) so that
  a late host completion for a tag issued before the reset is dropped. The
  link then starts an alignment round (see *Alignment*), which cancels every
  request that the device holds from before the reset.
- ``hresetn``: the AHB slave returns to idle with hreadyout high. A request
  in flight to the core is abandoned: the core side finishes or drops it, and
  its acknowledge is ignored. The core side sees hresetn through a
  synchronizer and clears its half of the handshake.
- ``link_rst_n``: the lane capture flops, the write sides of the lane FIFOs
  and the clk_link side of the transmit FIFO return to reset. The core side
  sees link_rst_n through a synchronizer, empties the FIFOs' core sides,
  discards any partial received message, and starts an alignment round.
  Lane words that arrive while the link side is in reset are dropped and
  counted in the LANE_DROP counter.

A port never accepts a transfer while the logic behind it is in reset:
host_rx_ready is low, AHB transfers that need the core are answered with
ERROR, and lane words are dropped and counted.

Units
-----

All units but the AHB state machine and the lane logic run on clk_core.
Every stream between units is valid/ready, and a beat moves on an edge at
which both are high.

host_rx_decode
~~~~~~~~~~~~~~

The input register takes one beat per cycle while host_rx_ready is high.
The decode stage reads the header of the first beat and routes the TLP:

.. list-table::
   :header-rows: 1

   * - TLP
     - goes to
   * - CfgRd0, CfgWr0 (Type 0 configuration, function 0 or 1)
     - config_shadow
   * - CfgRd0, CfgWr0 to another function, CfgRd1, CfgWr1, IORd, IOWr, locked or atomic requests, and any other non-posted type
     - config_shadow, which answers Unsupported Request
   * - MRd (32 or 64-bit address)
     - request path (non-posted)
   * - MWr (32 or 64-bit address)
     - request path (posted)
   * - Cpl, CplD
     - cpl_aligner
   * - messages and other posted types
     - dropped, counted in UNSUPPORTED

Non-posted requests for the device (MRd) go through a side queue of eight
headers at the entry of the request path. A request that finds no free timer
waits there, while completions
and posted writes keep flowing. host_rx_ready falls only when the stage that
the next TLP needs is full: the side queue for MRd, the posted queue for MWr,
the configuration stage for configuration TLPs, or the aligner for
completions. The controller's non-posted credit limit must therefore be at
most TIMER_COUNT plus 8 (see the integration notes).

cpl_aligner
~~~~~~~~~~~

A completion's payload starts at dword 3 of its first beat, behind the 3-dword
header. The aligner shifts it so that each dword lands at its position in
the 32-byte row of the host address, and carries the residual dwords to the
next beat. The first dword's position comes from the completion's lower
address (bits 4:2). It writes whole rows: the first and last rows of a read
may hold dwords that belong to no request, which the device ignores.

At the end of a TLP the aligner can owe two rows in one cycle (the last row
of this completion and the first of the next), so every bank has a one-row
write holding register, and ingress never stalls for the aligner.

reassembly
~~~~~~~~~~

A tag's 512 bytes are 16 rows of 256 bits, placed by host address. The row
number of a byte is address bits 8:5. Row j of tag t goes to bank
(j + t) mod 4 at word address 4t + j/4. Rotating by tag spreads rows of equal
offset in different tags over all four banks. Each bank is two
256x128 macros (low and high 128 bits). A split point of a host completion
is a multiple of 64 or 128 bytes, which is a row boundary, so no row is
ever written by two completions.

The banks are single-port. A write always wins, and a read that meets a
write on its bank waits one cycle. The release path never stalls the
writes.

Tag state is kept in the 64x64 two-port macro, one word per tag:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - remaining bytes (0 to 512)
   * - 18:10
     - start address bits 8:0
   * - 28:19
     - total bytes (1 to 512)
   * - 63:29
     - zero

It is read when a completion header is decoded (stage H1) and written two
cycles later (stage H3). A completion for the same tag in H2 or H3 takes the
new remaining count from a bypass, so back-to-back completions of one tag
count correctly. The complete, failed, timed-out and cancelled bits of the
64 tags, and their posted-write stamps, are flops, so the in-order release
decision reads only flops and finishes in one cycle.

A completion whose tag is not outstanding is dropped and counted in
CPL_DROP. A completion with a status other than Successful Completion, or
with EP set, closes its tag as failed with that status. Each tag has a
completion timeout: a free-running prescaler ticks every CPL_TIMEOUT/4
cycles, each outstanding tag keeps a 3-bit age that counts ticks, and a tag
is timed out when its age reaches 4. A timed-out or failed tag still
releases, with its status in the frame bits of its first word.

In-order release: the head tag is released when it is complete, failed or
timed out, and every host posted write that was accepted before the
completion that closed it has entered the transmit FIFO (see *Ordering*).
Its rows are read in address order, four link words per row, from the
first row that the read touches to the last. A cancelled tag is drained
without being sent. The tag returns to tag_alloc when its last row has been
read.

tag_alloc
~~~~~~~~~

tag_alloc takes device reads in order from the device request queue, splits
each at 512-byte address boundaries, and gives each piece the next tag of
64, in order. It waits while that tag is still in use. For each piece it
tells reassembly the start address and byte count and builds a host MRd
header (a 64-bit address when the upper 32 bits are not zero), with the
requester ID from register REQ_ID and the tag number in bits 7:0 of the tag
field. After core_rst_n it issues nothing for one completion timeout.

request path and request_timers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request path turns host requests for the device into link messages.
Each non-posted request (MRd, and a configuration write forwarded by
config_shadow) takes a timer entry. An entry holds the request's
requester ID, tag, traffic class, attributes, lower address and byte count,
its type, a generation bit, and an age counter. Link requests carry the
entry number and the generation bit, and the device's answer must carry
both.

.. list-table::
   :header-rows: 1

   * - entry state
     - meaning
     - leaves on
   * - FREE
     - unused
     - allocation
   * - PENDING
     - forwarded, no answer yet
     - device answer (to ANSWER_SENDING); age reaches CRS_THRESHOLD for a configuration write (to CRS_WANTED)
   * - CRS_WANTED
     - a CRS completion is waiting for the transmit grant
     - grant of that CRS (to CRS_SENT); device answer first (to ANSWER_SENDING)
   * - CRS_SENT
     - the host was told to retry; the entry waits for the device
     - device answer (to ANSWERED); alignment (to FREE)
   * - ANSWER_SENDING
     - the device's completion is being sent by the splitter
     - end of its last host completion (to FREE)
   * - ANSWERED
     - the device answered a request that got CRS
     - a matching retry, which completes successfully at once (to FREE); CPL_TIMEOUT cycles without one (to FREE)

CRS is decided at the transmit grant, so one request never gets two
completions: if the device's answer wins the grant the CRS is withdrawn.
A configuration write that matches an entry in PENDING, CRS_WANTED or
CRS_SENT (same requester ID, function and register number) is answered with
CRS at once and not forwarded. One that matches ANSWERED is answered with
Successful Completion and frees the entry. A device completion that matches
no live entry, or whose generation differs, is dropped and counted in
DEV_CPL_DROP.

Host memory reads to the device never get CRS. They wait for the device;
the host's own completion timeout covers a lost answer.

Host posted writes to the device need transmit credits from the device (one
credit per forwarded write message). A write without a credit waits in the
posted queue (8 headers and 64 rows of 256-bit payload); when the queue is
full, host_rx_ready falls for the next MWr.

config_shadow
~~~~~~~~~~~~~

The shadow holds both functions' 4 KB configuration spaces in one 2048x39
macro, 32 data bits and 7 check bits (SEC-DED, Hsiao code) per dword. Word
address = function * 1024 + register number. The arbiter serves the host
and AHB in turn, host first when both wait.

A configuration read takes exactly these eight registers from the edge that
accepts its last request beat to the edge that accepts its first completion
beat: input register (host_rx_decode), decode, shadow address, macro output,
ECC correction, completion build, transmit arbitration, output register.
The budget is 8 of 8. Any stage added on this path breaks the specification's
8-cycle limit, so every register is placed along the path in the
floorplan.

Configuration writes are read-modify-write: the word is read, corrected,
merged under the first byte enables and the write mask, re-encoded and
written, and the write is then forwarded to the device through the request
path. A host write changes only the bits that are set in the word's write
mask. Words with no mask entry are not changed by host writes (AHB writes
change every bit). The Device Capabilities 2 dword (PCIE_CAP_OFFSET + 0x24
of each function) reads with bits 4:0 forced to 1, which advertises every
completion-timeout range (A to D) and the disable.

Single-bit errors are corrected and counted (ECC_CORR); the corrected word is
not written back by reads. A word with a double-bit error is never written
back. A read of it completes with Completer Abort, a partial write to it is
dropped with Completer Abort and not forwarded, and status bit ECC_FATAL and
counter ECC_UNCORR record it. A write with all four byte enables set
replaces the word, including its check bits.

Until AHB sets SHADOW_LOADED in CTRL, every configuration request is
answered with Configuration Request Retry Status and nothing is forwarded.

splitter
~~~~~~~~

Device completions and device writes are staged in arrival order in two
256x128 macros (one 256-bit bank of 256 rows, 8 KB). Each message's payload
starts at a new row. A header queue of 16 entries keeps the message headers.
The splitter cuts a completion's data into host completions, each ending at
a 128-byte address boundary or at the end of the data, and cuts a device
write at every Max_Payload_Size boundary of the address (register
MAX_PAYLOAD: 128, 256 or 512 bytes). It builds the CplD or MWr headers from
the timer entry (for a completion) or from the device's header (for a write).

device request queue
~~~~~~~~~~~~~~~~~~~~

Device reads wait in arrival order (8 entries). Each read is stamped with the
number of device writes received before it, and leaves for tag_alloc only
when the splitter has sent every one of those writes to host_tx. A read
therefore never passes an earlier device write.

host_tx_mux
~~~~~~~~~~~

The mux arbitrates, in fixed priority: configuration completions, timer
completions (CRS and the answer to a retry), splitter output (device
completions and writes, whole TLPs), tag_alloc's MRd headers. A TLP, once
granted, keeps the stream until its last beat. Headers and payload are packed
into beats as on host_rx, and the output register drives host_tx.

link_rx
~~~~~~~

Each lane captures 16 data bits and its frame bit on rx_fclk[i] and writes
them into its own 8-entry asynchronous FIFO (Gray pointers). The core reads
a lane only after it has seen that lane's clock running (its write pointer
has moved and its reset synchronizer has released), so a stopped lane clock
or a power-up pointer never produces words. Words are read from the four
lanes together once all four hold one, aligned on the alignment word, and
packed into 64-bit link words, then decoded into messages.

link_tx
~~~~~~~

Messages are built on clk_core from four sources in priority: alignment
words, forwarded host requests (posted writes first), read data from
reassembly, and credit-return words. They pass one asynchronous FIFO of
8 entries (64 data and 4 frame bits) into clk_link, whose lane flops drive
tx_data, tx_frame and the forwarded clocks.

ahb_slave
~~~~~~~~~

The AHB-Lite slave (hclk) captures the address phase and holds address,
direction and write data while a request/acknowledge toggle crosses to the
core. The core side reads or writes the shadow through the arbiter, or a
control or status register, and toggles the acknowledge with the read data.
hreadyout is low from the data phase until the acknowledge is seen. Status
bits that the AHB side needs (core reset state) cross through two-flop
synchronizers.

Link messages
-------------

A link word is 64 bits and four frame bits, one per link cycle. Lane i
carries bits 16i+15:16i and frame bit i, so lane 0 has the least significant
16 bits. Outside a message the frame bits are 0000 and the word is ignored.
A message's first word gives its type in its frame bits. The format is
given in full in the interface specification. In short:

.. list-table::
   :header-rows: 1

   * - frame (first word)
     - direction
     - message
     - words
   * - 0001
     - both
     - credit return
     - 1
   * - 0010
     - to device
     - forwarded host request
     - 2 header words, then payload
   * - 0011
     - both
     - alignment request
     - 1
   * - 01ss
     - to device
     - read data, status ss
     - 4 per row, rows from first to last touched
   * - 0100, 0101, 0110
     - to adapter
     - device completion, device write, device read
     - 1 or 2 header words, then payload
   * - 1111
     - both
     - alignment
     - 1

Read data carries no header, because it leaves whole and in tag order, and
the device knows each read's address and length. A 512-byte aligned read is
therefore exactly 64 link words. The frame bits of the other words of read
data carry credit returns (bit 0 one request-queue credit, bit 1 one header
credit, bit 2 one data row credit), so a sustained run of reads needs no
other word. Bit 3 set marks a filler word, which carries no data and is not
counted: link_tx sends one when the next row is late (for example while a
bank is busy with writes), so the device never takes filler for data.

Credits
~~~~~~~

The device holds credits for the adapter's receive side: 16 header credits
and 256 row credits for the staging memory, and 8 request credits for the
device request queue. A device completion or write takes one header credit
and one row credit for every 32 bytes (or part) of its payload. A device read
takes one request credit. The adapter returns credits as the space is freed.

The adapter holds credits for the device's posted-write buffer, one for each
forwarded host write message, given by the device's alignment word and
returned by its credit-return words.

Alignment
~~~~~~~~~

After its own reset (core_rst_n or link_rst_n), or when it receives an
alignment request, a side starts an alignment round:

1. It cancels every request that it holds from the far end and every request
   of its own that the far end may hold. The adapter drains its outstanding
   tags unsent, empties its device request queue, and completes every live
   timer entry to the host (Completer Abort for MRd, CRS for a configuration
   write) and frees it. Staged complete messages are kept.
2. It sends an alignment request (frame 0011) every 256 link cycles until it
   has received an alignment word, if it started the round.
3. Once cancelled, it sends one alignment word (frame 1111, data
   0xA11C_0000 in bits 63:32, its free credits in bits 31:0).
4. On receiving an alignment word it aligns its four lane FIFOs on it,
   discards any partial message, and sets its credits to the values in the
   word.
5. It forwards nothing new until it has both sent and received an
   alignment word in this round.

The free credits in an alignment word are the space that is free at that
moment, not the full size, so data still staged is never overwritten.

Ordering
--------

- A device read never passes an earlier device write (device request
  queue).
- Read data never passes a host posted write that was accepted before the
  completion that closed its tag: each host MWr accepted increments a
  6-bit posted count, each tag records the count when it closes, and the
  release waits until that many writes have entered the transmit FIFO.
- Completions of one request leave in address order.
- Host posted writes leave in order.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - wrapper
   * - configuration shadow
     - fakeram7_2048x39
     - 1
     - shadow_ram
   * - reassembly, four banks of 256 bits, two macros each
     - fakeram_256x128
     - 8
     - reassembly_bank
   * - tag state, read and write ports
     - fakeregfile_64x64
     - 1
     - tag_state_ram
   * - staging, one bank of 256 bits
     - fakeram_256x128
     - 2
     - staging_ram

The kit's models OR each write into the old word, and the fakeregfile_64x64
model has the wrong ports, so the project has its own models of all three
with the LEF's pins: a plain write, a registered read, and X on the output
when the macro is not enabled. Every macro has only a typical timing view,
which sign-off derates by 10%.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - rx_fclk[i]
     - clk_core
     - lane asynchronous FIFO, Gray pointers, 8 entries
   * - clk_core
     - clk_link
     - transmit asynchronous FIFO, Gray pointers, 8 entries
   * - hclk
     - clk_core
     - request/acknowledge toggle with held address and data
   * - clk_core
     - hclk
     - acknowledge toggle with held read data; status bits through two-flop synchronizers
   * - every reset pin
     - its domains
     - reset synchronizer

Every crossing is bounded in the constraints by set_max_delay
-ignore_clock_latency with set_false_path -hold. Gray pointer paths are
bounded below one source period less the clock skew, so that two pointer
bits can never arrive out of order.

Parameter
---------

TIMER_COUNT, the number of timer entries, is a parameter of the top (16 to
48). Its default is the value that brings the placed design nearest 50,000
cells, and the testbench never overrides it.
