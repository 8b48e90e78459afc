Perentie-PSA specification
==========================

Perentie-PSA is a PCIe Gen5 x8 speed adapter. It sits between the transaction
layer of a PCIe controller, which runs at 1.0625 GHz (1.1875 GHz in the
fast grade) with two 256-bit TLP streams, and a device that runs in an
emulator at about 1 MHz behind four 16-bit source-synchronous lanes in each
direction at 800 MHz. The chip holds
four copies of the block, one per host link.

The host sees a device that answers configuration reads at once and never
loses a completion. The device sees its read data arrive whole and in the
order that it asked for it. The block is implemented flat as one level,
``perentie_psa``, in ASAP7.

This document is the specification. The ports, registers and the outcome of
every collision are in the interface specification (*Perentie-PSA interface*).
What chip integration needs is in *Perentie-PSA integration notes*. The review
of the plan is kept in *Perentie-PSA design review*.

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
     - 0.9412 ns, or 0.8421 ns in the fast grade (*Speed grades*)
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

The capture flops therefore have a clock leaf of their own, clocked about as
late as their data arrive, and the lane's FIFO and alignment registers hang
on the lane's tree. The capture flops are also the lane's port registers,
which must stay within 5% of the lane period (62.5 ps) of the mean arrival
of the lane's registers. In the fast grade the capture leaf is hung no
earlier than 70 ps below the mean of the lane's leaves as placement
estimates them, which is about 60 ps after routing.

