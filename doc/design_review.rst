Perentie-PSA design review
==========================

The plan was reviewed against the statement of work by working concrete
cases through it. Each row gives the failing case found in the plan, its
severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their plusargs, and all twelve of
them pass. Rows DR-14 to DR-19 come from a second reading of the plan. Rows
that open with the message model or the pipeline model were found by the
protocol models of the link messages and of the reassembly tag pipeline.
Rows DR-26 to DR-33 record changes to the architecture made while the RTL
was written. Rows DR-40 and DR-41 come from the lane margin test and from
the fast grade of clk_core, rows DR-42 to DR-44 from the plan of spare
cells and metal-only changes, rows DR-45 to DR-52 from the plan and the
first layouts of the compact derivative, and rows DR-53 to DR-62 from faults
seen at the ports of releases 1.2 to 3.0 and repaired in release 1.3. Weaknesses that are still open say so in the
fix column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A 512-byte read at 0x...104 answered in 64-byte completions: placed relative to the read's start, two completions share a 32-byte row and the macros have no write mask, so half the rows are corrupted.
     - serious
     - Rows are placed by host address, so every 64 or 128-byte split falls on a row boundary. tag_alloc splits device reads at 512-byte boundaries, so no tag spans more than 16 rows.
     - bench ``test=reassembly``
   * - DR-02
     - The device writes X and then reads X. The write waits in staging while the read leaves first, and the device reads old data.
     - serious
     - The device request queue holds each read until every earlier device write has left.
     - bench ``test=ordering``; message model
   * - DR-03
     - Credit returns in header words make a sustained 512-byte completion take 65 link cycles.
     - serious
     - Credit returns ride in the frame bits of read data's later words, and the first word's frame bits carry the status.
     - bench ``test=workload``, FIGURE tx_cycles_per_cpl
   * - DR-04
     - With every timer in use, the next non-posted request stops host_rx, and completions and posted writes wait behind it.
     - serious
     - A side queue of 8 holds non-posted requests that find no timer. The integration notes state the controller's non-posted credit limit.
     - bench ``test=timers``
   * - DR-05
     - The kit's macro models OR each write into the old word, so a reused tag returns old data ORed with new.
     - moderate
     - Own models of all three macros: plain write, registered read, X when not enabled.
     - wrapper unit tests; bench ``test=reassembly`` (65th read reuses tag 0)
   * - DR-06
     - A completion with UR, CA or EP, or a lost one, stops the in-order release. After core_rst_n alone, late completions land in new reads.
     - serious
     - A timeout for each tag; error status and timeout close the tag as failed and poison marks the read (see DR-23), with the status in the frame bits; completions for tags not outstanding are dropped and counted; allocation waits out the timeout after core_rst_n.
     - bench ``test=errors``, ``test=core_reset``
   * - DR-07
     - link_rst_n alone: no new alignment, credits leak, and a stopped rx_fclk leaves a random write pointer that the core reads as words.
     - serious
     - Alignment round after either side's reset; partial messages discarded; a lane is read only after its clock is seen running and its reset is done.
     - bench ``test=link_reset``, ``test=lane_stop``, ``test=reset_sweep``; four-state simulation
   * - DR-08
     - A configuration write gets CRS, its entry is freed, and the device's late answer closes the retry or another request. With host_tx_ready low at expiry, one request gets two completions.
     - serious
     - Expired entries stay allocated until the device answers; link requests carry entry and generation; a retry that matches a pending entry gets CRS and is not forwarded; CRS is decided at the transmit grant.
     - bench ``test=timers``; message model
   * - DR-09
     - A partial write to a word with a double-bit error re-encodes the corrupt bytes as valid. Reads before loading return power-on contents.
     - moderate
     - No write-back on a double-bit error, Completer Abort and a status bit; CRS until SHADOW_LOADED.
     - bench ``test=config``
   * - DR-10
     - M7 bands over the macro columns leave macros without via stacks from M8.
     - serious
     - Three bands of about 20 um over pinless macro sides, drawn before the grid, with stacks outside them.
     - floorplan check in CI; grid and IR sign-off
   * - DR-11
     - Only M6 crosses macros east to west, and the first floorplan sent about 790 wires over the macro columns.
     - serious
     - Macros in a north and a south row, data flow in a middle band.
     - first global route: M6 use over the macro rows and the congestion map in runs/
   * - DR-12
     - Hold, scan, port and tree buffers add 6,000 to 11,000 cells, so a TIMER_COUNT set from synthesis misses 50,000 placed cells.
     - moderate
     - TIMER_COUNT is set from the growth measured to a placed, hold-repaired database.
     - first placed run, cells by kind in runs/
   * - DR-13
     - The configuration read's eight registers leave no spare cycle, and the shadow's pins are far from the transmit flops.
     - moderate
     - Budget stated as 8 of 8 with each register named; the stages placed along the path.
     - bench FIGURE cfg_read_cycles on RTL and netlists; placed timing report
   * - DR-14
     - Host posted writes to the 1 MHz device have no flow control and are lost at the far end.
     - serious
     - Transmit credits for host posted writes, given by the device's alignment word and credit returns; without a credit a write waits, and host_rx_ready falls for the next MWr when the posted queue is full.
     - bench ``test=ordering``; message model
   * - DR-15
     - A bank busy with 63 back-to-back writes starves read data in mid-message, and the format cannot mark an empty word.
     - serious
     - Banks rotate by tag, (j + t) mod 4; a filler frame code in read data's later words.
     - bench ``test=reassembly``
   * - DR-16
     - Read data can overtake an earlier host posted write on the link.
     - serious
     - Each tag records the posted-write count when it closes and is released only after that many writes entered the transmit FIFO.
     - bench ``test=ordering``; message model
   * - DR-17
     - After a reset at one end, answers to old requests are taken for answers to new ones.
     - serious
     - Alignment cancels every earlier request at both ends; nothing new is forwarded until both sides have sent and received an alignment word.
     - bench ``test=link_reset``, ``test=core_reset``, ``test=ahb_reset``, ``test=reset_sweep``; message model
   * - DR-18
     - Restoring full credits at alignment overflows a staging memory that still holds data.
     - serious
     - The alignment word carries only the free space.
     - bench ``test=link_reset``, ``test=reset_sweep``; message model
   * - DR-19
     - A crossing bound of one destination period lets Gray pointer bits from clk_core arrive out of order.
     - moderate
     - Gray pointer paths are bounded below one source period less the skew.
     - constraints; sign-off timing
   * - DR-20
     - Message model: a configuration write gets CRS and the host takes it, then link_rst_n. The alignment round completes the entry to the host again with CRS, so one request gets two completions. An entry in ANSWER_SENDING would likewise be completed while its staged answer still waits, and the answer then finds its entry freed.
     - serious
     - In an alignment round only entries in PENDING or CRS_WANTED get a completion (Completer Abort or CRS). Entries in CRS_SENT or ANSWERED are freed without one, and an entry in ANSWER_SENDING is kept until the splitter has sent its answer.
     - bench ``test=link_reset``; message model
   * - DR-21
     - Message model: the device answers a configuration write with UR after the host took its CRS, and the host's retry matches the ANSWERED entry and is told Successful Completion.
     - serious
     - An ANSWERED entry keeps the device's status in 2 bits, and a retry that matches it is completed with that status, not forwarded, and frees the entry.
     - unit test request_path_tb (UR, CA and status 11); bench ``test=timers`` (random device status, checked on the retry); message model
   * - DR-22
     - Message model: the device resets twice in quick succession while a host MWr waits for a posted credit. The adapter's alignment word from the first round ends the device's second round, the MWr forwarded on the first round's credit fills the device's buffer, and the device's new word then sets the adapter's posted credit to 1 against a full buffer. Nothing in a word says which round it answers, and complete messages sent before a cancellation land after it.
     - serious
     - Each side keeps a 2-bit round number that no reset clears. Alignment requests and words carry it, and a word also echoes the last number received. A round ends, and credits are set, only on a word whose echo equals the side's own round number. A side in a round drops every message but alignment requests and words and forwards nothing new.
     - unit test device_path_tb (two device resets in quick succession); bench ``test=link_reset``; message model. The bench never resets the device in mid-traffic.
   * - DR-23
     - Pipeline model: a host completion with EP closes its tag while the rest of the read is still coming. The remaining completions are dropped, and once the tag is released and given to the next device read they are counted in that read, whose count and data are then wrong.
     - serious
     - A completion with UR or CA closes its tag at once, because it is the last of its request. A poisoned completion is counted like a good one and sets a poisoned bit in the tag's state word, which stays set until the tag is given out again. The tag closes when its count reaches zero or it times out and is released with status poisoned.
     - bench ``test=errors``; pipeline model
   * - DR-24
     - Pipeline model: a completion is decoded in the cycle in which its tag times out. If the release frees the tag in the next cycle and tag_alloc gives it out at once, the completion's write at H3 overwrites the new read's initial count.
     - serious
     - The release frees a tag no earlier than the cycle after it saw the close or timeout, tag_alloc sees the freed tag one cycle later, and a tag issue writes only in a cycle without an H3 write. A faster path needs an interlock.
     - bench ``test=errors``; pipeline model
   * - DR-25
     - Message model: the head tag waits out a lost completion while later host writes pass it, and its 6-bit posted-write stamp falls a whole count behind. Compared as equality or as "sent at least the stamp", the release waits for writes that have long gone, or for ever once writes stop.
     - serious
     - Stamps and counts are taken modulo 64, and a request or tag goes when (accepted - sent) mod 64 <= (accepted - stamp) mod 64. The left side is at most the posted queue's 8 headers and the few writes in decode, so the test never lets a request or tag go early, and after 64 or more later writes it is late only while writes accepted after the stamp are still queued.
     - unit tests completion_path_tb and request_path_tb (40 writes past a stamp); bench ``test=ordering``; message model
   * - DR-26
     - The host MRd now leaves with its tag issue instead of after the issue has been written to the tag state macro. The issue waits while H3 writes, so with completions of other tags arriving in every cycle the first completion of the new read can reach H2 before the write and count from the tag's old word.
     - serious
     - The issue waits in a holding register, and the H2 bypass takes the tag's word newest first: the H3 write of this cycle, the waiting issue, the word written in the cycle before, and the macro output.
     - unit test completion_path_tb; bench ``test=reassembly``; pipeline model
   * - DR-27
     - core_rst_n clears the adapter's round number, because no flop keeps its state through its own domain's reset. The adapter may then reuse a number that a device word still on its way echoes, and that stale word ends the new round.
     - moderate
     - After core_rst_n the adapter takes its number from the echo of the first alignment word that it receives, by a table that never gives 0, the echo, or the number that followed the echo before the reset. Open: core_rst_n asserted twice within one answer time of the device can still let a stale word end the round.
     - unit test device_path_tb (double core reset case); message model, which has the procedure and passes with any two resets except a second core_rst_n within the round of the first
   * - DR-28
     - An alignment round of the adapter cuts read data short. The device, still counting the read's words, takes the adapter's alignment request (frame 0011) for a data word with two credits, learns the new round number from the adapter's alignment word, and ignores every later request as a repeat, so it never cancels.
     - serious
     - Every round that the adapter starts itself opens with a flush word (an alignment word with echo valid 0 and the previous round number), which ends the unfinished message. A word with frame 1111 is an alignment word only when W[63:48] = 0xA11C, and filler words carry W zero, so a filler with all three credit bits is not taken for one.
     - unit test device_path_tb (link_rst_n during read data); bench ``test=link_reset``; the message model sends messages whole and does not cover it
   * - DR-29
     - The posted queue was planned with 64 rows of 256-bit payload (2 KB). In flops that is 16,384 flops, about a third of the block's 50,000 placed cells.
     - moderate
     - The queue holds 8 headers and 8 rows (256 bytes), which saves 14,336 flops. A host write over 256 bytes can then hold host_rx while the device has no posted credit, so the integration notes ask for a Max_Payload_Size Supported of 256 bytes or less.
     - bench ``test=ordering``
   * - DR-30
     - The plan gave every reassembly bank a one-row write holding register for the two rows that the aligner can owe in one cycle, taking them to be the last row of one completion and the first of the next. They are in fact consecutive rows of one tag, and the next completion's first row leaves at least a cycle later.
     - moderate
     - Two row registers at the aligner output replace the holding registers. The two rows of one cycle are in different banks, so both are written at once and ingress never stalls.
     - unit test completion_path_tb; bench ``test=workload`` at one beat per cycle
   * - DR-31
     - Lane words that arrive while a lane's own rx_fclk side is in reset are never written to its FIFO, so the core neither drops nor counts them, although the specification has lane words that arrive in link reset dropped and counted in LANE_DROP.
     - moderate
     - Each lane counts such words (frame bit or any data bit set) in a 3-bit Gray counter on its own rx_fclk that only core_rst_n clears, and the core adds the counts to LANE_DROP as they cross. A lane clock stopped across core_rst_n keeps its old count, so LANE_DROP can gain up to 7 counts a lane after that reset.
     - bench ``test=link_reset`` (two resets of 16 and 64 cycles, LANE_DROP equal to the non-zero lane words sent); unit test device_path_tb (exact count per lane)
   * - DR-32
     - An alignment round starts while a piece of a host write of several pieces is being sent. The piece is left unfinished and the device drops it, while the write's queued pieces are kept and sent after the round, so the device receives the write in part.
     - serious
     - A piece keeps its header and rows until link_tx reports that its last word has left the transmit FIFO. A round that cuts it, in link_tx or by emptying the FIFO at link_rst_n, makes it go again whole, ahead of the later pieces, and posted_sent is set back to match. A piece whose last word left in the few cycles before link_rst_n can reach the device twice (stated in the specification). The message model cuts messages at any word (see its notes).
     - bench ``test=link_reset`` (130-dword writes cut by the device's round and by link_rst_n after 4, 24, 27, 30 and 33 words of the middle piece); unit test request_path_tb; message model
   * - DR-33
     - The controller counts a configuration write as done once it has taken its CRS, and a read once its own completion timeout has passed, but their timer entries stay held (CRS_SENT and ANSWERED, or until the next alignment round). A burst of host reads within the credit limit of TIMER_COUNT + 8 can then fill the non-posted queue and stop host_rx with completions and posted writes behind it, the DR-04 case.
     - serious
     - A full non-posted queue that cannot move (no free timer entry, or the link down) never holds host_rx: an MRd then gets CA at once and a configuration write CRS, both counted in NP_REFUSED. A full queue whose head can still take a timer holds the next read only until the head leaves. A read that was sent toward the queue while it could move, and finds a round started before it entered, waits in host_rx_decode until the round ends.
     - bench ``test=timers`` (six entries held, 24 requests, host_rx never held over 16 cycles, NP_REFUSED 6); unit tests host_rx_decode_tb, config_shadow_tb, request_path_tb
   * - DR-34
     - Message model: core_rst_n and then two device resets within one answer time of the device. The adapter takes 3 from the device's first word and moves on to 0 on the request of the second reset, and the device's answer to the adapter's flush word of number 0 then echoes 0 and ends the adapter's new round. The adapter forwards a configuration write, its old request of number 1 then starts a round at the device, and the device drops the write while nothing cancels it at the adapter.
     - moderate
     - None (open). The specification states it as a limit. The round numbers keep stale words apart for at most two resets, of either side, within one answer time of the device, and with three a request can be lost until the next round. A 3-bit number or a flush word that sets no echo fails with three resets in other ways.
     - message model (passes with any two resets, finds this with three)
   * - DR-35
     - Pipeline model: a tag issue waits in its holding register while H3 writes, and its MRd has already left. A fast host answers, and the new read's first completion takes the initial count from the holding register in H2 and writes its count at H3 while the issue still waits. The issue is then written and puts the initial count back, so the read's next completion is judged against the full size and fails the read with status 01.
     - moderate
     - When H3 writes the word of the tag whose issue waits, the issue is dropped. That word was built from the holding register and already holds the issue's start address and total bytes with the newer count.
     - unit test completion_path_tb (fast host during a run of eight tags' completions); pipeline model
   * - DR-36
     - Pipeline model: a tag times out on the fourth tick, which can be only 3/4 of CPL_TIMEOUT after its MRd, while host completions are assumed to arrive within CPL_TIMEOUT. With all 64 tags in use, tag_alloc gives the timed-out tag to the next read a few cycles after its release, and a late completion of the first read is taken for the new read and fails it.
     - serious
     - A tag times out on the fifth tick, between all of CPL_TIMEOUT and 5/4 of it, so a completion within CPL_TIMEOUT of its tag being given out is decoded before its tag's timeout. Tag allocation after core_rst_n waits five ticks as well.
     - unit test completion_path_tb (answer at 0.8 CPL_TIMEOUT with every tag in use); pipeline model
   * - DR-37
     - Found while fixing DR-32: while link_rst_n holds the adapter's lanes in reset they send idle words (frame 0000, data zero), and a device in the middle of a forwarded request counts them as its payload. A piece cut at the pins is therefore completed with zeros and written before the flush word arrives, and a configuration write cut after its first word becomes a write of 0 to register 0 of its function.
     - moderate
     - Fixed in release 1.3 by DR-57: the lanes send filler words in reset and wherever idle words went before, and the device skips them, so the cut piece stays unfinished until the flush word.
     - device model's cut-message check in every run (DR-57)
   * - DR-38
     - Message model, after the DR-32 fix: the device loses lane alignment and starts a round of its own, and drops the pieces that the adapter sends before the device's alignment request reaches it. The adapter has seen those pieces leave the transmit FIFO and does not send them again, so the write reaches the device in part. A device reset does the same, where the loss is expected.
     - moderate
     - None (open). The adapter would need the device to acknowledge each piece (for example by its posted credit return) to know which to send again, which changes the link protocol. The specification states the limit.
     - message model (the case is left out of the checked rules, as its notes say)
   * - DR-39
     - Bench, after the DR-31 fix: core_rst_n falls on the last rx_fclk edge of a lane whose clock then stops. The lane's own copy of the reset is caught only when the clock returns, while the core has already reset its read side, and after the core reset its synchronizer takes the stopped lane's leftover alive level for a toggle. The two pointers then disagree, and the lane gives stale words until the next link_rst_n.
     - moderate
     - Fixed in release 1.2, as a functional ECO on release 1.1's layout (patch ``eco/lane_start.patch``). The core counts a lane as running only from the fifth alive edge after its own reset, and on each edge before that takes up the lane's write pointer again, so a late reset of the write side comes before the lane is read. Release 1.1 keeps the fault, and its integration notes ask that every rx_fclk run for three of its edges after core_rst_n falls.
     - bench ``+test=lane_stop +then=lane_stop_edge`` in the ECO's twelve runs (fails on release 1.1's RTL, passes on the patched copy); unit test ``tests/cases/eco/link_rx_lane_start_tb.sv`` by ``make eco-unit`` (reset on the last edge, on the first edge after the clock returns, clock stopped long, clock back only with link_rst_n; fails on the released RTL); lane margin test ``tests/cases/eco/link_rx_lane_margin_tb.sv`` by ``make lane-margin``, whose synchronizers can each resolve a change one edge late (100 random stop-and-reset cases at 0.9412 ns and at 0.8421 ns; passes with the fifth edge and gives stale words with a copy that starts on the fourth)
   * - DR-40
     - Lane margin test with late-resolving synchronizers, on release 1.2's RTL: the flushes before a lane's late reset leave the core's read pointer at a write pointer from before the reset. For about three lane cycles after its reset the write side compares its new pointer with that old value, and where they are 8 apart it takes the FIFO for full and drops one word. A flush that moves the read pointer by several Gray bits at once, caught halfway by the write side, does the same. The drop is counted in LANE_DROP and starts a hunt.
     - minor
     - None (open). The receiver is hunting after every reset and discards the words before the alignment word, so no data is lost, but LANE_DROP can count words that the device sent while no message was open. Seen in 1 to 8 words in most runs of the test with late resolution and in about one case in a hundred with ideal synchronizers.
     - ``make lane-margin-strict`` (the same runs, counting words lost at a lane's start as failures), which fails on release 1.2's RTL and on release 2.0's
   * - DR-41
     - Fast grade: after core_rst_n the registers are at their reset values, so tag allocation waits 81,920 core cycles, 69.0 us at 1.1875 GHz against 77.1 us at 1.0625 GHz. A host whose completion time is between the two, served correctly by release 1.2 at reset values, can see a late completion of a read from before the reset taken for a new read on the fast grade.
     - moderate
     - Fixed in release 2.1 as a metal-only ECO on the fast grade's base with spare cells (patch ``eco/fast_reset_values.patch``): CPL_TIMEOUT resets to 73,248 and CRS_THRESHOLD to 18,312 in that grade, so the wait is 91,560 cycles (77.1 us) and CRS comes after 15.4 us. Ten register bits go from 0 to 1 in reset, each made by an OR2, or an inverter and a NAND2, from the spares. Release 2.0 keeps the fault, and its integration notes ask for a completion time under 69.0 us.
     - unit test ``tests/cases/eco/reset_values_tb.sv`` by ``make spare-eco-unit`` (reset values through AHB, the wait of 91,568 edges and a CRS at 18,312 cycles; fails on release 2.0's RTL); bench ``+test=core_reset +then=reset_values`` and ``+test=registers`` with ``+grade=fast`` in the ECO's runs, on the RTL and in gate simulation of the ECO's netlist; the ECO's sign-off (frozen base, equivalence with the resynthesized patched RTL)
   * - DR-42
     - Spare plan with one OR2 and one AND2 in a group: the ten DR-41 bits lie within 9 um of each other, and at one OR2 a group the fourth to tenth bits reach groups 35 to 60 um away, where the wire adds delay on the register write path and the reset copies run across the west strip.
     - minor
     - Two OR2 and two AND2 in every group, and the ECO stage may also take an inverter and a NAND2 or NOR2 where the reset copy near the spare has the other polarity, so one group takes up to four reset-value bits. The DR-41 bits take three groups, the farthest spare 37 um from its register.
     - ECO report (``build/spare-eco/eco_report.txt``) and the ECO's slack in its sign-off
   * - DR-43
     - Spare plan: the metal-only ECO reroutes its touched nets on the routed base, and the router also moves neighbouring wires and clock trunks when it clears its own violations, whatever their wire type. [frozen] clock_tree and the nets_rerouted goal would then fail, and the base layers would no longer be those of the made wafers in a real flow.
     - serious
     - The ECO routes the touched nets in a scratch session from the patched DEF in which every other net is held as special wiring, and splices only the routed nets back into the patched DEF. The final DEF differs from the base's in those nets alone.
     - ECO sign-off: frozen base_layers, placement, clock_tree and the layers M8, V8 and M9, and the goal nets_rerouted at most 31
   * - DR-44
     - Spare plan: a spare flop set dont_touch stops the tree builder, and spare tie nets left free can be buffered by repair, after which the spares connect to cells that are not spares and a later ECO must untie through them.
     - minor
     - The gates, tie cells and tie nets are set dont_touch. The flop is left free with its clock tied low, so that it is no sink of any tree and nothing repairs it.
     - spare report on the base (``make spare-report``: every idle spare connects only to its own group's tie net)
   * - DR-45
     - Compact derivative with release 1.2's floorplan scaled to 65% and height over width 1.50: the middle band is 81 um and the west strip 26 um, and the placement stage's global route overflows by 301 tracks, against 12 on release 1.2's outline.
     - serious
     - Height over width 1.55, the top of the chip's range, for a band of 85 um (1.45 gave 1,125 tracks and 1.55 gave 255), and the buffers at the bank pins in the bank strips (DR-46): 143 tracks at that stage, 42 after the clock tree, and the router clean.
     - runs r21 (placement trials) and r23 (global route and router of the whole layout)
   * - DR-46
     - Compact derivative: the buffers that repair puts on a bank macro's nets are legalized into the west strip, because the pin channels have no rows, and their wires cross bank 0 on M6 twice. Of the 262 nets over capacity at the west strip's edge, 86 are bank 0's write data.
     - moderate
     - Every buffer and inverter on a bank pin joins the bank strip of its half after each repair (``bank_strip_repair``), so its wire runs up the channel.
     - run r21: overflow at the strip's edge (x 20 to 30 um) from 148 to 31 tracks
   * - DR-47
     - Compact derivative, first layout: 59,196 placed cells, of which 954 are spares, so 58,242 against release 1.2's 57,501, with 3,588 hold buffers and 5,306 repair buffers. 629 of the hold buffers feed the bank write data, against 374 in release 1.2.
     - moderate
     - The causes were traced (buffer trace). Hold repair at the clock and global route stages pads only ends that miss the margin (``hold_missed_only``), and timing-driven placement keeps none of its own buffering (``place_keep_resize 0``), from which most repair buffers came.
     - runs r24 and r25: hold and repair buffers by stage, and the sign-off goal placed_cells at most 58,959 with the 1,458 spares
   * - DR-48
     - Spare plan of release 2.1 on the compact core: after one fix of DR-41's size has taken the spares nearest to it, the nearest OR2 is 55.7 um away beside the band's south-east corner (22 um grid). Release 2.1's base gives 64.4 um by the same measure.
     - moderate
     - An 18 um grid (81 groups, 1,458 spares), and the spare report judges the reach after such a fix at every group against 40 um.
     - ``make compact-spare-report`` (36.4 um in r23); its bad input ``fix_hole.def`` in CI
   * - DR-49
     - Compact derivative with chained spare flops: hold repair and repair put buffers and inverters on the scan link after a spare flop, and a rule that wants the flop's QN on the next SI directly fails nine spare flops that are correctly chained.
     - minor
     - The spare report follows buffers and inverters from QN to the next scan input or scan_out, and still fails a QN that reaches any other input.
     - ``make compact-spare-report`` (81 of 81 flops chained in r23); bad input ``chain_qn_logic.def`` in CI
   * - DR-50
     - Release 2.1's target ended after its first run for want of release 1.2's DEF, the [frozen] start, and needed an edit and a second run.
     - moderate
     - ``make release-3.0`` builds release 1.2's final DEF before the derivative's sign-off and stops at the first check that fails.
     - ``make release-3.0`` from a clean checkout (run r24)
   * - DR-51
     - Compact derivative with the SRAM clock gates hung 40 ps ahead of the registers' mean latency, to cut the hold buffers at the bank inputs: on the routed layout the north macros and the staging memory arrive up to 90 ps ahead of the latest register, and clk_core's skew with the 13 macro pins is 116 ps against 80 ps.
     - serious
     - The gates stay at the registers' mean latency. The cause, a gate's latency that moves in steps of a tree level and an estimate 40 ps late for the north macros' clock wire, stays open, and so do the hold buffers that it costs.
     - own clock report on run r24 (failed) and run r25
   * - DR-52
     - Compact derivative at 1.0625 GHz: the clock stage hangs each receive lane's capture flops on a leaf of their own, and on the compact outline lane 0's came 68.8 ps below the mean of the lane's port registers, against sign-off's 62.5 ps (5% of the lane period). Release 1.2's layout had the same structure with less spread.
     - moderate
     - As in the fast grade, each capture leaf is held within 70 ps of its lane's leaves at the clock stage (``capture_mean_window``).
     - run r25's sign-off (clocks, port_skew failed) and run r26's
   * - DR-53
     - Ports, device writes and completions staged while host_tx_ready is low half the time, link_rst_n, and host_tx draining during the round: the alignment word gives 256 free rows and the next credit-return word one row more, so the device holds 257 row credits. The owed counters were loaded at the word with the free pulses of that cycle, which the free space already counted.
     - serious
     - The alignment word gives the free space and clears every credit owed, so space freed before it is never returned again.
     - bench ``+then=credit_round`` in the link_reset run, and the device model's credit bounds in every run
   * - DR-54
     - Ports, six forwarded configuration writes answered while host_tx_ready is held low for 4,000 cycles: one timer entry stays in ANSWER_SENDING for good, a later round never gets cancel_done_timers, and the link stays down. The splitter named the answer's entry from a register that the next message's first beat reloads on the edge that takes the answer's last beat.
     - serious
     - The entry is registered together with the answer's end.
     - bench ``+then=entry_stall`` in the timers run
   * - DR-55
     - Ports, 16 forwarded requests answered while link_rst_n makes the receiver hunt: a lane FIFO overflows while hunting, the word that locks in that cycle (the device's one answer) is discarded and no loss is raised, and the adapter repeats a request that the device ignores, so the round never ends. A lost answer had no recovery at all.
     - serious
     - An overflow while hunting is a loss of alignment (the first of each hunt). An answer timer of 1,360 core cycles in every round starts a new round of the adapter's own when the answering word does not come; the device answers within 512 link cycles, and an expiry with the answer still on its way counts as a reset in the limit of resets in quick succession.
     - bench ``+then=lost_answer`` in the reset_sweep run; message model with a lost alignment word and the timer (deadlock without it)
   * - DR-56
     - Ports, release 1.2's clocks, a 130-dword host write and link_rst_n in the cycle after its last beat: the round ends while the request path is still inside the cut piece, whose last word link_tx then drops, so the piece is never reported out or rewound and the posted path stops.
     - serious
     - The request path stops and points back at the oldest queued piece in every cycle of a round, whatever state it is in, so the cut piece goes again whole after any round.
     - bench ``+then=cut_round`` in the link_reset run
   * - DR-57
     - Ports, link_rst_n or core_rst_n while read data or a forwarded request is on the transmit lanes: the idle words sent in reset and ahead of the flush word complete the message at the device, which writes zeros or takes the read as good. This is also DR-37.
     - serious
     - The adapter sends filler words (frame 1000) wherever it sent idle words, and its lane flops reset to a filler word, so a frame of 0000 is always a message word and a cut message stays unfinished until the alignment word. The link format and the device's rules change with it.
     - device model's cut-message check in every run; bench cases cut_read_round and cut_piece_core in the link_reset and core_reset runs; unit test device_path_tb
   * - DR-58
     - Ports, a controller within its non-posted limit of TIMER_COUNT plus 8, with posted writes in between: an MRd is refused with CA, because the head being sent counts in the queue and holds a timer entry as well.
     - moderate
     - A head that is being sent is not counted among the 8 requests that wait.
     - bench ``+then=np_limit`` in the ordering run
   * - DR-59
     - Ports, an AHB shadow write held in the core behind host requests, then hresetn alone and a new transfer: the old access's end acknowledges the new transfer with OKAY, and the new transfer is never carried out.
     - moderate
     - Only an access taken after the last hresetn is acknowledged, and a transfer started after the reset is taken once the old access has ended.
     - bench ``+then=ahb_reset_next`` in the ahb_reset run
   * - DR-60
     - Ports, a configuration write answered after CRS, then another write of other data to the same register: the second write is answered with the first one's status and never forwarded, so the device and the shadow disagree.
     - serious
     - A retry matches only with equal data and first byte enables, kept in each entry.
     - bench ``+then=cfg_retry_data`` in the timers run
   * - DR-61
     - Ports, CPL_TIMEOUT lowered while a read is out, or written at once after core_rst_n: the running timeouts and the wait after the reset follow the new value, so a read times out early and the first MRd after a reset comes after 5,008 cycles.
     - moderate
     - The prescaler period is taken into force only while no tag is out, and no tag is given out while a new value waits; reset loads the reset value. A write while tags are out delays tag allocation until they end.
     - bench cases cpl_timeout_write in the errors run and reset_values
   * - DR-62
     - Ports, a configuration request to function 2 to 7: the UR completion's completer ID adds only bit 0 of the function number.
     - minor
     - The whole function number reaches the completion.
     - bench ``+then=ur_function`` in the config run, and the host model's check of every UR completer ID
