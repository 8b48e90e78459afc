Perentie-PSA verification plan
==============================

Perentie-PSA is verified at its ports. The testbench drives ``perentie_psa``
through models of the host controller, the emulated device behind the lanes
and an AHB master, and checks what leaves the block against the reference
model of the registers, the shadow and the TLP and link formats. Its twelve
runs are named by their plusargs (``test=workload`` and so on). Unit tests
take one unit or a group of units in Verilator, and the two Murphi models
(*Protocol models*) check the link messages and the reassembly tag pipeline
over every interleaving within small bounds. The layout is judged by the
sign-off command and by our own checks.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - part
     - what it is
     - run by
   * - bench
     - the top with host, device and AHB models and the reference model, twelve runs
     - ``make bench``, CI, sign-off on the RTL and on both netlists
   * - unit tests
     - ahb_slave, completion_path, config_shadow, device_path, host_rx_decode, host_tx_mux, the macro models and request_path, each against its own models
     - ``make unit``, CI
   * - protocol models
     - ``link_messages`` (host, adapter and device over the link) and ``tag_pipeline`` (the tag state pipeline cycle by cycle)
     - ``make model``, outside CI
   * - own checks
     - layout, timing dumps, four-state and scan simulations
     - make targets, some in CI (see *Own checks*)

In the tables below, covered means that we read a check that fails when the
requirement is broken. Partly and not covered give what is missing. Rows name the review rows of
*Perentie-PSA design review* that they cover.

Host receive
------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - HR-01
     - host_rx takes one beat per cycle with every stage free
     - ``test=workload`` (FIGURE cpl_beats_per_kcycle, goal 1000); host_rx_decode_tb (300 TLPs back to back)
     - covered
   * - HR-02
     - Each TLP class of the interface's host_rx table goes where it should. Dropped TLPs count in UNSUPPORTED at decode and UR answers when they are sent, also both in one cycle
     - ``test=config`` (eight UR kinds, five dropped kinds, messages, UR answers beside dropped messages); host_rx_decode_tb (random TLPs to every destination, drop count); ahb_slave_tb (both sources in one cycle)
     - covered
   * - HR-03
     - A UR request longer than one beat passes only its first beat on
     - every UR request in the bench and the unit tests fits in one beat
     - not covered
   * - HR-04
     - host_rx_ready falls only when the stage that the next TLP needs is full, with a one-beat skid
     - host_rx_decode_tb (random ready on every destination, every beat compared); ``test=ordering`` (posted queue full while completions flow)
     - covered
   * - HR-05
     - posted_accepted counts each host MWr once, modulo 64
     - host_rx_decode_tb
     - covered

Configuration shadow
--------------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - CF-01
     - CfgRd0 and CfgWr0 to function 0 or 1: data from the shadow, CRS before SHADOW_LOADED, CA on a double-bit error (DR-09)
     - ``test=config``; config_shadow_tb
     - covered
   * - CF-02
     - A configuration read takes at most 8 core cycles without contention (DR-13)
     - the host model fails any uncontended read over 8 cycles, in every run on the RTL and in gate simulation; FIGURE cfg_read_cycles (goal 8); config_shadow_tb (4 in the shadow); host_rx_decode_tb (2 to the shadow)
     - covered
   * - CF-03
     - Host writes merge under the byte enables and the write mask, and a word with no mask entry keeps its value. AHB writes change every bit
     - ``test=config`` (masks on part of a word, a whole word, function 1, an entry without its valid bit); config_shadow_tb
     - covered
   * - CF-04
     - Several mask entries on one word are ORed
     - no case gives one word two entries
     - not covered
   * - CF-05
     - Device Capabilities 2 reads with bits 4:0 set for the host and as stored for AHB, and follows PCIE_CAP_OFFSET
     - ``test=config`` (offset moved); config_shadow_tb
     - covered
   * - CF-06
     - Single-bit errors are corrected and counted, and double-bit errors counted with ECC_FATAL sticky until written with 1. A read writes nothing back. A partial write to a double-bit word is answered CA and not forwarded, and a full write replaces it. AHB reads are corrected, answered OKAY and counted
     - ``test=config`` (a single-bit error at each of the 39 positions, read by host and AHB; double-bit reads and writes); config_shadow_tb; ahb_slave_tb (sticky bit)
     - covered
   * - CF-07
     - ECC_INJECT applies to the next AHB write to the shadow and then clears. An index of 39 or more flips nothing
     - ``test=config`` and ahb_slave_tb for the first part; no case writes an index above 38
     - partly
   * - CF-08
     - IO, atomic, locked and reserved requests, and other functions, get UR, also before SHADOW_LOADED
     - ``test=config`` and config_shadow_tb, after loading only
     - partly
   * - CF-09
     - When host and AHB meet on one word in one cycle, the host goes first and AHB sees its result. AHB waits while a host request is offered
     - ``test=ahb_reset`` runs host reads beside AHB writes, but the model takes either value there and no case aims at one cycle
     - not covered
   * - CF-10
     - The check-bit table of the specification
     - not visible at the ports, since any SEC-DED code passes every test
     - not covered