Resets
------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. Each reset pin is active low, asynchronous, and enters
each of its domains through its own reset synchronizer. The synchronizer is
three flops with no reset of their own (a two-flop synchronizer of the pin
and the flop that drives the domain's reset), so both the assertion and the
release reach the domain on the third edge of its clock after the pin
changes. Every clock must run while its reset is asserted, except that an
rx_fclk may stop while link_rst_n is asserted. Every rx_fclk runs while
link_rst_n is released and for the reset's 16 cycles, and the skew between
the lanes changes only while link_rst_n is asserted. A lane whose clock
stopped is reset when the clock returns, and the core reads it only once it
has been reset and seen to run (see *link_rx*).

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

The lengths are derived in *Sizes and margins*. A shorter pulse is not
supported.

What each reset does alone:

- ``core_rst_n``: all clk_core state returns to reset. host_rx_ready follows
  the synchronized reset, not the pin. It falls on the third or fourth core
  edge after core_rst_n falls and rises 4 cycles after the domain leaves
  reset, which is seven to eight cycles after the pin rises. A beat offered
  before host_rx_ready falls can still be accepted, and it is then lost in
  the reset. Timer entries, tags and queues are emptied without sending
  completions. The core side of every crossing is reset: the transmit FIFO
  is emptied on both sides (the clk_link side sees the core's reset through
  a synchronizer and drops its pointers), the lane FIFOs' read sides are
  reset and the write sides are told through synchronizers, and the AHB
  request handshake is reset on the core side, so that an AHB transfer in
  flight ends with ERROR. After reset, tag allocation waits for the longest
  tag timeout (five ticks of the timeout prescaler, see *reassembly*) so
  that a late host completion for a tag issued before the reset is dropped.
  The link then starts an alignment round (see *Alignment*), which cancels
  every request that the device holds from before the reset.
- ``hresetn``: the AHB slave returns to idle with hreadyout high. The core
  side sees hresetn through a synchronizer and clears its half of the
  handshake. An access that has already reached the core side is finished
  there, a register write included, but it is not acknowledged, and a
  transfer started after the reset is taken once it has ended. The AHB
  side is still in reset for up to three hclk edges after the pin rises,
  while a master may already start a transfer. The synchronized reset
  therefore ends only a transfer in its data phase, and a transfer whose
  address phase comes while it is asserted gets the ERROR response.
- ``link_rst_n``: the lane capture flops, the write sides of the lane FIFOs
  and the clk_link side of the transmit FIFO return to reset. The core side
  sees link_rst_n through a synchronizer, empties the FIFOs' core sides,
  discards any partial received message, and starts an alignment round.
  Lane words that arrive while a lane's rx_fclk side is in reset are dropped
  and counted in the LANE_DROP counter (see *link_rx*). Device messages that are complete in the
  staging memory are kept and sent, as in an alignment round. A message that
  was only partly received is dropped, and its rows and header entry are
  free again.

A port never accepts a transfer while the logic behind it is in reset:
host_rx_ready is low, AHB transfers are answered with ERROR, and lane words
are dropped and counted.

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
   * - CfgRd0, CfgWr0 to another function, CfgRd1, CfgWr1, IORd, IOWr, locked or atomic requests, reserved types, and any other non-posted type
     - config_shadow, which answers Unsupported Request
   * - MRd (32 or 64-bit address)
     - request path (non-posted)
   * - MWr (32 or 64-bit address)
     - request path (posted)
   * - Cpl, CplD with a 3-dword header
     - cpl_aligner
   * - messages and any other TLP of Type 10xxx, TLPs with a prefix (Fmt 1xx), CplLk, CplDLk, and completions with a 4-dword header
     - dropped, counted in UNSUPPORTED

A completion is never answered, which is why the malformed and locked ones
are dropped rather than sent to config_shadow. When a request that is
answered with Unsupported Request is longer than one beat, only its first
beat is passed on and the rest is discarded. host_rx_decode counts only the
TLPs that it drops, and config_shadow counts a request that it answers with
Unsupported Request when it sends the answer.

Non-posted requests for the device go through a queue of eight headers at
the entry of the request path, which holds host MRd and the configuration
writes that config_shadow forwards, in arrival order. A request that finds
no free timer waits there, while completions and posted writes keep flowing.
host_rx_ready falls only when the stage that the next TLP needs is full: the
posted queue for MWr, the configuration stage for configuration TLPs and for
MRd that find the non-posted queue full, or the aligner for completions.

A non-posted queue that cannot move never holds host_rx. The queue cannot
move while it holds 8 requests and either no timer entry is free or link_up
is low. A head that is being sent holds its timer entry already and leaves
within a few cycles, so it is not counted among the 8. An MRd that arrives then goes to config_shadow instead, which
answers it with a Cpl with Completer Abort (the byte count and lower address
of the read) and counts it in NP_REFUSED. A configuration write that
config_shadow would forward then is written to the shadow as usual, gets
CRS at once, is not forwarded, and is counted in NP_REFUSED. A full queue
whose head can still take a timer holds the next MRd only until the head
leaves, which takes a few link cycles.

We need this because some timer entries stay held for requests that the
controller no longer counts: a configuration write that got CRS (CRS_SENT,
then ANSWERED), and a read that the device has not answered after the
host's own completion timeout ended it. Within the controller's non-posted
credit limit of TIMER_COUNT plus 8 (see *Perentie-PSA integration notes*)
no request is refused while the link is up and no entry is held in this
way.

host_rx_ready is driven from a flop. Behind the input register there is a
skid register for one beat, so host_rx_ready falls in the cycle after the
input register finds the stage that its TLP needs full, and it rises in the
cycle after the input register moves on. With every stage free the block
takes one beat per cycle without a gap.

host_rx_decode also counts host MWr TLPs in posted_accepted, a 6-bit count,
once each on the edge at which the MWr header enters the decode register.
Only core_rst_n resets it. Its use is described in *Ordering*.

cpl_aligner
~~~~~~~~~~~

A completion's payload starts at dword 3 of its first beat, behind the 3-dword
header. The aligner shifts it so that each dword lands at its position in
the 32-byte row of the host address, and carries the residual dwords to the
next beat. The first dword's position comes from the completion's lower
address (bits 4:2), so each beat is rotated by (lower address bits 4:2 + 5)
mod 8 dwords. For example, a completion with lower address 0x04 has its first
payload dword moved from beat dword 3 to row dword 1. The aligner writes whole
rows: the first and last rows of a read may hold dwords that belong to no
request, which the device ignores.

The low part of a rotated beat completes a row together with the high part
of the beat before it, and at the last beat of a completion the high part is
written as a row of its own. Two rows can therefore leave in one cycle, but
they are always consecutive rows of one tag, which rotate into different
banks, and the first row of the next completion leaves at least one cycle
later. Both rows are written straight from two row registers at the aligner
output, so no bank ever queues a write and ingress never stalls for the
aligner.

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
   * - 29
     - poisoned (set by a poisoned completion, cleared by a tag issue)
   * - 63:30
     - zero

It is read when a completion header is decoded (stage H1), its registered
output is used in H2, and it is written two cycles after the read (stage
H3). A completion of the same tag ahead in the pipeline may not have written
its count yet, so H2 takes the tag's word from a bypass, newest first: the
word that H3 writes in this cycle, a tag issue still waiting in the holding
register (see below), the word written in the cycle before, and the macro
output only when none of these is for its tag. The word written in the cycle
before is needed because a read of the word that is written in the same
cycle returns the old word. For example, the third of three completions of
one tag on consecutive cycles finds the first one's word, written in the
cycle before, and the second one's in H3, and only the second is right. The
complete, failed, timed-out and cancelled bits of the 64 tags, and their
posted-write stamps, are flops, so the in-order release decision reads only
flops and finishes in one cycle.

The two ports of the macro have two more users, and ingress never stalls, so
both wait for the completions. A tag issue from tag_alloc writes the new
tag's start address, total bytes and initial remaining count only in a cycle
in which H3 does not write, and waits in a holding register otherwise. The
host MRd of that tag leaves with the issue and does not wait for the write,
so a first completion of the new read that reaches H2 while the issue still
waits takes the initial count from the holding register through the bypass.
When H3 then writes the word of the tag whose issue waits, the issue is
dropped. That word was built from the holding register, so it already holds
the issue's start address and total bytes, with the newer count. Writing
the issue after it would put the initial count back, and the read's next
completion would be judged against the full size and fail the read. The
release reads the head tag's start address and total bytes only in a
cycle in which H1 does not read and no issue waits, so a run of completion
headers on back-to-back cycles delays the release by its length. Reassembly
has no ready signal for tag issues. Instead it announces tags to tag_alloc
one at a time on tag_free_valid, in order and starting with tag 0 after
reset, and only while the holding register is empty. tag_free_valid
therefore means that the tag is free and that reassembly can take its issue.

Which host completions are taken, and which of them fail their read, is
given in *Perentie-PSA interface*, section Host TLP streams. The Byte Count
check compares with the remaining bytes from the tag state. A completion with
UR or CA status is the last of its request, so it closes its tag as failed
at once. A poisoned completion (EP) is counted like a good one. Its bytes
are taken from the remaining count, its rows are written, and the word that
it writes at H3 has the poisoned bit set. The tag closes when its remaining
count reaches zero or when it times out. A tag issue writes the word with
the bit clear, so the mark lasts until tag_alloc gives the tag out again and
a later good completion does not clear it. The mark is kept in the word
rather than in a flop for each tag because only H2 needs it, and H2 already
gets the word through the bypass, so back-to-back completions of one read
see the mark as they see the count. A completion that closes its tag as
failed writes no rows, and a successful completion whose data runs past the
tag's 16th row has the extra rows discarded.

The completion that closes a read sets the read's status at H2, in this
order:

.. list-table::
   :header-rows: 1

   * - closing completion
     - read status
   * - UR or CA status, no data, or a Byte Count other than the remaining count
     - 01
   * - otherwise, poisoned bit set or the completion itself poisoned
     - 10
   * - otherwise
     - 00

A read that times out leaves with 11, whatever its mark, because the timeout
status comes from the tag's flags and not from a completion.

A completion closes its tag after its last row has been written, not when
its header is decoded. The closing completion does not write the tag state,
because a closed tag accepts no more completions and the release needs only
the start and total fields, which do not change. A completion of the same
tag that follows it is judged against the closing completion still in H3,
so it is dropped and counted even though the tag's flag has not yet changed.

Each tag has a completion timeout, which starts when the tag is given out.
A free-running prescaler ticks every P cycles, where P is CPL_TIMEOUT bits
23:2 as in force, so CPL_TIMEOUT is used rounded down to a multiple of 4,
and a value below 4 ticks every cycle. P comes into force only while every
tag given out has been freed or has timed out, and no tag is given out while
a new value waits, so every busy tag counts with the value that was in force
when it was given out. A tag that reassembly has announced but tag_alloc
has not yet issued is withdrawn when CPL_TIMEOUT bits 23:2 change, and
announced again once the new value is in force. Reset loads P with the
register's reset value, so the wait after core_rst_n follows the reset
value, whatever is written during it. A tag times out on the fifth tick after its issue. The
first tick can come in the cycle after the issue, so the timeout falls
between all of CPL_TIMEOUT and 5/4 of it (4 x CPL_TIMEOUT[23:2] + 1 to
5 x CPL_TIMEOUT[23:2] cycles). Every host completion is assumed to arrive
within CPL_TIMEOUT of its tag being given out, a few cycles before the MRd
is offered on host_tx, so any wait of the MRd for host_tx_ready counts. Such
a completion is then always decoded before its tag's timeout, and so before
the tag can be given out again.
This matters because a timed-out tag is not held back until the other 63
have been used. With every tag in use, tag_alloc waits on the head tag and
gives it to the next read a few cycles after its release, and a completion
that arrives after that is taken for the new read. A timeout on the fourth
tick could come after only 3/4 of CPL_TIMEOUT and let that happen within
the assumed time.

Because tags are issued in order, the ages are kept as five counts from the
head of the release order rather than as a counter in each tag, which gives
the same result as a 3-bit age in each tag that counts ticks and times out
at 5. After core_rst_n no tag is announced to tag_alloc for five ticks. A
completion that is in H2 in the cycle of the tick that times out its tag is
taken, because it reached decode first, and the release of that tag waits
until the completion has written its rows. A later completion of a
timed-out tag is dropped and counted in CPL_DROP, also after the tag has
been freed, until the tag is given out again. A timed-out or failed tag
still releases, with its status in the frame bits of its first word.

In-order release: the head tag is released when it is complete, failed or
timed out, and every host posted write that was accepted before the
completion that closed it has entered the transmit FIFO (see *Ordering*).
Its rows are read in address order, four link words per row, from the
first row that the read touches to the last. A cancelled tag is drained
without being sent. The tag returns to tag_alloc when its last row has been
read. The release frees a tag no earlier than the cycle after the one in
which it saw the tag's close or timeout bit, and tag_alloc sees the freed tag
one cycle later. With the wait of a tag issue for a cycle without an H3
write, this lets a completion that was decoded in the cycle of its tag's
timeout write its count before the tag is given out again. A faster release
would need an interlock that holds tag_alloc while H2 or H3 holds the tag.

The release reads at most one row per cycle from the banks into a two-row
output buffer. The row at the head of the buffer is offered to link_tx on
read_row and the next waits behind it. link_tx sends the four words of a
row in place and takes the row after the fourth, so it always finds the next
row of a message ready unless a bank write held up its read.

In an alignment round reassembly sees link_cancel, which is a level. Every
tag that is busy while link_cancel is high, and every tag issued while it is
high, is cancelled. cancel_done_tags follows link_cancel one cycle later,
when the cancellation is in effect. A cancelled tag is not freed at once. It
stays open for its host completions, which are counted as usual, and it is
freed without being sent once it closes or times out, so a late host
completion of a cancelled read never lands in a reused tag. A read message
that is being sent when link_cancel rises is abandoned. read_row_valid is
held low while link_cancel is high, even if a row was offered and not taken,
and link_tx drops the rest of the message. After the round every message
starts with its first row.

tag_alloc
~~~~~~~~~

tag_alloc takes device reads in order from the device request queue, splits
each at 512-byte address boundaries, and gives each piece the next tag of
64, in order. It waits while that tag is still in use. For each piece it
tells reassembly the start address and byte count and builds a host MRd
header (a 64-bit address when the upper 32 bits are not zero), with the
requester ID from register REQ_ID, the tag number in bits 7:0 of the tag
field, traffic class 0 and attributes 0. The MRd header is offered to
host_tx_mux in the cycle in which tag_issue gives reassembly the new tag's
state, and it does not wait for that state to be written (see
*reassembly*). After core_rst_n it issues nothing until reassembly
announces tag 0, five timeout ticks after the reset.

A device read of length 1 with no byte enabled (a zero-length read) is issued
as such and counts as one byte in reassembly, as its completion does.

When link_cancel rises, tag_alloc drops the pieces of the current device
read that it has not issued, and it takes no device read while link_cancel
is high. An MRd already offered stays offered until host_tx_mux takes it, as
the stream rules require, and its tag is cancelled in reassembly like the
others.

request path and request_timers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request path turns host requests for the device into link messages.
Each non-posted request (MRd, and a configuration write forwarded by
config_shadow) takes a timer entry when its first word is sent. An entry
holds the request's requester ID, tag, traffic class, attributes, lower
address and byte count, its type, a generation bit, an age counter, and,
once the device has answered a request that got CRS, the device's completion
status (2 bits). Link requests carry the entry number and the generation
bit, and the device's answer must carry both. Every return to FREE flips the
entry's generation.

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
     - device answer (to ANSWER_SENDING), age reaches CRS_THRESHOLD for a configuration write (to CRS_WANTED), alignment (to CANCEL_WANTED)
   * - CRS_WANTED
     - a CRS completion is waiting for the transmit grant
     - grant of that CRS (to CRS_SENT), device answer first (to ANSWER_SENDING), device answer in the cycle of the grant (to ANSWERED), alignment (to CANCEL_WANTED)
   * - CRS_SENT
     - the host was told to retry, and the entry waits for the device
     - device answer (to ANSWERED), alignment (to FREE)
   * - ANSWER_SENDING
     - the device's completion is being sent by the splitter
     - end of its last host completion (to FREE), never on alignment
   * - ANSWERED
     - the device answered a request that got CRS, and the entry keeps the device's status
     - a matching retry, which is completed at once with that status (to FREE), CPL_TIMEOUT cycles without one (to FREE), alignment (to FREE)
   * - CANCEL_WANTED
     - a Completer Abort (MRd) or CRS (configuration write) for an alignment round is waiting for the grant
     - grant of that completion (to FREE)

CRS is decided at the transmit grant, so one request never gets two
completions. If the device's answer claims the entry before the grant, the
CRS is withdrawn. The CRS countdown starts when the request's first word is
sent, and the CPL_TIMEOUT countdown of an ANSWERED entry starts when the
answer arrives. Both values are taken when the countdown is loaded, so a
register write changes only later requests.

A configuration write is a retry of an entry's write, and matches the
entry, when the requester ID, function, register number, data and first byte
enables are all equal and the entry holds a configuration write. Any other
write is a new request, is forwarded, and takes an entry of its own. An
entry keeps its write's data in the fields that a configuration write does
not use (byte count and lower address) and 16 flops more. Each
configuration write at the head of the non-posted queue is matched against
the entries before it is sent:

- A match in PENDING, CRS_WANTED, CRS_SENT or CANCEL_WANTED is answered with
  CRS at once and is not forwarded.
- A match in ANSWERED is completed by the block with the status that the
  device gave the original (Successful Completion, Unsupported Request or
  Completer Abort, with the undefined status 11 sent as Completer Abort),
  is not forwarded, and frees the entry. The splitter passes the device's
  status to request_timers with its claim of the entry.
- A match in ANSWER_SENDING does not count. The write is a new request and
  is forwarded.
- A write that matches no entry while link_up is low is answered with CRS at
  once and is not forwarded. The host retries it, and the retry is forwarded
  once the link is up. A write that config_shadow would forward while the
  non-posted queue cannot move (see *host_rx_decode*) gets CRS at once in
  the same way and is also counted in NP_REFUSED.

A retry is matched only at the head of the queue, so behind a request that
waits for a free timer entry it waits too, until an entry is freed. When the
entry freed is its original's, after CPL_TIMEOUT in ANSWERED, the retry
matches nothing and is forwarded as a new write, and the device receives the
write twice.

The device's answer to an entry in CRS_SENT, or to one whose CRS is granted
in the same cycle, moves the entry to ANSWERED. It is not sent to the host
and is not counted in DEV_CPL_DROP. An answer to an entry in CANCEL_WANTED,
or one that matches no live entry or whose generation differs, is dropped
and counted in DEV_CPL_DROP. With the round numbers of *Alignment* an answer
can no longer arrive for an entry that an alignment round freed, so the
generation bit is a guard against a device that answers twice. It catches a
second answer only until the entry has been given out twice more, and the
answer is then taken for the entry's new request.

A forwarded request that the device never answers keeps its entry until the
next alignment round, and a configuration write retried against it keeps
getting CRS. No timeout frees the entry, because a very late answer could
then match the entry's next request.

Host memory reads to the device never get CRS. They wait for the device,
in the queue while the link is down and in their entry after that, and the
host's own completion timeout covers a lost answer. Nothing from the
non-posted queue is sent while link_up is low or link_cancel is high.

Host posted writes to the device need transmit credits from the device. A
host write is forwarded as pieces of at most 64 dwords, each its own
forwarded-request message with one posted credit, as given in *Perentie-PSA
interface*, section Link messages. A piece leaves only when all of its
payload is in the posted queue. The queue holds 8 piece headers and 8 rows
of 256-bit payload (256 bytes) in flops, and a row holds payload dwords 8r
to 8r+7 of one write, with every write starting at a new row. A write of 256
bytes or less waits whole in the queue while the device has no posted
credit, and host_rx_ready falls for the next MWr only when the queue is
full. A longer write is taken as its pieces drain, so it can hold host_rx
until the device returns credits. Posted pieces are not sent while link_up
is low or link_cancel is high, and pieces still queued at an alignment round
are kept and sent with the credits of the new alignment word.

A piece keeps its header and rows in the queue until link_tx reports that
its last word has left the transmit FIFO for the clk_link side. A round can
cut the piece before that, either in link_tx (see *link_tx*) or at the pins,
when link_rst_n empties the transmit FIFO. The piece is then sent again
whole after the round, ahead of the later pieces, and the device, which
drops the unfinished piece at the adapter's alignment word, receives every
piece of the write once and in order. A piece whose last word left the FIFO
in the few cycles before link_rst_n, while the core had not yet seen it
leave, is received whole and then again after the round. Short pieces (a
last piece of one dword is three words) can leave several in those cycles,
so the repeat can hold more than one piece, in order, and the device can
see an earlier write's bytes again after a later write's. Repeating a whole
piece writes the same bytes to the same addresses, and the integration
notes state it.

The rule covers cuts that the adapter makes. When the device starts a round
of its own (its reset, or a loss of lane alignment at the device), it drops
the pieces that arrive before its alignment request reaches the adapter,
and the adapter has already seen them leave, so they are not sent again.
The write then reaches the device in part (see *Perentie-PSA design
review*, DR-38).

config_shadow
~~~~~~~~~~~~~

The shadow holds both functions' 4 KB configuration spaces in one 2048x39
macro, 32 data bits and 7 check bits (SEC-DED, Hsiao code) per dword. Word
address = function * 1024 + register number. The arbiter serves the host
first, and an AHB access waits until no host request is offered to
config_shadow. A stream of host configuration requests therefore holds an
AHB access, and the AHB bus, until the stream ends.

The stored word holds the data in bits 31:0 and the check bits in 38:32.
Check bit i is the parity of the data bits selected by its row of the table
below, and every data bit is in exactly three rows.

.. list-table::
   :header-rows: 1

   * - check bit
     - data bits (mask)
   * - 32
     - 0x0000_1FFF
   * - 33
     - 0x007F_E00F
   * - 34
     - 0x1F81_E0F0
   * - 35
     - 0x638E_2711
   * - 36
     - 0xACB2_5922
   * - 37
     - 0xD554_8A44
   * - 38
     - 0xFA69_1488

A syndrome with one bit set is a check-bit error, and the data is used as
read. A syndrome equal to a data bit's column corrects that bit. Every other
nonzero syndrome is uncorrectable.

A configuration read takes exactly these eight registers from the edge that
accepts its last request beat to the edge that accepts its first completion
beat: input register (host_rx_decode), decode, shadow address, macro output,
ECC correction, completion build, transmit arbitration, output register.
The budget is 8 of 8. Any stage added on this path breaks the specification's
8-cycle limit, so every register is placed along the path in the
floorplan.

The arbiter serves one operation at a time. A host request holds the shadow
until its completion or its forward is taken, and an AHB access holds it
until its acknowledge.

Configuration writes are always read-modify-write, because the write mask
can keep any bit. The word is read, corrected, merged under the first byte
enables and the write mask, re-encoded and written, and the write is then
forwarded to the device through the request path. A host write changes only
the bits that are set in the word's write mask, and when several mask
entries match one word their bits are ORed. Words with no mask entry are not
changed by host writes (AHB writes change every bit). The Device
Capabilities 2 dword (PCIE_CAP_OFFSET + 0x24 of each function) reads with
bits 4:0 forced to 1 for host reads, which advertises every
completion-timeout range (A to D) and the disable. AHB reads see the stored
value.

Single-bit errors are corrected and counted (ECC_CORR), and reads do not
write the corrected word back. A double-bit error found by any read is
recorded in status bit ECC_FATAL and counter ECC_UNCORR. A host read of such
a word completes with Completer Abort. A host write to it is written back
only when it replaces every bit of the word, which needs all four byte
enables and a write mask of all ones, and the new check bits then replace
the old. Any other write to it completes with Completer Abort and is neither
written nor forwarded. An AHB read returns the stored word corrected and
records single and double-bit errors as a host read does, with an OKAY
response in both cases.

Until AHB sets SHADOW_LOADED in CTRL, every Type 0 configuration request to
function 0 or 1 is answered with Configuration Request Retry Status and
nothing is forwarded. The requests that config_shadow answers with
Unsupported Request (other functions, Type 1, IO, atomic, locked and
reserved types) get it even before SHADOW_LOADED is set.

splitter
~~~~~~~~

Device completions and device writes are staged in arrival order in two
256x128 macros (one 256-bit bank of 256 rows, 8 KB). Each message's payload
starts at a new row. A header queue of 16 entries keeps the message headers.
The splitter cuts a completion's data into host completions, each ending at
a 128-byte address boundary or at the end of the data, and cuts a device
write at every Max_Payload_Size boundary of the address (register
MAX_PAYLOAD: 128, 256 or 512 bytes, with the reserved value 3 taken as 512
bytes). It builds the CplD or MWr headers from the timer entry (for a
completion) or from the device's header (for a write).

The status of each host completion and the header fields of the TLPs that
the splitter builds are given in *Perentie-PSA interface*, section Host TLP
streams. A Successful Completion without payload for a memory read is sent
as Completer Abort because the host expects data.

device request queue
~~~~~~~~~~~~~~~~~~~~

Device reads wait in arrival order (8 entries). When a read arrives it
records how many received device writes are still waiting to be sent to
host_tx, and this number counts down as the splitter sends them. The read
leaves for tag_alloc when it reaches zero, so a read never passes an earlier
device write, and the count cannot wrap however long a read waits.

host_tx_mux
~~~~~~~~~~~

The mux arbitrates, in fixed priority: configuration completions, timer
completions (CRS and the answer to a retry), splitter output (device
completions and writes, whole TLPs), tag_alloc's MRd headers. A TLP, once
granted, keeps the stream until its last beat. Headers and payload are packed
into beats as on host_rx, and the output register drives host_tx.

The arbitration register feeds the output register through a one-beat skid,
so the ready that the sources see depends on flops only. With host_tx_ready
held high a granted TLP moves one beat per cycle. After a stall the sources
see one idle cycle while the skid empties. A timer completion can be
withdrawn (timer_cpl_valid falls without a transfer) when the device's
answer claims its entry first. Timer completions are single beats, so the
mux is never locked to a withdrawn TLP.

link_rx
~~~~~~~

Each lane captures 16 data bits and its frame bit on rx_fclk[i] and writes
them into its own 8-entry asynchronous FIFO (Gray pointers). The core reads
a lane only after it has seen that lane's clock running and its reset
synchronizer released, so a stopped lane clock or a power-up pointer never
produces words. Each lane has a flop in its rx_fclk domain that toggles on
every edge while the lane is out of reset. The core watches it through a
synchronizer and counts its edges in a 3-bit counter per lane, which the
core side's reset clears. The lane counts as running from the fifth edge
that the core sees after its own reset. On each of those five edges the core
sets the lane's read pointer to its synchronized write pointer, and the
words written before are dropped, which does no harm because the receiver
hunts for an alignment word after every reset.

Five edges are needed because a lane clock may stop just as a reset arrives.
When core_rst_n (or link_rst_n) falls on the last rx_fclk edge before the
clock stops, the lane's reset synchronizer holds the fall and resets the
write side only on the third edge after the clock returns. The core side,
already out of reset, sees the stopped lane's leftover alive level as one
edge, then the two edges before the late reset, then the reset itself,
which can look like a fourth. The fifth edge comes after the write side has
been reset and seen to run again, so the two pointers agree and the lane
gives no stale word (review row DR-39). This is release 1.2's change,
applied to release 1.1's layout as a functional ECO. In release 1.1 the
lane ran from the first edge, and every rx_fclk had to give three edges
after core_rst_n fell.

Words are read from the four lanes together once all four hold one, aligned
on the alignment word, and packed into 64-bit link words, then decoded into
messages. Alignment works on each lane's own part of the alignment word.
While hunting, lane 3 drops words until it shows frame bit 1 with data
0xA11C, lane 2 until it shows frame bit 1 with data 0x0000, and lanes 0 and
1 until they show frame bit 1. The lanes lock once all four show their part,
and that word is taken as the alignment word. A lane other than lane 3 that
has stopped on its part lets it go only when lane 3 drops a fourth word, so
a skew of exactly three words still locks. If lane 3 holds its mark for 8
core cycles without a lock, it drops the mark and hunts on. This relies on
the two frame rules of *Perentie-PSA interface*, section Link messages. Note
that the lanes' clock phases and the FIFO synchronizers can add up to one
word to the skew that the core sees. With three words of skew at the pins
the first attempt can then end in a loss of alignment, and the adapter's
own round that follows locks.

The receiver hunts after its own reset and when it finds the lanes out of
step. They are out of step when lane 3 shows its mark in a word whose other
lanes do not, or when a lane FIFO overflows, whether the receiver is
locked or hunting, because the word that the overflow drops may be the
device's answer. A word that locks in the cycle of an overflow is
discarded. Each of these, and a lane 3 mark dropped for want of a lock,
also starts an alignment round. The receiver does not hunt at the start of a
round that the device's request started, because the lanes are in step when
that request is decoded and hunting would drop the requests that follow it.

While the adapter is in an alignment round, link_rx drops every message from
the device except alignment requests and alignment words, up to the word
that ends the round. That word and everything after it are taken. A message
whose first word was dropped is dropped whole, and the rest of it passes the
decoder as idle words. A word with any frame bit set always starts a new
message, because the later words of a message to the adapter carry none.
When one arrives in the middle of a message, the unfinished message is
dropped and the new one is decoded, which covers a device that reset in the
middle of a message.

LANE_DROP counts, at most once per core cycle, the lane words that the core
drops while hunting (only words that are not idle) and the words that a
lane FIFO drops because it is full. It also counts every lane word that
arrives while that lane's rx_fclk side is in reset and has its frame bit or
any data bit set, one count for each such word of each lane. These words
are counted in the lane's rx_fclk domain by a 3-bit Gray counter that the
lane's reset does not clear (only core_rst_n does), and the core adds the
counts to LANE_DROP as they cross, during the reset as well, so that a long
reset never wraps a count that the core has not seen. Words that arrive
while core_rst_n is asserted are not counted, because that reset clears
LANE_DROP too.

link_tx
~~~~~~~

Messages are built on clk_core from four sources in priority: alignment
words, forwarded host requests (posted writes first), read data from
reassembly, and credit-return words. They pass one asynchronous FIFO of
8 entries into clk_link, whose lane flops drive tx_data, tx_frame and the
forwarded clocks. Each entry holds 64 data bits and 4 frame bits.

The adapter never sends an idle word. The clk_link side sends a filler word
(frame 1000) whenever the FIFO is empty, between messages or in the middle
of one, and its lane flops reset to a filler word, so the lanes carry filler
while that side is in reset. Inside read data the core side also sends
filler words with credit bits when the next row is late. Every filler word
has W zero. The adapter sends 8 filler words ahead of each alignment word.
A word of frame 0000 is therefore always a word of a message, and a device
cannot take the words that follow a cut for the rest of the message. A round that the
adapter starts itself, after its own reset or a loss of lane alignment,
opens with the flush word of *Alignment*, followed by the alignment request.
The request is repeated every 340 core cycles (256 link cycles at
1.0625 GHz, 229 in the fast grade) with the current round number until the
round ends. A round started by the device's request sends no requests. An
alignment word that the adapter owes outside a round goes out at the next
message boundary, ahead of any forwarded request, read data or credit
return, so the device sees it before anything new.

While link_cancel is high, link_tx takes and drops the forwarded request
words and the read data rows that are offered to it, and it sends no
credit-return words. The credits owed then reach the device as free space in
the next alignment word. A message that it was sending when the round
started is left unfinished, and the device drops it when it receives the
adapter's alignment word.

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
counted. link_tx sends one when the next row is late (for example while a
bank is busy with writes), so the device never takes filler for data.

A filler word with all three credit bits has frame 1111, as an alignment
word does, and the device tells the two apart by W, as given in the
interface specification. An alignment word ends any unfinished message at
the device, read data included. Inside read data, though, a frame of 0011 is
a data word that returns a header and a request credit, so an alignment
request cannot end a message. This is why the adapter's own rounds open
with an alignment word (see *Alignment*).

Credits
~~~~~~~

The device holds credits for the adapter's receive side: 16 header credits
and 256 row credits for the staging memory, and 8 request credits for the
device request queue. A device completion or write takes one header credit
and one row credit for every 32 bytes (or part) of its payload. A device read
takes one request credit. The adapter returns credits as the space is freed:
a row credit when a row is read out of the staging memory (or skipped, for a
dropped completion), a header credit when a message's last host TLP has been
built or the message has been dropped, and a request credit when a device
read leaves for tag_alloc. When credits are owed and no read data is
flowing, a credit-return word is sent as soon as no other message waits. The
alignment word replaces all credits owed at that moment with the free space.

The adapter holds credits for the device's posted-write buffer, one for each
forwarded host write message, given by the device's alignment word and
returned by its credit-return words.

Alignment
~~~~~~~~~

Each side keeps a 2-bit round number and the round number that it last
received from the far end, which its own reset marks as none. The device
keeps its round number through its resets. The adapter keeps its own in two
flops that link_rst_n does not clear, but core_rst_n clears them, because no
flop of the block keeps its state through its own domain's reset. After
core_rst_n the adapter takes its number from the device, as described in
*Round number after core_rst_n*. A side starts an alignment round after its
own reset (core_rst_n or link_rst_n for the adapter), after a loss of lane
alignment (see *link_rx*), and whenever it receives an alignment request
with a round number other than the last one received, even during a round.
At the start of every round it increments its round number and owes one
alignment word.

1. It cancels every request that it holds from the far end and every request
   of its own that the far end may hold. The adapter empties its device
   request queue and drains its outstanding tags unsent. Each timer entry in
   PENDING or CRS_WANTED is completed to the host (Completer Abort for an
   MRd, CRS for a configuration write) and freed. An entry in CRS_SENT or
   ANSWERED has already sent its completion and is freed without another.
   An entry in ANSWER_SENDING is kept, because its device completion is
   staged, and it is freed when the splitter has sent that completion.
   Staged complete messages are kept.
2. After its own reset or a loss of lane alignment it sends an alignment
   request (frame 0011) with its round number before its alignment word,
   and repeats it with the same number until the round ends, the device
   every 256 link cycles and the adapter every 340 core cycles (see
   *link_tx*). The adapter sends its flush word (see below) ahead of the
   first request. A request whose number equals the last one received is a
   repeat and is ignored. In the adapter a round started by the device's
   request ends the repeats of an earlier request of its own, because the
   device has started a round and will answer. The one exception is the
   procedure after core_rst_n, where the requests go on until the round
   ends. A repeat reaches a device that lost the request, but a device that
   took it ignores every repeat, so an answer that is lost on its way back
   would leave the round open for good. The adapter therefore waits for its
   answer, the alignment word whose echo is valid and equals its round
   number, for 1,360 core cycles (four request intervals) from its first
   request in a round of its own, or from its alignment word in a round that
   the device started. When the answer does not come in that time, the
   adapter starts a new round of its own, as after a loss of lane alignment.
   The device sends the alignment word that it owes within 512 link cycles
   of receiving an alignment request or word with a round number new to it,
   so only a lost word lets the timer expire.
3. Once cancelled, it sends its alignment word (frame 1111). The word carries
   its round number, the last round number that it received (the echo, with
   a valid bit) and its free credits at that moment. Credits freed before the
   word are not returned separately.
4. Every alignment word that it receives aligns its lanes and discards any
   partial message. When an alignment request or word carries a round
   number other than the last one received, the side records it, and after
   a word it owes another alignment word of its own, so that the far end
   gets its echo.
5. While in a round it drops every message from the far end except
   alignment requests and alignment words, and it forwards nothing new,
   credit returns included.
6. It ends the round once it has both sent an alignment word in this round
   and received one whose echo is valid and equals its own round number, in
   either order. The adapter's own word can be late, because it waits for
   its cancellation, and the device's answer can then arrive first. The side
   sets its credits from every such word received in the round, so the last
   one counts. Any other alignment word, and every word received outside a
   round, changes no credits.

A normal round therefore takes three alignment words: the initiator's, the
responder's (whose echo ends the initiator's round) and the initiator's
second word (whose echo ends the responder's round). The round numbers keep
a word that the far end sent for an earlier round from ending a later one.

The free credits in an alignment word are the space that is free at that
moment, not the full size, so data still staged is never overwritten.
Because the adapter's receiver drops every data message while it is in a
round, complete ones included, the free credits that it sends stay true.
Nothing that the device sent under its old credits is staged after the word
was built. Messages that were complete in the staging memory before the
round started are kept and sent.

In the adapter the round is driven by link_cancel, which is high from the
start of the round until the round is complete, and link_up is its inverse.
The adapter sends its alignment word once cancel_done_timers and
cancel_done_tags are both high, sampled from the eighth core cycle of the
round so that a done signal from before the round is not taken.
cancel_done_timers is high once every timer entry is free.

Flush word
^^^^^^^^^^

Each round that the adapter starts itself opens with a flush word. This is
an alignment word of the usual format with echo valid 0 and the round number
before the new one, which is 0 after core_rst_n. The alignment request
follows the flush word, and the adapter's own alignment word follows the
request.

We need it because a round of ours usually cuts a message short. link_tx
leaves read data unfinished when link_cancel rises, and a reset cuts it at
the pins. The device then goes on counting the words of that read, and it
would take our alignment request for a data word with two credits (see *Link
messages*). It would then learn our new number from our alignment word,
ignore every later request as a repeat, and never cancel. The flush word
ends the unfinished message at the device, as every alignment word does. Its
number is one that the device has already seen, or at least not the new one,
so the request behind it is still new. Because it has no echo, it ends no
round and changes no credits at the device, and it does not count as the
adapter's own word of the round (step 6). A device that has not seen the
flush word's number before records it and answers it with a word, which does
no harm.

Round number after core_rst_n
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After core_rst_n the adapter does not know which of its numbers the device
has seen, and words that the device sent before the reset may still be on
their way. It therefore takes its number from the device:

1. After core_rst_n the round number is 0. The round opens with the flush
   word of number 0, then the alignment request of number 1, repeated until
   the round ends.
2. The first alignment word that the adapter receives after the flush word
   has been sent ends no round and sets no credits. The adapter takes its
   round number from that word's echo, as in the table below, owes a word
   with the new number, and from then on keeps the ordinary rules. Later
   requests carry the new number, and the answer timer starts again and
   waits for a word that echoes the number taken.
3. A link_rst_n, a loss of lane alignment, or 1,360 core cycles from the
   first request without any alignment word, before that word starts the
   procedure again from step 1.
4. An alignment request with a new number from the device during the
   procedure starts the cancellation again, as any request does, but it does
   not change the round number.

.. list-table::
   :header-rows: 1

   * - echo of the first word received
     - round number taken
   * - none (echo valid 0)
     - 3
   * - 0
     - 2
   * - 1
     - 3
   * - 2
     - 1
   * - 3
     - 1

The number taken is never 0, never the echo itself, and never the number
that followed the echo in the adapter's rounds before the reset (one more in
ordinary rounds, 1 after a flush word of 0). The device always starts a
round on our request of number 1, because the last number it received is 0
(the flush word came just before) or none after a device reset. If the
number taken is 2 or 3, our next word carries a number that is new to the
device, which answers it. If it is 1, the first word had an echo of 2 or 3
and was sent before the device took our request, so the device's answer
with echo 1 is still to come. Words that the device sent before the reset
arrive ahead of every later word, because the link keeps order, so a stale
word behind the first one echoes the same number as the first or a number
that the adapter used after it.

