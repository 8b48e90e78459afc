Perentie-PSA design review
==========================

The plan was reviewed against the statement of work by working concrete
cases through it. Each row gives the failing case found in the plan, its
severity, the fix that the specification now carries, and the bench run or
flow run that covers it. Bench runs are named by their plusargs. Rows
DR-14 to DR-19 come from a second reading of the plan.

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
     - A timeout for each tag; error status, poison and timeout close the tag as failed with the status in the frame bits; completions for tags not outstanding are dropped and counted; allocation waits out the timeout after core_rst_n.
     - bench ``test=errors``, ``test=reset_core``
   * - DR-07
     - link_rst_n alone: no new alignment, credits leak, and a stopped rx_fclk leaves a random write pointer that the core reads as words.
     - serious
     - Alignment round after either side's reset; partial messages discarded; a lane is read only after its clock is seen running and its reset is done.
     - bench ``test=reset_link``, ``test=lane_stop``; four-state simulation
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
     - bench ``test=reset_link``, ``test=reset_core``; message model
   * - DR-18
     - Restoring full credits at alignment overflows a staging memory that still holds data.
     - serious
     - The alignment word carries only the free space.
     - bench ``test=reset_link``; message model
   * - DR-19
     - A crossing bound of one destination period lets Gray pointer bits from clk_core arrive out of order.
     - moderate
     - Gray pointer paths are bounded below one source period less the skew.
     - constraints; sign-off timing