Non-posted requests and timers
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - NP-01
     - A request that finds no free timer entry waits in the queue of 8 while completions and posted writes pass (DR-04)
     - ``test=timers`` (TIMER_COUNT + 8 host reads outstanding while host writes and read data flow)
     - covered
   * - NP-02
     - Within the credit limit of TIMER_COUNT + 8 no request is refused while no entry is held for a request that the controller no longer counts
     - ``test=timers`` (all 24 reads answered with data)
     - covered
   * - NP-03
     - A full queue that cannot move answers an MRd with CA and a configuration write with CRS at once, counts NP_REFUSED and does not hold host_rx; timer entries held for requests that the controller no longer counts, with a burst of host reads (DR-33)
     - ``test=timers`` (six entries held, then 24 requests 8 cycles apart with completions and host writes behind them; host_rx never held over 16 cycles, NP_REFUSED 6)
     - covered
   * - NP-04
     - CRS at CRS_THRESHOLD counted from the first word sent, decided at the transmit grant, one completion per request (DR-08)
     - ``test=timers`` (every entry answered 48 cycles before and 8 after the threshold, host_tx_ready held across the expiry, random ready; the host model checks the CRS time within 8 cycles early and 16 late); request_path_tb; link model
     - covered
   * - NP-05
     - A retry gets CRS while its original is PENDING, CRS_WANTED, CRS_SENT or CANCEL_WANTED, and the device's status (11 as CA) once the original is ANSWERED, which frees the entry. Another function or requester makes a new request. An ANSWERED entry frees itself after CPL_TIMEOUT (DR-21)
     - ``test=timers`` (random device status in the sweep after the threshold, writes beside each answered entry, the expiry); request_path_tb (UR, CA and 11); link model
     - covered
   * - NP-06
     - A write that matches an entry in ANSWER_SENDING is a new request
     - link model only
     - partly
   * - NP-07
     - CPL_TIMEOUT and CRS_THRESHOLD are taken when a countdown starts
     - no case writes them while a countdown runs
     - not covered
   * - NP-08
     - With the link down, a configuration write that matches nothing gets CRS at once and an MRd waits. Nothing leaves the queues while link_up is low or a round runs
     - ``test=lane_stop``; the device model fails a request forwarded before its round ended, in every run; request_path_tb
     - covered
   * - NP-09
     - A round completes PENDING and CRS_WANTED entries with CA or CRS, frees CRS_SENT and ANSWERED entries without a completion and keeps ANSWER_SENDING (DR-20)
     - ``test=link_reset`` (a read and a configuration write held across each reset); request_path_tb; link model
     - covered
   * - NP-10
     - Host memory reads never get CRS
     - every host read in the bench allows only its data, or CA once cancelled
     - covered