So after a single core_rst_n, a word from before the reset can end the round
only if the device's words still on their way answer at least three
different round numbers of the adapter, which is about the bound of a 2-bit
number that no reset clears. The procedure does not cover core_rst_n
asserted twice within one answer time of the device. The first procedure may
then have taken a number, and the second takes the same number from a
different first word, so a stale word can end the round. This is a known
weakness.

Resets in quick succession
^^^^^^^^^^^^^^^^^^^^^^^^^^

The round numbers keep stale words apart for at most two resets, of either
side, within one answer time of the device. An expiry of the adapter's
answer timer while the device's answer is still on its way counts as a
reset here, because it starts a round of the adapter's own. A device that
keeps its 512-link-cycle answer time never causes one, since the timer runs
for 1,360 core cycles. Three resets in that time, for
example core_rst_n followed by two device resets, can let a word answer the
wrong round, and a request can then be lost until the next round. This is a
limit of the specification.

In that example the adapter takes 3 from the echo-less word that the device
sends after its first reset, and moves on to 0 when the request of the
device's second reset arrives. Its flush word of number 0 is still on its
way to the device, which records 0 from it and echoes 0 in its next word.
The adapter takes that word as the answer to its own round 0, ends its
round and forwards a configuration write. The adapter's request of number 1
from before then reaches the device, which starts a round and drops the
write. The adapter is out of its round, so nothing cancels the write. Its
timer entry stays held until the next round, and the host meanwhile gets
CRS for the write (or, for a read, its own completion timeout ends it). A
3-bit round number or a flush word that sets no echo at the device does not
remove the limit, since three resets then break the rounds in other ways.

Ordering
--------

- A device read never passes an earlier device write (device request
  queue).
- A host request to the device (MRd, or a forwarded configuration write)
  never passes a host MWr that was decoded before it, even when
  host_rx_decode's outputs drain in a different order. Each entry of the
  non-posted queue is stamped with posted_accepted when it enters, and it
  is sent only when every write before the stamp has been sent (see the
  test below).
- Read data never passes a host posted write that was accepted before the
  completion that closed its tag. A tag closed by a completion is stamped
  with posted_accepted when the closing completion has written its last
  row, which is at least two cycles after its header was decoded. The stamp
  can therefore include a host MWr accepted just after the completion,
  which makes the read data wait for one more write than the rule requires
  but never lets it pass an earlier one. A timed-out tag is stamped when the
  release takes it up, and a cancelled tag is drained without waiting for
  posted writes. The release waits until every write before the stamp has
  been sent.
- Completions of one request leave in address order.
- Host posted writes leave in order.

posted_sent counts host writes, not pieces, and increments when link_tx
accepts the first word of a write's last piece, which is when the write
enters the transmit FIFO. An alignment round sets it back to the writes
whose last piece has left the transmit FIFO, because a cut last piece is
sent again (see *request path and request_timers*), and a request or tag
behind that write must then wait for it again. posted_accepted, posted_sent and the stamps have 6
bits and are taken modulo 64. A waiting request or tag may go when::

  (posted_accepted - posted_sent) mod 64 <= (posted_accepted - stamp) mod 64