Host posted writes
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - PW-01
     - Host writes leave as pieces of at most 64 dwords with the interface's byte enables, each taking one posted credit, and with a 4-dword header only at or above 4 GB
     - ``test=ordering`` (writes of 65, 130 and 128 dwords, one above 4 GB; the device model compares each piece's address, length, enables and data); request_path_tb (800-byte write, a one-dword last piece)
     - covered
   * - PW-02
     - A write of up to 256 bytes waits whole without a credit, and host_rx_ready falls for the next MWr only when the 8 headers or 8 rows are used. A longer write holds host_rx (DR-14, DR-29)
     - ``test=ordering`` (queue filled by headers and by rows, a 520-byte write)
     - covered
   * - PW-03
     - Posted credits come from the device's alignment word and credit returns and are never exceeded; queued pieces are kept through a round
     - the device model fails an MWr without a credit, in every run; ``test=link_reset``; device_path_tb (two device resets)
     - covered
   * - PW-04
     - Posted credit counts up to 255
     - the device model's buffer holds 8
     - not covered
   * - PW-05
     - A piece cut by a round, in link_tx or at the pins by link_rst_n, is sent again whole ahead of the later pieces (DR-32)
     - ``test=link_reset`` (130-dword writes, the middle piece cut by the device's round and by link_rst_n after 4, 24, 27, 30 and 33 of its words); request_path_tb; link model
     - covered
   * - PW-06
     - A piece whose last word left the transmit FIFO just before link_rst_n reaches the device once more, whole
     - no case aims at those cycles
     - not covered

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - OR-01
     - A device read never passes an earlier device write (DR-02)
     - ``test=ordering`` (host_tx held); device_path_tb; link model
     - covered
   * - OR-02
     - A host MRd or forwarded configuration write never passes a host MWr decoded before it (DR-25)
     - request_path_tb (write before read, a read waiting while 40 writes pass); link model. The device model does not compare the order.
     - covered
   * - OR-03
     - Read data never passes a host write accepted before its closing completion, with stamps taken modulo 64 (DR-16, DR-25)
     - the device model fails read data ahead of such a write, in every run; ``test=ordering``; completion_path_tb (40 writes past a stamp); link model
     - covered
   * - OR-04
     - Completions of one request leave in address order, and host writes in order
     - host model (byte count and address of each completion); device model (pieces in order)
     - covered
   * - OR-05
     - Device completions and writes leave host_tx in arrival order
     - the host model takes device writes in order, but a completion is not compared with a write
     - partly

Reassembly and tags
-------------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - TG-01
     - Rows are placed by host address and banks rotated by tag, so 64 and 128-byte splits share no row. A reused tag holds only new data (DR-01, DR-05, DR-15)
     - ``test=reassembly`` (unaligned 512-byte reads split at 64 and 128 bytes, 72 reads in a row, 64 reads on rows of equal offset); completion_path_tb; macro_models_tb
     - covered
   * - TG-02
     - A completion is taken only for an open tag with tag bits 9:6 zero. Others are dropped and counted in CPL_DROP, also after the tag timed out and was freed
     - ``test=errors`` (late completion of a timed-out tag, a second copy, a tag with bit 6 set); ``test=core_reset`` (completions from before the reset); ``test=registers``; completion_path_tb
     - covered
   * - TG-03
     - A read leaves with status 01 for UR or CA, 10 for poison and 11 for a timeout, in the specification's order. Poisoned rows are sent, and later completions of a failed read are dropped (DR-06, DR-23)
     - ``test=errors`` (UR, CA, poison, poison then UR, lost, poison then lost, a poisoned head with every tag busy); completion_path_tb; pipeline model
     - covered
   * - TG-04
     - Status 01 for a completion without data or with a Byte Count other than the remaining bytes, and data past the tag's window discarded
     - no case sends such a completion
     - not covered
   * - TG-05
     - A tag times out between C + 1 and 5C/4 cycles after its MRd (C is CPL_TIMEOUT rounded down to a multiple of 4, at least 4), so a completion within CPL_TIMEOUT is taken (DR-36)
     - completion_path_tb (answer at 0.8 CPL_TIMEOUT with every tag in use); ``test=errors`` (lost completion), where the device model still allows a timeout from 3/4 CPL_TIMEOUT less 64 cycles; no case for a value that is not a multiple of 4
     - partly
   * - TG-06
     - No tag is given out for five ticks after core_rst_n
     - completion_path_tb; ``test=core_reset`` only reports the delay
     - covered
   * - TG-07
     - Back-to-back completions of one tag, the H2 bypass, the waiting tag issue dropped when H3 writes its tag, a completion in H2 at the timeout tick (DR-24, DR-26, DR-35)
     - completion_path_tb (a fast host during eight tags' completions); pipeline model; ``test=workload`` and ``test=reassembly`` at one beat per cycle
     - covered
   * - TG-08
     - A completion right behind the one that closes its tag is dropped and counted
     - ``test=errors``; completion_path_tb (behind a CA)
     - covered
   * - TG-09
     - Release in tag order, from the first to the last row touched, with the status in the first word
     - the device model checks each read's status and bytes, in every run
     - covered
   * - TG-10
     - Device reads of up to 4 KB are cut at 512-byte boundaries, one tag each in order. Each MRd carries REQ_ID and the next tag, with a 4-dword header only above 4 GB. A zero-length read leaves as a zero-length MRd
     - the host model checks every MRd, in every run; ``test=reassembly`` (every byte enable of a dword read, zero-length); completion_path_tb (1024-dword reads)
     - covered
   * - TG-11
     - A round cancels busy tags, which stay open for their completions and are freed unsent. A read message being sent is dropped, and later messages start at their first row
     - completion_path_tb; ``test=link_reset`` (read data cut at words 3, 17, 40 and 63); device_path_tb
     - covered

Device messages and host transmit
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - DM-01
     - Device completions are cut at 128-byte boundaries, UR and CA leave as Cpl, and status 11 leaves as CA. Completer ID, byte count, lower address, TC and attributes come from the request
     - ``test=errors`` (UR, CA, 11, and 24 reads with random fields, a third of them with a random status); device_path_tb
     - covered
   * - DM-02
     - Device writes cut at every Max_Payload_Size boundary of MAX_PAYLOAD, with code 3 taken as 512 bytes
     - ``test=registers`` (each code); ``test=ordering``
     - covered
   * - DM-03
     - A device completion for no live entry, an old generation or an entry in CANCEL_WANTED is dropped and counted in DEV_CPL_DROP (DR-08)
     - ``test=errors`` and ``test=registers`` (stray completions); ``test=link_reset`` (an answer from before the round); request_path_tb; device_path_tb; link model (an answer while the cancellation waits)
     - covered
   * - DM-04
     - A device completion with Successful Completion and no data for a host read leaves as CA
     - the device model always answers a read with its data
     - not covered
   * - DM-05
     - A 4 KB device completion (1024 dwords, length bit 10 set)
     - the largest host read in the bench is 512 dwords
     - not covered
   * - DM-06
     - Staging credits are returned as space is freed and never exceed 256 rows, 16 headers and 8 requests, and an alignment word gives the free space (DR-18)
     - the device model fails credits beyond the buffers, in every run; device_path_tb (credits after each reset case)
     - covered
   * - DM-07
     - host_tx: whole TLPs in fixed priority, one beat per cycle, stable while stalled, keep all ones but on the last beat
     - host_tx_mux_tb; the host model, in every run
     - covered

Link
----

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - LK-01
     - Every message to the device has the interface's format: credit return, request headers, alignment request and word with their reserved bits, read data frame bits
     - the device model parses every word, in every run; device_path_tb (alignment fields)
     - covered
   * - LK-02
     - 8 idle words ahead of each alignment word of the adapter
     - neither the device model nor device_path_tb counts them
     - not covered
   * - LK-03
     - Round numbers and echoes keep the rules of the specification. Every round of our own opens with the flush word, a round ends only on its own echo, and credits come from the last such word (DR-17, DR-18, DR-22, DR-28)
     - the device model (a flush word first after every reset of the block, no request before the round ends, no MWr beyond the credits), in every run; device_path_tb (power-up, link_rst_n in read data, two device resets, a device reset with a forwarded write, overlapping resets); link model
     - covered
   * - LK-04
     - Our alignment request is repeated every 340 core cycles until the round ends
     - no case loses a request, and no check times the repeats
     - not covered
   * - LK-05
     - After core_rst_n the round number is taken from the echo of the first word, by the table (DR-27)
     - device_path_tb (power-up, two core resets close together); link model
     - covered
   * - LK-06
     - A device reset in mid-traffic
     - device_path_tb only; the bench never resets the device
     - partly
   * - LK-07
     - Lanes align on their own parts of the alignment word with up to three words of skew, and a loss of alignment starts a round
     - ``test=link_reset`` (lane 2 three words late); ``test=lane_stop`` (lane 0 late, then early)
     - covered
   * - LK-08
     - A lane is read only after its clock is seen running and its reset released, so a stopped lane gives no words and the link stays down (DR-07)
     - ``test=lane_stop`` (rx_fclk[2] stopped after reset, rx_fclk[0] stopped across core resets, LINK_UP read); four-state run
     - covered
   * - LK-09
     - Device messages that arrive in a round are dropped, and messages complete in staging before it are sent
     - device_path_tb (a staged write kept across link_rst_n); ``test=link_reset`` (a staged device write)
     - covered
   * - LK-10
     - LANE_DROP counts words dropped while hunting and by a full lane FIFO, at most once per cycle
     - ``test=link_reset`` checks only that it counts after a link reset; ahb_slave_tb (saturation)
     - partly
   * - LK-11
     - Lane words that arrive while their lane's rx_fclk side is in reset are counted in LANE_DROP (DR-31)
     - ``test=link_reset`` (resets of 16 and 64 cycles with random lane words, LANE_DROP equal to the non-zero lane words); device_path_tb
     - covered
   * - LK-12
     - Filler words fill gaps inside a message and idle words gaps between them. A sustained run of 512-byte aligned reads takes 64 link words each (DR-03, DR-15)
     - ``test=workload`` (FIGURE tx_cycles_per_cpl, goal 64); ``test=reassembly``; device_path_tb (16 rows in 64 words)
     - covered
   * - LK-13
     - Transmit priority: an owed alignment word, then forwarded requests with posted first, read data, credit returns
     - no case aims at it
     - not covered
   * - LK-14
     - In a round link_tx drops what is offered and sends no credit return, and the credits owed come back as free space
     - device_path_tb (credits after each reset case); the device model's credit checks at the end of every run
     - covered

Registers and AHB
-----------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - RG-01
     - Reset values, reads and writes and read-only bits follow the register table. Offsets without a register read 0 and ignore writes
     - ``test=registers``; ahb_slave_tb
     - covered
   * - RG-02
     - Only aligned 32-bit transfers in the map are taken, and any other gets ERROR in two cycles and has no effect
     - ``test=registers``; ahb_slave_tb
     - covered
   * - RG-03
     - Counters saturate at 0xFFFF and clear on a write of any value
     - ``test=registers`` (UNSUPPORTED past 0xFFFF); ahb_slave_tb
     - covered
   * - RG-04
     - A clear wins over an increment in the same cycle
     - no case aims at it
     - not covered
   * - RG-05
     - REQ_ID reaches completer and requester IDs, and STATUS shows LINK_UP and SHADOW_LOADED
     - ``test=registers``; the host model, in every run; ``test=lane_stop``
     - covered

Resets
------

The bench's reset pulses last the minimum length of *Perentie-PSA
specification*, section Resets, plus a random part of one cycle. Only the
hold at power-on and one core reset in ``test=registers`` are longer.

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - RS-01
     - core_rst_n alone, with host_rx_ready following the synchronized reset as the specification gives it
     - ``test=core_reset`` (2), ``test=reset_sweep`` (12), ``test=lane_stop`` (8); the host model checks host_rx_ready and host_tx_valid against the pin at every core reset
     - covered
   * - RS-02
     - hresetn alone, with an access in flight finished on the core side and not acknowledged
     - ``test=ahb_reset`` (4), ``test=reset_sweep`` (8); ahb_slave_tb
     - covered
   * - RS-03
     - link_rst_n alone, with complete staged messages kept
     - ``test=link_reset`` (4), ``test=reset_sweep`` (8); device_path_tb
     - covered
   * - RS-04
     - core_rst_n in mid-traffic (DR-06, DR-17)
     - ``test=core_reset``: device reads with completions held, host reads, a configuration write and queued configuration reads; again with read data in the transmit FIFO, where the device model fails any word that leaves after the reset ahead of the flush word
     - covered
   * - RS-05
     - hresetn in mid-traffic
     - ``test=ahb_reset``: an AHB shadow write cut at a random point while host configuration reads go on; the word must hold the old or the new value
     - covered
   * - RS-06
     - link_rst_n in mid-traffic
     - ``test=link_reset``: read data cut at words 3, 17, 40 and 63, with a held host read and configuration write, a staged device write and a stale device answer
     - covered
   * - RS-07
     - An access in the first cycle after core_rst_n ends
     - ``test=core_reset`` (an AHB write started at the release; a configuration read waiting at host_rx, taken on the first cycle that host_rx_ready allows); ``test=config`` (a read and a write waiting through power-on)
     - covered
   * - RS-08
     - An access in the first cycle after hresetn ends
     - ``test=ahb_reset`` (an AHB write at the release, 4 times); ``test=reset_sweep`` (an AHB read at the release, 8 times)
     - covered
   * - RS-09
     - Lane traffic in the first cycle after link_rst_n ends
     - transmit: the device model fails any word but idle ahead of the flush word after every reset. Receive: ``test=link_reset`` for words up to 4 edges before the release; no other case puts a device word there
     - partly
   * - RS-10
     - All three resets together at their minimum length
     - ``test=ahb_reset`` (once, at a random point in traffic); ``test=reset_sweep`` (twice, released at random phases); every run's power-on releases all three in random order after a longer hold
     - covered
   * - RS-11
     - Two of the three resets together
     - no case
     - not covered
   * - RS-12
     - From a random start state
     - sign-off gate simulation (every run on both netlists from three random starts and from all ones); ``make four-state`` (the workload from X on the RTL, and control outputs known after reset)
     - covered
   * - RS-13
     - A reset in each cycle of a lane FIFO transfer
     - ``test=reset_sweep``: link_rst_n asserted at eight phases from 0 to 1.1 ns after an rx_fclk edge, each lane in turn, during a 128-dword device write. core_rst_n meets lane transfers only at unswept points (``test=core_reset``, ``test=lane_stop``)
     - partly
   * - RS-14
     - A reset in each cycle of a transmit FIFO transfer
     - core_rst_n once in read data (``test=core_reset``); link_rst_n at four word counts, always on a tx_fclk edge (``test=link_reset``); no sweep
     - partly
   * - RS-15
     - A reset in each cycle of the AHB request and acknowledge
     - ``test=reset_sweep``: core_rst_n at 12 successive core edges from the address phase of an AHB shadow write, hresetn at 0 to 3 hclk edges into reads and writes; the word must hold the old or new value and OKAY only when written; ahb_slave_tb
     - covered
   * - RS-16
     - Three resets of either side, or two core_rst_n, within one answer time of the device (DR-27, DR-34)
     - a limit of the specification, stated in *Perentie-PSA integration notes*; the link model finds the three-reset case
     - not covered

Timing and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - PD-01
     - Every path meets timing in both modes at both corners, with the periods, uncertainty, derates and port budgets of the constraints
     - sign-off slack, corners, sdc, constrained and exceptions
     - covered
   * - PD-02
     - Crossings are bounded, and Gray pointer paths stay under 80% of a core period (DR-19)
     - sign-off crossings and constrained
     - covered
   * - PD-03
     - Transmit lane pins within 40 ps, receive paths matched within 60 ps
     - lane-skew
     - covered
   * - PD-04
     - Trees of clk_core, hclk and clk_link within 80 ps skew and 350 ps insertion
     - clock-report
     - covered
   * - PD-05
     - SLVT cells at most a quarter of the cells
     - slvt-share
     - covered
   * - PD-06
     - Outline of 3:2, starting utilization 52%
     - outline-check; floorplan check
     - covered
   * - PD-07
     - M7 bands: a third of the tracks, and no M7 of the block or supply stack inside them (DR-10)
     - floorplan check, on the placed layout only. No check reads the routed layout (r05's was read by hand and has none).
     - partly
   * - PD-08
     - Static IR drop within 3% per rail
     - sign-off ir
     - covered
   * - PD-09
     - Sixteen scan chains shift end to end, the lane chains on rx_fclk
     - scan-shift; floorplan check (chains)
     - covered
   * - PD-10
     - The netlists equal the RTL
     - sign-off equiv and rtl; ``make equivalence``
     - covered

Sign-off checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - what it covers for this block
   * - design
     - design.json agrees with the sources, and the RTL and bench keep to the portable forms
   * - bench
     - the twelve runs pass on the RTL with the clocks and resets of design.json, and give the bench figures
   * - coverage
     - the runs together reach 90% of the RTL's lines and branches
   * - mutants
     - the runs catch 26 of 30 mutants over all modules and 14 of 20 in control logic. Release 1.3's release runs (runs r33 and r36) caught 30 of 30 and 20 of 20. A survivor of an earlier run (rx_lost stuck at 1 in link_align's fresh restart) changes no reachable state, which a k-induction proof run once showed; that proof is not kept in the repository
   * - gatesim
     - every run passes on the synthesized and the final netlist, from three random starts and from all ones
   * - size
     - the synthesized netlist is mapped and within 1.5 times the planned cells
   * - equiv, rtl
     - the final netlist equals the synthesized one register by register, and matches the RTL
   * - structure
     - no latch, loop, constant output or badly driven net, and no unread input but ahb_htrans[0] and host_rx_keep[0]
   * - crossings
     - each crossing and asynchronous input has its scheme from the specification's crossing table, with that structure in the netlist
   * - placement, macros
     - legal placement with taps, and macros inside the die, apart and on the grid, with LEF, Liberty and model pins agreeing
   * - grid, ir
     - each supply net in one piece and fed from the bump points, with a static drop at the workload's power within 3% per rail
   * - power
     - power of the final netlist with its parasitics on the workload run
   * - routing, drc, lvs
     - the technology rules with no open or short, the kit's DRC deck on the GDS, and every pin and port on its net. The deck runs on a draw of the die's 10 um windows (111 of 551 here), and ``--seed`` draws others
   * - corners, parasitics, slack
     - both modes at the slow and fast corners with extracted parasitics, with no negative setup, hold, recovery, removal, gating or pulse-width slack
   * - clocks, electrical
     - propagated trees with sharp edges, slew, capacitance and fanout within limits, and a buffer at every port
   * - sdc, constrained, exceptions
     - constraints no easier than the limits, nothing unconstrained, every crossing and asynchronous input bounded, and every exception with a reason and real paths
   * - goals, record
     - the bench figures and the die area within their goals, and the main figures within 2% of the recorded run
   * - lock
     - the locked copies unchanged, in CI
   * - frozen
     - ports, pins, pin order, outline and the M8, V8 and M9 grid against release 1.2's final DEF
   * - antenna, rebuilt, levels, faults
     - not applicable: the kit has no antenna rules, and nothing is listed for the others

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - what it covers
     - seen to fail on
   * - unit (CI)
     - the eight unit tests
     - (each test's own checks)
   * - floorplan (CI)
     - aspect, utilization, macro orientation and keep-outs, pin groups and order, M7 bands, macro stacks, scan chains and routing layers of the placed layout
     - a turned macro
   * - constraints (CI)
     - unconstrained endpoints, missing delays, loops, placement and grid of the placed layout, in both modes
     -
   * - equivalence (CI)
     - the placed netlist against the RTL with scan_en at 0; glitches and crossings are not checked here
     -
   * - early sign-off (CI)
     - sign-off's constraint and tap checks on the placed layout
     -
   * - four-state (CI)
     - the RTL from X: the workload run, and nine control outputs known for 2,000 cycles after reset
     - host_tx_valid left undriven
   * - clock-report
     - skew and insertion of clk_core, hclk and clk_link at both corners
     - an unbalanced tree
   * - lane-skew
     - transmit pin skew and receive data-to-clock mismatch of each lane at both corners. It measures at the pins what the two multicycle lines of the transmit lanes constrain (data and tx_fclk[i] from one clk_link edge), so it stands as their proof, which sign-off's exceptions check leaves to the project
     - a late bit
   * - clock-slew
     - clock pin slews against the constraints' clock-path limit, which none sets
     - a slow leaf
   * - slvt-share
     - share of SLVT cells
     - a layout of mostly SLVT
   * - outline-check
     - die, core aspect and utilization of the final layout
     - a square core
   * - short-gaps
     - metal gaps of M1 to M9 on the final GDS, over the whole die, that are narrower than the layer's minimum spacing in the technology LEF by the true distance but have no two edges facing each other across them: corner to corner, and at line ends and other short edges. The kit's deck measures spacing only between facing edges
     - a 46 nm via pad whose corner is 17 nm from a wire's end on the next M5 track, where the kit's deck finds nothing
   * - scan-shift
     - every chain of the final netlist shifted end to end
     - a cut link in chain 3

The checks of the final layout run with ``make signoff`` after the sign-off
command, and their bad inputs with ``make check-scripts-fail``, ``make
four-state-fails`` and ``make scan-shift-fails``. The protocol models run
with ``make model``.

Release 1.2 and the lane fault
------------------------------

``+test=lane_stop_edge`` fails on release 1.1's RTL. core_rst_n falls on the
last rx_fclk edge of lane 0, whose clock then stops, and the lane gives stale
words after the reset, so the run ends with "no completion for tag ... in
10000 cycles" (review row DR-39). Release 1.1's twelve runs leave it out, and
it stays a listed miss of release 1.1.

Release 1.2 fixes the fault by the patch in eco/, which ``make`` applies to a
copy of the sources in build/eco/src. Its design description runs the case
after ``test=lane_stop`` in the same run (``+test=lane_stop
+then=lane_stop_edge``), so the ECO's twelve runs hold every case of release
1.1's twelve and this one. ``+then`` only adds a second case to a run, after
every reset pin has been pulsed and the first case's traffic has drained.
The case passes on the patched copy. ``make eco-unit`` runs a unit test of the
receive lane (link_rx with its reset synchronizers) through four cases: the
reset on a lane's last edge before its clock stops, on the first edge after
the clock returns, with the clock stopped for microseconds, and with a clock
that returns only with link_rst_n. It must fail on release 1.1's RTL and
pass on the patched copy. ``make eco-function`` runs the bench, coverage and
mutants on the patched copy under the ECO's sign-off configuration.

After ``lane_stop_edge`` the paired run also resets each lane in turn with
data words on its pins from inside the reset until after the lane's start,
with the lanes in step, and LANE_DROP must count every word but the five or
more written before the fifth alive edge (11 to 18 of 23). The step was
added because a mutant that inverts a bit of lane 0's Gray-to-binary read
pointer at the start survived the patched copy's draw in run r12; the step
catches it. The other survivor of that draw, in link_align's
restart_fresh, was set aside by rule on release 1.1's RTL and is left
undecided on the patched copy. Both mutants drawn in the new edge count are
caught. The unit test cannot tell a start on the fifth edge from one on the
fourth, because the alive bit and the write pointer cross through equal
synchronizers and arrive together in simulation.

``make lane-margin`` shows the fifth edge's margin. It runs link_rx with a
test model of sync_cell (tests/cases/eco/sync_cell_late.sv) in which every
synchronizer can pass a change to its first stage one destination edge
late, at random, as a flop that resolves late would. Each run has 100
random cases of lane stops and resets (reset just before a lane's last edge,
around the first edge back, stops of 3 to 6 us, a clock that returns only
inside link_rst_n, and random reset times), at a core period of 0.9412 ns
and again at 0.8421 ns, with the lane clock at 1.25 ns. The run also counts
the cases in which the core's fourth alive edge was the lane's own reset,
and fails if there are none, so the stimulus cannot drift away from the
case. The patched RTL passes at both periods. A copy that starts a lane on
its fourth alive edge gives stale words at both periods, because a write
pointer that arrives one cycle after the alive bit lets the fourth edge take
up the pointer from before the reset. With every synchronizer ideal the
fourth-edge copy passes, which is why the earlier test could not tell them
apart. The test accepts a word lost at a lane's start only where the write
side is seen to refuse it within 10 ns of the start. ``make
lane-margin-strict`` counts those words as failures and fails on the patched
RTL, a listed miss (review row DR-40).

Release 2.0, the fast grade
---------------------------

The fast grade runs release 1.2's sources with clk_core at 0.8421 ns. Its
design description (build/fast/design.json) is made by
``scripts/grade_design.py`` from release 1.2's and differs only in
clk_core's period and target and in ``+period_ns=0.8421`` on each of the
twelve bench runs, so the bench itself is unchanged. The twelve runs, with
``lane_stop +then=lane_stop_edge``, therefore pass at both periods: ``make
eco-function`` runs them at 0.9412 ns and ``make fast-bench`` (in CI) at
0.8421 ns. The whole sign-off of ``signoff/perentie_psa_fast.toml`` runs the
bench on the RTL and on the routed netlist, the mutants and the coverage at
0.8421 ns, and proves the routed netlist equal to the RTL. The grade adds no
timing exception, and those of the constraints scale with the period. The
lane margin test (above) runs at both periods. Run r15 gives the figures
(see *Runs*).

Release 2.1, spare cells and the metal-only ECO
-----------------------------------------------

Release 2.1 changes only the reset values of CPL_TIMEOUT and CRS_THRESHOLD in
the fast grade, so the bench learns the reset values of each release. The
reference model takes them from ``+grade``: without it the values of
releases 1.2 and 2.0 (65,536 and 16,384), and with ``+grade=fast`` those of
release 2.1's fast grade (73,248 and 18,312). An unknown grade fails the run.
``test=registers`` and every case that reads the registers after a reset
check them against the model. The case ``reset_values`` runs after
``test=core_reset`` in the same run, since the bench already has the twelve
runs that sign-off takes. It writes other values into both registers, gives
core_rst_n alone, reads both registers through AHB, holds a configuration
write at the device past CRS_THRESHOLD and expects CRS, and counts the
clk_core edges from core_rst_n to the first MRd on host_tx, which must be
five ticks of CPL_TIMEOUT/4 plus 8 edges, within 2. The ECO's design
description (build/spare-eco/design.json) adds ``+grade=fast`` to every run,
so the ECO's sign-off runs the case on the patched RTL, in gate simulation on
its resynthesized and routed netlists, and under its mutants. Release 1.2's
and 2.0's configurations run it without ``+grade``.

``make spare-eco-unit`` (in CI) runs ``tests/cases/eco/reset_values_tb.sv``
on the whole block with a small device of its own, measured at the ports. On
the patched copy it reads 73,248 and 18,312, gives CRS 18,313 cycles after
the write's first word reached the device, and offers the first MRd 91,568
edges after core_rst_n (91,560 plus 8), and it passes. On release 2.0's RTL
it fails on all four figures.

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - SP-01
     - In release 2.1's fast grade CPL_TIMEOUT resets to 73,248 and CRS_THRESHOLD to 18,312, and releases 1.2 and 2.0 keep 65,536 and 16,384
     - ``test=registers`` and ``test=core_reset +then=reset_values``, with ``+grade=fast`` in the ECO's runs and without it in the others; ``make spare-eco-unit``
     - covered
   * - SP-02
     - After core_rst_n, tag allocation waits five ticks of CPL_TIMEOUT/4 (91,560 cycles in release 2.1's fast grade), and a configuration write held by the device gets CRS at CRS_THRESHOLD
     - ``reset_values`` case; ``make spare-eco-unit``
     - covered
   * - SP-03
     - The ECO's netlist behaves as the patched RTL
     - sign-off's equiv (with the resynthesized patched RTL) and rtl checks, and gate simulation of every run on both netlists
     - covered
   * - SP-04
     - Every logic cell has each spare function within 30 um, no idle spare touches a functional net, and spares are at least 1% of the placed cells
     - ``make spare-report`` on the base; ``make spare-eco-report`` on the ECO, with the spares taken and the reach of those left printed but not judged; the check's three bad inputs in CI
     - covered
   * - SP-05
     - The ECO adds, removes, moves and resizes no cell, keeps the base's clock trees and the layers M8, V8 and M9, and reroutes at most 31 nets
     - the ECO's sign-off, [frozen] against the base's final DEF with the goals cells_added and nets_rerouted
     - covered

Sign-off's draw of mutants in the ECO's run r18 put none in the changed
reset values, so ``make spare-eco-mutants`` puts each of the ten changed bits
back to 0 alone in a copy of the patched sources and runs the unit test on
it. All ten are caught, each on its register's value, and on release 2.0's
sources, which lack the change, the script stops.

The case counts the wait from a pin released between clock edges, so a
synchronizer that resolves late, which would add one edge, is not seen. The
CRS time is checked against the host model's window (-8 to +16 cycles) in
the bench and within -1 to +3 cycles in the unit test, since the first word
reaches the pins one core cycle and 2.5 to 3.5 link cycles after the entry
starts counting.

Release 3.0, the compact derivative
-----------------------------------

Release 3.0 runs release 1.2's sources, the patched copy, at 0.9412 ns in a
new outline, so the testbench, its twelve runs and the models are release
1.2's. What is new is the layout and its spare cells, and those are checked
by sign-off and by the own checks on the derivative's build.

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - CP-01
     - The derivative behaves as release 1.2
     - sign-off of ``signoff/perentie_psa_compact.toml``: bench, mutants and coverage on the patched RTL, gate simulation of every run on the synthesis and final netlists, equivalence and the rtl check
     - covered
   * - CP-02
     - Ports and their order on each edge are release 1.2's
     - the derivative's sign-off, [frozen] ports and pin_order against release 1.2's final DEF
     - covered
   * - CP-03
     - Die at most 43,500 um2, height over width 1.45 to 1.55, 65% at the floorplan, pins on their edges, macros in R0 or MY, M7 bands and layers
     - goal die_area_um2; ``outline-check`` with the derivative's figures and ``check-floorplan`` on its placed layout and settings
     - covered
   * - CP-04
     - Every logic cell has each spare function within 30 um on the base and within 40 um after any fix of DR-41's size, spares are at least 1% of the placed cells, and every spare flop is in a scan chain with its D tied
     - ``make compact-spare-report``; the check's bad inputs ``fix_hole.def``, ``chain_functional_d.def`` and ``chain_qn_logic.def`` in CI
     - covered
   * - CP-05
     - Scan shift passes through every chain with the spare flops in it
     - ``scan-shift`` on the derivative's final netlist and chains
     - covered
   * - CP-06
     - Clock skew and insertion with the 13 macro clock pins, lane mismatch and pin skew, clock slew, SLVT share and the four-state run
     - the own checks on the derivative's build
     - covered
   * - CP-07
     - Static IR drop at most 3% per rail with the new bumps, and power on the workload at most release 1.2's 85.3 mW
     - the derivative's sign-off: grid and power checks, goal power_mw, sources equal to the grid stage's bumps
     - IR covered; power open (85.36 mW in run r26)
   * - CP-08
     - Placed cells at most release 1.2's 57,501 and the 1,458 spares
     - the derivative's sign-off, goal placed_cells
     - covered

The compact outline changes no logic, so no new bench case was added. The
spare flops' D is tied and their QN reaches only the next scan input, so in
the function they hold 0 from the first clock edge. The four-state run reads
the RTL and so does not see them, and sign-off's gate simulation of every run
on the final netlist does.

Release 1.3, repairs of the function
------------------------------------

Release 1.3 repairs ten faults that were seen at the ports of releases 1.2
to 3.0 (review rows DR-53 to DR-62). Each has a directed case in the bench,
written from the specification and seen to fail on release 1.2's sources
before the repair, and the cases run as steps of the twelve runs. The device
model now parses every word from the adapter as a device that keeps the
rules would, filler words included, and fails when it takes a message whole
that the adapter cut, or when it holds more credits than the buffers.

.. list-table::
   :header-rows: 1
   :widths: 7 38 43 12

   * - id
     - requirement
     - covered by
     - status
   * - FX-01
     - After an alignment word, credit returns cover only space freed after it (DR-53)
     - ``credit_round`` after ``test=link_reset``: staged writes and completions drained at 50% and 100% host_tx_ready across link_rst_n, 12 times; credit bounds and all credits home
     - covered
   * - FX-02
     - A timer entry is freed when its answer has been sent, whatever host_tx_ready does (DR-54)
     - ``entry_stall`` after ``test=timers``: three episodes of six answered writes behind a held host_tx, then all 16 entries take a read and link_rst_n still ends its round
     - covered
   * - FX-03
     - A lost answering alignment word leads to a new round (DR-55)
     - ``lost_answer`` after ``test=reset_sweep``: 16 forwarded MRds answered while link_rst_n makes the receiver hunt, three reset times; message model with a lost word
     - covered
   * - FX-04
     - A piece cut by a short round is sent again whole (DR-56)
     - ``cut_round`` after ``test=link_reset``: a 130-dword write cut by link_rst_n in the cycle after its last beat, with the device 0 to 2 words from the pins
     - covered
   * - FX-05
     - The device never acts on a message that the adapter cut (DR-57, DR-37)
     - the device model in every run; ``cut_read_round`` (a round of the adapter's own with 8 to 28 words of read data left) in ``test=link_reset``, ``cut_piece_core`` (core_rst_n inside a write piece) in ``test=core_reset``
     - partly: configuration writes and MRds cut by core_rst_n have no directed case
   * - FX-06
     - No MRd is refused within the controller's non-posted limit (DR-58)
     - ``np_limit`` after ``test=ordering``: 24 reads kept outstanding between 64-dword writes, device answers in 200 to 400 cycles, NP_REFUSED stays 0
     - covered
   * - FX-07
     - A transfer after hresetn alone is carried out and answered with its own data (DR-59)
     - ``ahb_reset_next`` after ``test=ahb_reset``: a shadow write held behind 150 host reads, hresetn, then a MASK_BITS write or a REQ_ID read
     - covered
   * - FX-08
     - Only a retry of the same write is answered from its entry (DR-60)
     - ``cfg_retry_data`` after ``test=timers``: with a write that got CRS and its held answer in each of the 16 timer entries, the same write to the other function beside every entry and a write with other data are forwarded, and each true retry gets the stored status
     - covered
   * - FX-09
     - CPL_TIMEOUT applies from the start of each countdown (DR-61)
     - ``cpl_timeout_write`` in ``test=errors`` (lowered from 20,000 to 400 while a read is out); ``reset_values`` (written to 4,000 at once after core_rst_n, first MRd at 81,920 cycles)
     - covered
   * - FX-10
     - The completer ID of a UR answer has the whole function number (DR-62)
     - ``ur_function`` after ``test=config``, and the host model's check of every UR completer ID
     - covered

The repair of FX-09 makes every wait after core_rst_n 81,920 cycles, since
no register write shortens it, so the twelve runs take about 25 s of
simulation in all, against 9 s before.

Bench cases to add
------------------

The bench already has twelve runs, the most that sign-off takes, so the
cases below are written as steps of existing runs, as the cases for DR-31 to
DR-33 were.

- ``test=config``: a CAS request of two beats and a reserved type of several
  beats, each answered UR once while the next TLP is taken, and a UR before
  SHADOW_LOADED (HR-03, CF-08). Two mask entries on one word, and ECC_INJECT
  with indices 39 and 63 (CF-04, CF-07). An AHB read of a word that a host
  write changes, started at each of 16 core cycles around the write's last
  beat, which must read the old value up to some start and the new value
  from then on (CF-09).
- ``test=errors``: a Cpl without data, a CplD with a wrong Byte Count and one
  whose data runs past the tag's window (TG-04). A device answer with
  Successful Completion and no data for a host read (DM-04). Lost
  completions with CPL_TIMEOUT at 2050 and at 3, with the device model's
  window tightened to C + 1 to 5C/4 cycles (TG-05).
- ``test=timers``: CPL_TIMEOUT and CRS_THRESHOLD written while countdowns
  run, with the running entries keeping their old values (NP-07), and a
  retry that meets an entry whose answer is being sent (NP-06).
- ``test=ordering``: a 4 KB host read answered by one 1024-dword completion
  (DM-05), a device buffer of 255 posted credits (PW-04), and a device
  completion and write arriving back to back while host_tx is held (OR-05).
  The device model should also check, in every run, that a forwarded request
  follows every host write decoded before it (OR-02) and that each alignment
  word of ours follows 8 idle words (LK-02).
- ``test=link_reset``: device resets during read data, with a forwarded
  configuration write on the link, and twice in quick succession (LK-06). A
  device that ignores our first alignment request, so that the repeat must
  come 340 core cycles later (LK-04).
- ``test=reset_sweep``: core_rst_n with link_rst_n, and core_rst_n with
  hresetn (RS-11). core_rst_n and link_rst_n asserted at each of eight core
  cycles after the completion that closes a read is taken, so that a read
  data word is caught at each stage of the transmit FIFO (RS-14), and
  core_rst_n at eight phases of an rx_fclk edge during a device write
  (RS-13).
- ``test=registers``: a counter cleared while it counts a stream of dropped
  messages, which must then read no more than the messages sent after the
  write (RG-04).
- ``test=link_reset``: link_rst_n in each of the cycles after a piece's last
  word leaves the transmit FIFO, with exactly one repeat of that piece
  allowed (PW-06).