In words, no more writes are still waiting than have been accepted since the
stamp. The left side is at most the 8 headers of the posted queue and the
few writes in the decode pipeline, so the test never lets a request or tag
pass a write accepted before its stamp. While fewer than 64 writes have been
accepted since the stamp, the test is also exact. After that the right side
wraps, and the test can hold the request or tag until the writes still
queued have been sent, which makes it late but never stuck. For example,
with a stamp of 5, then 70 more writes of which 2 are still queued,
posted_accepted is 11 and posted_sent is 9, and 2 <= 6 lets the tag go. With
exactly 64 more writes of which 2 are still queued, posted_accepted is 5 and
posted_sent is 3, and 2 <= 0 holds the tag until those two have been sent.
The release and the head of the non-posted queue take posted_accepted and
posted_sent through a register before the compare, because posted_accepted
fans out to every stamp and the full compare behind it does not meet the
clock. The test then judges the counts of the cycle before, and no stamp is
newer than that sample, so a request or tag can leave one cycle later than
the counts allow and never earlier. Every host MWr that host_rx_decode
counts in posted_accepted must in time be counted in posted_sent, or the
non-posted queue and the release wait for ever.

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
when the macro is not enabled. A read of the address that is written in the
same cycle returns the old word. In fakeregfile_64x64 a set bit of wmask_in
writes that bit, and a clear bit keeps the old value. Every macro has only a
typical timing view, which sign-off derates by 10%.

Each macro port's clock runs through a clock gate of its own (the clock_gate
wrapper), enabled by the same signal as the port's enable pin and with
scan_en as its test enable. The macro views charge a clock edge whether the
port is enabled or not, and the ports are idle in most cycles, so this is
most of the block's power saving. The enable pins stay as they were, so the
gates change no function. There are 13 gates: one for each bank half, one
for each staging half, one for the shadow, and one each for the tag state's
read and write clocks.

Power workload
~~~~~~~~~~~~~~

Power and static IR drop are judged on the testbench's ``+test=workload`` run,
simulated on the final netlist from its start to its end: 31.95 us, 33,912
clk_core cycles at 0.9412 ns, with hclk, clk_link and the four rx_fclk
running at their own periods. The run is a sustained completion stream with
configuration traffic, and it measures the ingress and transmit throughput.
In this window the macro ports are enabled in these shares of the clk_core
cycles (from sign-off's activity of run r09):

.. list-table::
   :header-rows: 1

   * - port
     - enabled
   * - tag state read
     - 5.5%
   * - tag state write
     - 4.5%
   * - each bank half (all four banks alike)
     - 7.5%
   * - configuration shadow
     - 0.2%
   * - staging, both halves
     - 0 (the workload sends no device completion)

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - rx_fclk[i]
     - clk_core
     - lane asynchronous FIFO, Gray pointers, 8 entries. The lane's alive toggle and its FIFO-full toggle through two-flop synchronizers; the core reads the lane from the fifth alive edge after its own reset
   * - rx_fclk[i]
     - clk_core
     - Gray count of lane words in link reset, through two-flop synchronizers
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

Sizes and margins
-----------------

Link
~~~~

Each direction of the link carries 64 bits, or 8 bytes, per link cycle,
which is 6.4 GB/s at 800 MHz. A 512-byte aligned read leaves as 64 words in
64 link cycles (80 ns), the bound on tx_cycles_per_cpl. Read data has no
header word and its credit returns ride in its frame bits, so a sustained
run of reads leaves no link cycle for anything else and needs none.

Reassembly buffer
~~~~~~~~~~~~~~~~~

The host delivers at most one 256-bit beat per core cycle, 32 bytes at
1.0625 GHz or 34 GB/s, more than five times what the link drains. Ingress
writes win every bank conflict, so ingress never waits, and
cpl_beats_per_kcycle reaches 1000 whenever tags are free. The buffer holds
64 tags of 512 bytes (32 KB), which the link drains in 64 x 80 ns = 5.12 us,
so a sustained run of device reads keeps the link busy as long as the host
answers each MRd within about 5 us. The release needs one row every four
link words (5 ns, or 5.3 core cycles) and can read one row per core cycle,
so a read that waits behind a bank write is made up long before the two-row
output buffer runs dry.

Configuration read
~~~~~~~~~~~~~~~~~~

The eight registers named in *config_shadow* give 8 x 0.9412 ns = 7.5 ns
from request to completion. Each stage has one period less the 3% setup
uncertainty, about 913 ps, for its logic and wire, and the shadow macro's
read takes a stage of its own. No stage can be added, and merging two would
leave a stage with about twice the logic, so the registers are placed along
the path instead.

Staging and credits
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - credit
     - held by
     - count
     - sized from
   * - row
     - device
     - 256
     - staging memory, 2 macros x 128 bits x 256 words = 8 KB, 32 bytes a row
   * - header
     - device
     - 16
     - staging header queue
   * - request
     - device
     - 8
     - device request queue
   * - posted
     - adapter
     - given by the device's alignment word (at most 255)
     - the device's posted-write buffer
   * - non-posted (host)
     - controller
     - TIMER_COUNT + 8
     - timer entries and the non-posted queue

8 KB of staging is 1.28 us of link traffic, so the device can send at the
full rate while its row credits come back within 1.28 us. The largest device
message, a 4 KB completion, takes 128 rows, half of the memory. The credit
fields of the alignment word are wide enough for these counts (9 bits of
rows, 5 of headers, 4 of requests).

The 6-bit posted counts need only cover the writes that are accepted but not
yet sent, at most the 8 headers of the posted queue and the few in the
decode pipeline, because the ordering test in *Ordering* compares that
number with the writes accepted since a stamp. A stamp that falls any number
of writes behind, while its request waits for a timer entry or its tag waits
out a lost completion at the head, is never released early, and it is late
only while writes accepted after it are still queued. The device request
queue keeps the same rule by counting down its waiting device writes, at
most the 16 headers of the staging memory, a count that cannot wrap.

Crossing FIFOs
~~~~~~~~~~~~~~

A lane FIFO is written at 800 MHz and read at 1.0625 GHz, so it fills only
while the core waits for the slowest lane. The earliest lane then holds the
three words of skew that the receiver tolerates plus the words written while
its pointer crosses the synchronizer, about three, which fits in 8 entries.
The transmit FIFO is written at up to one word per core cycle and read at
one per link cycle. The pointer round trip is about three core cycles and
three link cycles (6.6 ns, or 5.3 link words), which is less than its 8
entries, so the lanes never starve while the core has words to send.

Reset lengths
~~~~~~~~~~~~~

Every flop has a synchronous reset, so a pipeline is cleared on the first
edge at which its domain is in reset and needs no time to drain. What needs
time are the synchronizers. Both sides of every FIFO and handshake that a
reset clears must be in reset together for two edges of the slower clock, so
that its pointer or toggle synchronizers flush. We count the worst case of
three edges of a domain's own clock for both assertion and release. With
T_slow and T_fast the periods of the two sides, the slow side enters reset
up to 3 T_slow after the pin falls, and the fast side leaves as early as
2 T_fast after the pin rises. The overlap is therefore the pin's low time
less 3 T_slow - 2 T_fast, and it must cover 2 T_slow, so the pin must stay
low for at least 5 T_slow - 2 T_fast.

.. list-table::
   :header-rows: 1

   * - reset
     - slowest crossing it clears
     - needed
     - margin of the length in *Resets*
   * - core_rst_n
     - hclk (2.5 ns) against clk_core (0.94 ns)
     - 10.6 ns
     - 1.4x
   * - hresetn
     - hclk against clk_core
     - 10.6 ns
     - 3.8x
   * - link_rst_n
     - clk_link and rx_fclk (1.25 ns) against clk_core
     - 4.4 ns
     - 4.6x

Timers and TIMER_COUNT
~~~~~~~~~~~~~~~~~~~~~~

CRS_THRESHOLD and CPL_TIMEOUT are 24-bit counts of core cycles, up to
15.8 ms. Their reset values give a CRS after 16,384 cycles (15.4 us) and a
tag timeout between 62 us and 77 us (all and 5/4 of 65,536 cycles). Tag
allocation after core_rst_n opens after exactly five ticks, 81,920 cycles
(77 us). Release 2.1 of the fast grade has other reset values (*Registers
and times*).

TIMER_COUNT, the number of timer entries, is a parameter of the top with a
range of 16 to 48, planned at 32. Each entry costs about 330 cells after
synthesis, so the range moves the block by about 5,300 cells either way,
more than any other choice. The first run is synthesized at 32 and taken
through placement and hold repair. Its growth g, the placed and
hold-repaired cell count P over the synthesized count, gives the cost of an
entry in the placed design (330 g). TIMER_COUNT is then set to
32 + (50,000 - P) / (330 g), rounded to the nearest whole number and held
within 16 to 48. With the planned 43,000 synthesized cells and 6,000 to
11,000 cells added by placement, g is 1.14 to 1.26 and an entry costs 375
to 415 placed cells. The value is the parameter's default, and the
testbench never overrides it.

The first placed run at 32 had 51,451 cells after synthesis and 58,696
after placement, before the clock tree and its hold repair, so g is 1.14 and
the rule gives 9. TIMER_COUNT is therefore 16, the bottom of the range,
which puts the block at about 53,000 placed cells before the clock tree.

Planned size
~~~~~~~~~~~~

The placed-cell estimate of about 50,000 counts every cell that the layout
places, standard cells of logic, flops and buffers, and leaves out the
macros, the tap cells and the fillers, which is how the flow's cell reports
count too. The whole sign-off run r09 breaks down as follows.

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - synthesized logic, after sizing and restructuring in layout
     - 30,730
   * - scan flops (every synthesized flop but the synchronizers' first stages)
     - 16,281
   * - synchronizer first stages
     - 77
   * - repair buffers (slew, capacitance, fanout and setup)
     - 5,080
   * - hold buffers, mostly at the SRAM inputs
     - 3,280
   * - clock tree, clock gates (the macros' gates among them) and the lane clock buffers
     - 1,129
   * - port buffers
     - 798
   * - scan shift buffers of the transmit lanes
     - 68
   * - placed cells, the figure that the estimate compares with
     - 57,443
   * - tap cells, not counted
     - 4,527

Synthesis gave 47,312 cells, 16,358 of them flops, so placement adds 10,131
cells, 21%, where the plan assumed 6,000 to 11,000 on 43,000. TIMER_COUNT is
already at the bottom of its range, so the planned size is corrected rather
than the design: about 57,000 to 59,000 placed cells at TIMER_COUNT 16 (59,029
in r08, 57,443 in r09, where the macros' clocks come from gates and need
fewer hold buffers at the SRAM inputs). The hold
buffers were not cut by the kit's delay cells, which cost the setup margin
(see *Runs*, r07).

Speed grades
------------

The block is built in two grades of clk_core from one set of sources and
constraints. Release 1.2 runs clk_core at 0.9412 ns (1.0625 GHz). Release 2.0
runs the same RTL, release 1.2's with the lane start change of *link_rx*, at
0.8421 ns (1.1875 GHz). Release 2.1 is that grade with spare cells and its
own reset values of CPL_TIMEOUT and CRS_THRESHOLD (*Registers and times*,
*Spare cells and metal-only changes*). hclk, clk_link, the lane clocks and the mode
``shift`` are the same in both, and so are the outline, the pins and their
order, the M7 bands and the M8 and M9 grid, so the chip can take either grade
in the same place. The constraints read clk_core's period from
CORE_PERIOD_PS (842.1 for the fast grade, 941.2 without it), and every bound
that follows the period is computed from it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0625 GHz
     - 1.1875 GHz
   * - clk_core period
     - 941.2 ps
     - 842.1 ps
   * - setup uncertainty on clk_core
     - 28.2 ps (3.0%)
     - 28.2 ps (3.35%)
   * - host stream input and output delay
     - 425 ps (45.2%)
     - 425 ps (50.5%)
   * - one stage, the period less the setup uncertainty
     - 913 ps
     - 814 ps
   * - configuration read, 8 cycles
     - 7.5 ns
     - 6.7 ns
   * - Gray pointer bound, 80% of the clk_core period
     - 753 ps
     - 674 ps

The chip keeps clk_core's setup uncertainty at 28.2 ps and the host stream
budget at 425 ps in both grades, so in the fast grade both are stricter than
3% of the period and 45% of it. The configuration read keeps its eight
registers and reassembly still takes one beat per core cycle.

Timing plan
~~~~~~~~~~~

Release 1.2's routed layout (run r12) was timed at 0.8421 ns before the first
layout run of the grade. No clk_core endpoint fails at the slow corner, and
sign-off's slack check at the new period passes with the same worst setup
slack as at 0.9412 ns, +4.1 ps, which is on the transmit lane pins and does
not depend on clk_core. Release 1.2 had been repaired to more than 50 ps of
clk_core slack, because its flow sizes every path for slack and area
together. The classes and their worst paths, from the path class report in
*Runs* (r13):

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - within 50 ps
     - worst slack
     - logic depth
     - wire share
   * - host port paths
     - 0
     - 35
     - +23.2 ps
     - 9
     - 8%
   * - SRAM input setup
     - 0
     - 17
     - +10.2 ps
     - 7
     - 6%
   * - request timers
     - 0
     - 42
     - +29.8 ps
     - 16
     - 4%
   * - reassembly aligner and tag state
     - 0
     - 4
     - +31.8 ps
     - 21
     - 2%
   * - splitter
     - 0
     - 2
     - +48.9 ps
     - 16
     - 1%
   * - lane FIFO reads
     - 0
     - 3
     - +40.3 ps
     - 21
     - 3%
   * - macro read
     - 0
     - 0
     - +82.6 ps
     - 11
     - 6%
   * - configuration read and SEC-DED
     - 0
     - 0
     - +64.5 ps
     - 12
     - 1%
   * - header decode
     - 0
     - 0
     - +100.8 ps
     - 12
     - 1%
   * - other (request path, host transmit)
     - 0
     - 14
     - +22.2 ps
     - 15
     - 9%

The slack left at the new period is thin, and every near path is cell delay
with at most 9% of wire, so the cause to work on is the cells and not the
floorplan. The plan was therefore the flow's own repair at the new period,
which sizes cells and swaps threshold voltage within the SLVT ceiling, with
no fence, strip, floorplan, macro or RTL change and no useful skew. The deep
paths (16 to 21 levels in the timers, the aligner context and the lane read
count) would be the first candidates for retiming had the repair not been
enough. None of them is on the configuration read or on the reassembly
beat, whose cycle counts are fixed. The first layout run of the grade, r13,
met the period with this plan, and its figures are in *Runs*. Its one
sign-off miss was in the clock tree, not on a path: lane 2's port registers
lay 70.8 ps from the mean of the lane's registers against 62.5 ps, because
its FIFO tree came out one level deeper. The clock stage of the grade holds
each lane's capture leaf within 70 ps of its lane's leaves (run r15, see
*Receive lane timing*), and the grade was signed off with it.

Registers and times
~~~~~~~~~~~~~~~~~~~

CRS_THRESHOLD and CPL_TIMEOUT count core cycles, so their reset values give
shorter times in the fast grade. Releases 1.2 and 2.0 have the same reset
values, so in release 2.0 the wait of tag allocation after a core reset is
69.0 us and cannot be set longer, since after core_rst_n the registers are
at their reset values (review row DR-41). Release 2.1 of the fast grade
resets them to the values of the last column, which give release 1.2's
times back. CPL_TIMEOUT is used as a multiple of 4, and 73,248 is one, so
the wait is 5 x 18,312 = 91,560 cycles. The change is made as a metal-only
ECO (*Spare cells and metal-only changes*).

.. list-table::
   :header-rows: 1

   * - register
     - reset value, releases 1.2 and 2.0
     - time at 1.0625 GHz
     - time at 1.1875 GHz (release 2.0)
     - reset value and time, release 2.1 at 1.1875 GHz
   * - CRS_THRESHOLD
     - 16,384 (0x4000)
     - 15.4 us
     - 13.8 us
     - 18,312 (0x4788), 15.4 us
   * - CPL_TIMEOUT, tag timeout
     - 65,536 (0x1_0000)
     - 61.7 us to 77.1 us
     - 55.2 us to 69.0 us
     - 73,248 (0x1_1E20), 61.7 us to 77.1 us
   * - tag allocation after core_rst_n, five ticks of CPL_TIMEOUT/4
     - 81,920 cycles
     - 77.1 us
     - 69.0 us
     - 91,560 cycles, 77.1 us
   * - largest CRS_THRESHOLD or CPL_TIMEOUT, 2^24 - 1 cycles
     -
     - 15.8 ms
     - 14.1 ms
     - 14.1 ms

Figures at the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The other figures of this specification that are given in time and depend
on clk_core are restated here. Figures of the link (80 ns for a 512-byte
completion, 5.12 us to drain the reassembly buffer, 1.28 us of staging) are
in link cycles and the same in both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - section
     - 1.0625 GHz
     - 1.1875 GHz
   * - core_rst_n minimum length, 16 clk_core cycles
     - Resets
     - 15.1 ns
     - 13.5 ns
   * - core_rst_n length needed, 5 T_hclk - 2 T_core, and its margin
     - Reset lengths
     - 10.6 ns, 1.4x
     - 10.8 ns, 1.2x
   * - hresetn length needed, and the margin of 40 ns
     - Reset lengths
     - 10.6 ns, 3.8x
     - 10.8 ns, 3.7x
   * - link_rst_n length needed, 5 T_link - 2 T_core, and the margin of 20 ns
     - Reset lengths
     - 4.4 ns, 4.6x
     - 4.6 ns, 4.4x
   * - host ingress rate, one 32-byte beat per core cycle
     - Reassembly buffer
     - 34 GB/s
     - 38 GB/s
   * - release need, one row every four link words (5 ns)
     - Reassembly buffer
     - 5.3 core cycles
     - 5.9 core cycles
   * - lane FIFO read rate
     - Crossing FIFOs
     - 1.0625 GHz
     - 1.1875 GHz
   * - transmit FIFO pointer round trip, three core and three link cycles
     - Crossing FIFOs
     - 6.6 ns, 5.3 link words
     - 6.3 ns, 5.0 link words

The power workload of *Power workload* runs the same test at the grade's
period, and its length in clk_core cycles is read from the run that measures
power.

Synchronizers
~~~~~~~~~~~~~

Every crossing ends in a two-flop synchronizer on DFFHQNx1_ASAP7_75t_L. Its
resolution time constant and window were measured at transistor level with
the kit's models (``make mtbf``): tau 11.96 ps and T0 1.86 ps at SS, 0.63 V
and 100 C, and 7.42 ps and 1.01 ps at TT. The resolution time of a
synchronizer is taken as the setup slack of its path from the first stage to
the second at the slow corner, the worst over all synchronizers of that
clock. Each MTBF below is for one synchronizer whose input toggles at half
its source clock, as a Gray pointer bit at full rate can.

.. list-table::
   :header-rows: 1

   * - destination
     - grade
     - resolution time
     - MTBF at SS, one synchronizer
   * - clk_core, from the lanes (400 MHz toggle)
     - 1.0625 GHz
     - 704 ps (r12)
     - 1.4e12 years
   * - clk_core, from the lanes (400 MHz toggle)
     - 1.1875 GHz
     - 655 ps (r15)
     - 2.1e10 years
   * - rx_fclk[i] and clk_link, from clk_core (594 MHz toggle)
     - 1.1875 GHz
     - 1098 ps (r15)
     - 2.7e26 years
   * - hclk, from clk_core (594 MHz toggle)
     - 1.1875 GHz
     - 2299 ps (r15)
     - 2.1e70 years

The block has 77 synchronizers, so even with every one at the worst
clk_core figure its MTBF stays above 2.7e8 years in the fast grade. The fit
reaches a clock-to-output delay of about 220 ps and is extrapolated to the
resolution times above, and its slope still grows slightly there. With tau
rounded up to 13 ps the worst clk_core synchronizer of the fast grade gives
2.6e8 years, and the whole block 3.4e6 years. The runs leave out IR drop,
supply noise and device mismatch.

Spare cells and metal-only changes
----------------------------------

Release 2.1 is the fast grade laid out again with spare cells, so that a late
fix can be made in the metal alone, on base layers that are already made.
The base is release 2.0's placed database with a spare-cell stage after
placement (``flow/spares.tcl``), taken through the same clock, route, repair
and final stages at 0.8421 ns. Its function, synthesis netlist, outline, pins
and supply straps are release 2.0's. Releases 1.2 and 2.0 have no spare
cells.

Mix
~~~

The late fixes that a block like this one meets are mostly in its register
logic: a reset value, an enable, a compare against a field, a select between
two sources, and now and then one more flop. Every group holds the same 18
cells, all in the L flavour so that a spare is about as fast as the logic
around it.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per group
     - use
   * - inverter
     - INVx2
     - 2
     - polarity of an input or a reset
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
     - enables, small decodes, a forced value with an inverter
   * - AND2, OR2
     - AND2x2, OR2x2
     - 2 each
     - a reset value forced to 0 by the active-low reset, or to 1 by the
       active-high one
   * - AOI21, OAI21
     - AOI21x1, OAI21x1
     - 1 each
     - an enable into a hold term
   * - AOI22
     - AOI22x1
     - 1
     - a 2:1 select with an inverter
   * - XNOR2
     - XNOR2x1
     - 1
     - one bit of a comparison
   * - buffer
     - BUFx4
     - 1
     - a long new wire
   * - scan flop
     - SDFHx1
     - 1
     - one new register bit
   * - tie-high, tie-low
     - TIEHIx1, TIELOx1
     - 1 each
     - a constant, and the tie of the group's inputs

A change of a register's reset value needs one OR2 or AND2 a bit, or an
inverter and a NAND2 or NOR2 where the reset copy near the spare has the
other polarity, so one group takes up to four such bits.

Groups and places
~~~~~~~~~~~~~~~~~

The groups stand on a regular grid of 25 um in both directions, centred on
the core. A grid point over a macro moves to the nearest row outside the
bank strips' fences, and is dropped if that row is more than 12 um away.
The group's cells are put side by side there and legalized with their
neighbours. A cell in open rows is then at most 12.5 um from a grid point in
x and in y, so at most 25 um in Manhattan distance plus half a group's width
(3.4 um) from each function. Cells at the edge of a macro row are nearer to
a grid point moved out of it. The target is that every logic cell and
register has each function of the mix within 30 um, Manhattan between cell
centres. On the core this gives 58 groups of 18, 1,044 spare cells, which is
1.8% of the about 58,500 placed cells and 112 um2 of area.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Every input of a group, the flop's clock, scan enable and scan input
included, is tied to the group's own tie-low cell, and every output is left
open. The gates, the tie cells and the tie nets are set dont_touch, so that
repair, sizing and the tree builder leave them as placed. The flop is left
free, because the tree builder stops on a flop that is kept, and with its
clock tied it is no sink of any tree and nothing repairs it. The spares are
added after scan stitching and so are in no chain. They stay in the netlist,
so they are counted in the cells, the power and the SLVT share like any
other cell. The own spare report (``make spare-report``) lists the groups,
the worst distance from a logic cell to each function, that no idle spare
touches a functional net, and the spares' share of cells and area. On an
ECO's layout (``make spare-eco-report``) it also checks that the spares
taken are on functional nets, and prints the reach of the idle spares left
without judging it, since the 30 um target holds for the base and every
spare taken leaves its neighbours further from the next one.

A spare flop
~~~~~~~~~~~~

A fix that needs a register takes the group's flop and connects its clock
pin to the nearest clk_core leaf net. That adds one sink of 0.46 fF and a few
micrometres of wire to a leaf buffer that drives 32 sinks on average, which moves
that leaf's arrival by a few picoseconds and leaves the tree's cells and
places as they are. The [frozen] clock_tree item compares the sinks, so the
ECO's plan must name that flop as an exception with its reason, and the new
flop's hold is checked at the fast corner like every other. The flop stays
out of the scan chains, and the ECO lists it as unscanned.

What the base cannot take in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A new register of more than about two bits, such as a counter, since each
  group has one flop and the next groups are 25 um away.
- A new clock gate or any other change of a clock tree beyond one leaf sink.
- A change to the 256-bit paths, or a comparison wider than about four bits,
  which would need one XNOR2 from each of several groups.
- A fix on a path with less than about 30 ps of setup slack at the slow
  corner, since a spare 25 um away adds its own delay and 50 um of wire.
- New ports or pins, and anything inside an SRAM or in the bank strips,
  whose fences hold no spares.
- A fix to the transmit lane flops, whose paths are balanced and kept.

Such fixes need an all-layer change, as release 1.2's was.

DR-41 in metal
~~~~~~~~~~~~~~

Review row DR-41 is fixed in release 2.1 by the grade's own reset values
(*Speed grades*, *Registers and times*): CPL_TIMEOUT resets to 73,248
(0x1_1E20) and CRS_THRESHOLD to 18,312 (0x4788). The change is a patch of
*core_regs* on the copy of release 2.0's sources (``eco/fast_reset_values.patch``).
It touches ten register bits, each from 0 to 1 in reset: bits 5 and 9 to
12 of CPL_TIMEOUT and bits 3 and 7 to 10 of CRS_THRESHOLD. In the netlist
each bit's D input is an AO32 that is 0 while core_reset is high, so the new
bit is that net ORed with core_reset. No other logic changes, since the
wait after core_rst_n and the timeouts are counted from the registers.

The ECO stage (``make spare-eco-layout``) finds the changed registers by
comparing the synthesis netlists of the patched and released RTL, which
name each register's reset value, and stops on any other difference. It
traces core_reset's register through its buffers and inverters to find
copies of both polarities, and gives each bit the spare that costs the least
wire: an OR2 with an active-high copy, or an inverter and a NAND2 with an
active-low one. The ten registers lie within 9 um of each other in the west
strip (x 31 to 33 um, y 207 to 216 um), between groups spare_1_7, spare_1_8 and
spare_1_9. The plan, from the stage's mapping on the base's final layout
before the layout run:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - bits changed
     - 10
   * - spares taken
     - 14: 6 OR2 (spare_1_7, spare_1_8 and spare_1_9, two each), 4 inverters
       and 4 NAND2 (spare_1_8 and spare_1_9)
   * - cells added, removed, moved or resized
     - 0
   * - reset copies loaded
     - 4 nets: two active-high (4 and 2 new loads), two active-low (2 each)
   * - nets rerouted
     - at most 31: 10 old D nets, 10 new D nets, 4 inverter outputs, the 4
       reset copies and the 3 groups' tie nets
   * - farthest spare from its register
     - 37 um (spare_1_7's OR2s, the third group)

The touched nets lose their wires and are routed alone on M2 to M7, with the
M7 bands as blockages. The router moves neighbouring wires when it clears
its own violations, so it runs in a scratch session from the DEF in which
every other net is held as special wiring, and the routed nets are then
spliced into the patched DEF. The ECO's sign-off configuration
(``signoff/perentie_psa_spare_eco.toml``) keeps base_layers, placement,
clock_tree, ports, pins, pin_order, outline and M8, V8 and M9 against the
base's final DEF, with goals of 0 cells added and at most 31 nets rerouted,
and excepts nothing.

Spares of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 (*Compact derivative*) has spare cells in its base from the
start. The mix is the one above. The groups go in at placement, after
global placement and before the scan chains are stitched
(``spares_at_placement``), and are legalized with the rest of the cells, so
the later stages place and route around them like any other cell.

Each group's flop is chained (``spare_flop_chained``). Its clock pin joins
clk_core and its scan enable joins scan_en when the group is placed, its D
stays on the group's tie-low net, and its SI and QN are joined when the
chains are stitched. The stitcher takes it like any other scan flop of
clk_core, by location. Each of the ten clk_core chains therefore grows by
the spare flops in its strip of the core, and their order stays the
stitcher's: down the west half of the strip and back up the east half. A
fix that takes the flop keeps it in its chain, so the new register is in
scan test without a new stitch. Repair may size the flop up to drive a long
scan link, and hold repair may pad its QN with buffers, as for any other
scan flop. The flop is in the clk_core tree as one more sink, so the ECO's
[frozen] clock_tree sees no new sink when the flop is taken.

The grid is 18 um instead of 25 um. On the compact core the macros cover
more of the rows, and the groups nearest a band's end or a macro corner are
few. A fix of DR-41's size (6 OR2, 4 inverters and 4 NAND2) takes the two of
a function from the group nearest to it, then from the next nearest, and
leaves a hole in which the nearest OR2 can be three groups away. The spare
report therefore gives a second reach figure. For every group in turn as a
fix's site, it takes that fix's spares from the nearest groups, and reports
the worst distance from a logic cell to the nearest spare of each function
left. The targets, stated before the layout run, are:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - placement trials (run r21)
   * - share of the placed cells
     - at least 1%
     - 81 groups, 1,458 spares, 2.6%
   * - reach of every function on the base
     - at most 30 um
     - 19.0 to 19.9 um
   * - reach after one fix of DR-41's size, anywhere
     - at most 40 um
     - 36.4 um (OR2, beside the north-west corner)
   * - spare flops in a scan chain, D tied
     - all
     -

At 22 um the fix figure was 55.7 um and at 20 um 52.3 um, beside the
south-east and north-east corners of the band; at 16 um it was 40.1 um with
1,728 spares. Release 2.1's base gives 64.4 um by the same measure, which it
only prints.

Floorplan
---------

The outline, the macro places, the pin order and the M7 bands are set by the
floorplan scripts and are summarized in *Perentie-PSA integration notes*.

Outline
~~~~~~~

The outline was derived once, from the synthesized netlist of the RTL
freeze, and has been fixed since. The cells took 7,903 um2, turning every
flop but the synchronizers' first stages into a scan flop added 1,178 um2,
and the macros take 17,666 um2. At the starting utilization of 52% that
asks for a core of 51,437 um2, which at a height of 1.5 times the width
gives 185.166 um by 277.830 um on whole sites and rows. The die adds eight
rows (2.16 um) on every side, so it is 189.486 um by 282.150 um. Later RTL
changes leave the outline, the pins and the M7 bands where they are, and
the floorplan stage reports the utilization that results (52.2% after the
changes for DR-31 to DR-33).

Bank strips
~~~~~~~~~~~

The aligner's row registers, and every cell that drives a bank macro's
inputs or takes its read data, stand in two fenced strips 10 um high at the
mouths of the bank pin channels, under the north row for the high halves and
over the south row for the low halves, from the bank 0 and 1 channel to the
bank 2 and 3 channel. The channels themselves have no rows. Left free, the
placer put these cells in the corners of the west strip, level with the
pins, and their buses then ran on M6 straight over the macro rows, where the
macros' via stacks need the tracks (see *Runs*, r06).

Tag state and the M7 band
~~~~~~~~~~~~~~~~~~~~~~~~~

The tag state macro stands in the middle band against the west side of the
M7 band over the join of banks 1 and 2. The rows that it cuts would run east
of it under the band, where no stack reaches their rails, so they are cut
back to the band's east edge and hold no cells.

The tag state's stacks stand where the M9 strap west of the band overlaps
the macro's supply rails, 0.376 um wide, and take five V4 cuts at 78 nm.
Their M5 pieces would then be 336 nm wide, 14 minimum widths, and the kit
does not allow a short M5 piece whose width is an even multiple of 24 nm
(rule M5.W.3). The grid stage therefore draws each short M4 to M7 piece of
the grid whose width is an even multiple half a minimum width wider on both
sides, here 360 nm, which leaves the cuts and the current as they were.

With the macro clocks gated, the other side of that band was tried as well
(``tag_state_side east``), between a VSS and a VDD bump column. It read VDD
1.52% and VSS 2.65%, against 1.40% and 1.88% on the west side, so the west
side stays (see *Runs*, r09).

Macro clocks
~~~~~~~~~~~~

The tree builder would give the macros a tree of their own, clocked well
ahead of the registers that talk to them. So the clock stage takes the
macros' clock gates off the clock net before the tree is built. Once the
register tree stands, each gate is sized to ICGx4 (SLVT), moved to a row at
the mouth of its macro's pin channel in the middle band (beside the tag
state for its two gates), and fed from the leaf net, or a net further up
that leaf's branch, that brings its macro clock pin nearest the mean latency
of the clk_core registers. Each gate drives one macro clock pin. In r09 the
macro clock pins arrive within the clk_core skew and insertion targets with
the registers, and the gates' enables keep more than 200 ps of setup slack
at the clock tree stage, so no enable had to be restructured.

Compact derivative
------------------

Release 3.0 is release 1.2's function in a die about 19% smaller. In
release 1.2 the macros take 17,666 um2 of the 51,445 um2 core and the
standard cells about 10,300 um2 at the end, so the rows around the macros
are only about 30% full. A chip that fits four adapters beside its
controllers asks for the smaller block at the same function and clock, and
a die that already has spare cells, because release 1.2 has none and could
take no fix in metal.

The derivative is built from release 1.2's sources, the patched copy that
the fast grade also starts from, with release 1.2's reset values and
clk_core at 0.9412 ns. Every clock, mode, interface budget and target of
this specification holds unchanged. Its outline, floorplan, grid and spare
cells are new. ``compact.mk`` builds it in ``build/compact``, with the
settings of ``flow/compact.tcl`` read over the flow's own, and
``signoff/perentie_psa_compact.toml`` signs it off.

Outline
~~~~~~~

The starting utilization is counted as for release 1.1 (*Floorplan*,
*Outline*): the synthesized cells, the growth from the scan flop swap and the
macros over the core area. Release 1.2's netlist has 8,014 um2 of cells and
1,188 um2 of scan growth, so with the macros 26,867 um2. At 65% that asks
for a core of 41,334 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 3.0
   * - core (um)
     - 185.166 x 277.830
     - 163.296 x 252.990 (3,024 sites, 937 rows)
   * - height over width
     - 1.500
     - 1.549
   * - die (um), eight rows of margin
     - 189.486 x 282.150
     - 167.616 x 257.310
   * - die area (um2)
     - 53,463
     - 43,129 (19.3% less)
   * - utilization at the floorplan
     - 52.2%
     - 65.0%
   * - west strip, middle band (um)
     - 45.1, 109.8
     - 23.3, 85.0

The aspect is at the top of the range that the chip allows (1.45 to 1.55)
because the middle band, the core height less the two macro rows, carries
most of the wires. At the placement stage's global route (run r21) the
same placement settings overflowed by 1,125 tracks at 1.45, 301 at 1.50 and
255 at 1.55, where release 1.2's outline gives 12. The west strip is what is
left of the core width beyond the macro columns and it narrows to 23.3 um.

Pins
~~~~

The ports are release 1.2's, on the same edges and in the same order, and
the sign-off configuration holds ports and pin order against release 1.2's
final DEF. The positions are spread again over the new edges: the host
receive pins over the south half of the west edge and the host transmit
pins over its north half (536 pins at a pitch of 0.47 um on M4), AHB-Lite,
scan, the core and fabric clocks and resets over the west strip on the north
edge (125 pins at 0.19 um on M5, four tracks a pin), and the lanes with
clk_link and link_rst_n on the east edge above the shadow (146 pins in 84 um).

Layers and grid
~~~~~~~~~~~~~~~

M1 to M7 carry signals. A third of the core's M7 tracks stays with the top in
three bands of 18.144 um (54.4 um of 163.3 um), centred as before on the
pinless side of bank 0 and on the joins of banks 1 and 2 and of bank 3 and
the staging memory: x 16.36 to 34.51, 61.83 to 79.97 and 107.30 to
125.44 um. M8 and M9 carry the grid only, with release 1.2's pattern: M1
and M2 rails, M8 straps of 0.288 um on every third row pair, M9 straps of
1.7 um every 5.4 um, a stack on every macro supply rail outside the bands,
and the six M9 straps at the band edges drawn by the grid stage. Bumps stand
every 50 um for each net, and every column of bumps holds both nets, which
alternate every 25 um in y: columns at x 12.5, 62.5, 112.5 and 162.5 um,
VDD at y 12.5 to 212.5 um and VSS at y 37.5 to 237.5 um, 20 bumps a net
feeding 55 M9 strap points each (``bump_columns_shared``). With release
1.2's pattern, in which each net has columns of its own, the west strip's
part outside its M7 band had only a VDD column over it, and its VSS current
crossed 25 um to the next VSS column on the M8 straps: VSS dropped 7.3% (run
r23). These points
are the configuration's supply sources, and the floorplan check holds them
equal to the grid stage's.

Floorplan
~~~~~~~~~

The data flow is release 1.2's, so the arrangement is too, designed again
for the outline. The host pipes come in and leave on the west edge, the
reassembly banks, the tag state and the splitter's staging memory lie
between in two macro rows with the middle band between them, and the lanes
leave on the east edge. The shadow stands against the east edge, with its
pins facing its readers, the shadow arbiter and the completion builder, at
the east end of the band.

.. list-table::
   :header-rows: 1

   * - macro
     - place (x, y um)
     - orientation
     - pins face
   * - bank 0 low, high
     - 25.43, 2.16 and 171.12
     - MY
     - east, channel 0/1
   * - bank 1 low, high
     - 54.18, 2.16 and 171.12
     - R0
     - west, channel 0/1
   * - bank 2 low, high
     - 70.90, 2.16 and 171.12
     - MY
     - east, channel 2/3
   * - bank 3 low, high
     - 99.65, 2.16 and 171.12
     - R0
     - west, channel 2/3
   * - staging low, high
     - 116.37, 2.16 and 171.12
     - MY
     - east, the shadow's channel
   * - shadow
     - 145.10, 2.16
     - R0
     - west, the shadow's channel
   * - tag state
     - 53.46, 114.62
     - R0
     - west, into the band

Every macro has a halo of 2 um, which keeps the rows clear of the macros'
stacks and gives the router room at the pins. The widths are these:

- Pin channels, 12 um. Two facing macros have about 540 signal pins on an
  84 um edge, and their wires leave the channel's mouth upwards or
  downwards on M3 and M5 (333 and 250 tracks in 12 um). The channels have
  no rows.
- West strip, 23.3 um. It holds the host input registers, the decode and
  the transmit output registers beside their pins. It is the core width
  less five macro columns (83.6 um), three channels (36 um) and the shadow
  (20.3 um).
- Middle band, 85.0 um. It is the core height less the two macro rows.
- Bank strips, 10 um at each row's edge from channel 0/1 to channel 2/3.
  They hold the aligner's 256 row registers of each half, the cells that
  drive the bank inputs and take their read data, and (new here) every
  buffer that repair or hold repair puts on a bank pin (``bank_strip_repair``).
  Left free, those buffers were legalized into the west strip beside bank 0,
  because the channels have no rows, and their wires crossed bank 0 on M6
  twice. At the west strip's edge that was 148 tracks of overflow, and 31 with the buffers in the strips (r21).
- North-east corner, 30.4 um by 84 um, east of the staging memory's high
  half and above the shadow. It holds the lane capture flops, the FIFO write
  sides and the transmit output flops, each lane beside its pins, as in
  release 1.2.

The SRAM inputs' hold buffers stand in the bank strips, at the mouths of the
channels, and the lane logic in the north-east corner.

Clock tree and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace of releases 1.2, 2.0 and 2.1 (*Runs*, buffer trace) found two
causes of the hold buffers at the bank inputs. The first is the latency of
the macro clock pins against the aligner's row registers that launch into
them: a gate hung one tree level later costs several hundred buffers, and
the choice followed small changes of the tree. The second is padding: the
clock stage's hold repair pads ends that already meet the margin, and the
placement estimate of the north macros' 84 um clock wire is 38 to 46 ps
later than the routed one.

Release 3.0's hold repair at the clock and global route stages pads only the
ends that miss the margin (``hold_missed_only``), and the routed database's
ECO stage repairs hold on the extracted wires as in every release. The
SRAM clock gates stay at the registers' mean latency. Hung 40 ps ahead of it
(``macro_clock_offset``), they saved another 800 hold buffers at the clock
stage, but on the routed layout the north macros and the staging memory then
arrived up to 90 ps ahead of the latest register, and clk_core's skew with
the 13 macro pins was 116 ps against the specification's 80 ps (run r24).
A gate may only be hung on a leaf or a net of its branch, a step of 20 to
40 ps, and the north macros' estimate is 40 ps late, so the early target
did not land within the window. That cause stays open.

Repair buffers have a cause of their own. Timing-driven global placement
buffers and sizes the netlist while it spreads the cells and keeps the
result, and in release 1.2 this gave most of the 5,080 repair buffers, 1,103
of them on scan_en alone. Release 3.0 keeps none of it
(``place_keep_resize 0``), and placement's repair then buffers the placed
netlist where it needs it.

Each receive lane's capture flops have a leaf of their own (*Receive lane
timing*). As in the fast grade, the clock stage holds that leaf within 70 ps
of the lane's leaves (``capture_mean_window``), because on the compact
outline lane 0's came 68.8 ps below its port registers' mean without it,
against sign-off's 62.5 ps (run r25).

The transmit lanes' port chains are balanced in the clock stage and kept
from repair. In release 3.0 the nets between those cells are kept as well
(``lane_nets_kept``), because hold repair put a buffer into four of them
after the balance, and those pins left their lanes' windows (run r23).

Goals
~~~~~

The derivative's sign-off configuration holds these goals, set before its
first layout run, with the specification's limits:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - die_area_um2
     - at most 43,500
   * - period_ns
     - at most 0.9412
   * - placed_cells
     - at most 58,959: release 1.2's 57,501 and the 1,458 spares
   * - power_mw, on the workload
     - at most 85.3, release 1.2's

Its [frozen] table starts from release 1.2's final DEF and keeps ports and
pin order, because the chip keeps its bus order while the abstract, the pin
positions and the bumps change.

Figures of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

From run r26, whose whole sign-off passed every check but the power goal,
and the own checks on its layout (*Runs*, r24 to r26):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 3.0
   * - die, utilization at the floorplan and at the end
     - 53,463 um2, 52.2%, 54.4%
     - 43,129 um2, 65.3%, 67.9%
   * - worst setup and hold slack, every mode and corner (sign-off)
     - +4.1 ps, +0.7 ps
     - +3.7 ps, +0.3 ps
   * - clk_core skew and insertion at the slow corner, macro pins included
     - 61.5 and 309.4 ps
     - 78.3 and 302.0 ps
   * - hclk, clk_link skew and insertion at the slow corner
     - 1.4 and 62.6 ps, 30.1 and 103.6 ps
     - 0.7 and 57.6 ps, 23.7 and 96.1 ps
   * - receive mismatch, transmit pin skew (worst lane)
     - 29.4 ps, 19.3 ps
     - 43.3 ps, 19.3 ps
   * - SLVT share
     - 6.1%
     - 6.1%
   * - static IR drop VDD, VSS
     - 1.40%, 1.88%
     - 1.89%, 2.55%
   * - power on the workload
     - 85.3 mW
     - 85.4 mW, over the goal of 85.3 mW by 0.06 mW
   * - placed cells: spares, hold buffers, repair buffers
     - 57,501: none, 3,280, 5,080
     - 56,968: 1,458, 2,703, 3,213
   * - spare reach on the base, after a fix of DR-41's size
     - no spares
     - 20.3 um, 36.3 um

The power goal is missed by the spare flops, which release 1.2 does not
have: clocked in every cycle in their chains, the 81 of them take 0.11 mW.

