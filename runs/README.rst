Runs
====

Each run that decided something has a record here. Setup is the worst slack
at the slow corner and hold at the fast corner; TNS is over all clocks.
DRC is sign-off's count in the windows that it drew, a fifth of the die.
The layouts of runs r28 to r33 (release 1.3) carry the tag state's 18 M5
pieces that break rule M5.W.3, which no draw before run r34 covered. Release
1.2's final DEF holds them too, and the other layouts were not checked.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - core area (um2)
     - placed cells
   * - r01 (TIMER_COUNT 32)
     - bf3ca35
     - global route
     - -94.1 (tx_fclk pins); clk_core +154.1
     - -5,300 (tx_fclk only)
     - +11.0
     - 15 tracks
     - not run
     - 53,177
     - 58,696
   * - r02
     - 329aa9c
     - whole sign-off
     - +4.1 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0
     - 51,430
     - 57,741
   * - r03
     - 329aa9c
     - whole sign-off
     - +4.1 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0
     - 51,445
     - 57,741
   * - r04 (grid attempt 1)
     - 329aa9c
     - grid, power, IR
     - +4.0 (flow, final stage)
     - 0
     - +0.7 (flow, final stage)
     - 0
     - not run
     - 51,445
     - 58,285
   * - r05
     - 329aa9c
     - whole sign-off
     - +4.1 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0
     - 51,445
     - 58,285

   * - r06 (grid attempt 3, first form)
     - 329aa9c
     - sign-off grid, power, IR, DRC, LVS, routing, slack
     - +4.0 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 33 tracks at global route, router clean
     - 0
     - 51,445
     - 58,695
   * - r06 (grid attempt 3, last form)
     - a6c9118
     - sign-off grid, power, IR
     - +35.8 (flow, route)
     - 0
     - +9.7 (flow, route)
     - 4 tracks at global route, router clean
     - not run
     - 51,445
     - 59,029
   * - r07 (delay cells for hold, two trials)
     - 329aa9c
     - clock tree
     - +4.3 (flow, with delay cells)
     - 0
     - +6.8 (flow)
     - not run
     - not run
     - 51,445
     - 56,881
   * - r08
     - a6c9118 (layout of ff9a023)
     - whole sign-off
     - +3.8 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 4 tracks at global route, router clean
     - 0
     - 51,445
     - 59,029
   * - r09 (gated macro clocks)
     - 200268a (layout of 4a0216b)
     - whole sign-off
     - +4.1 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 6 tracks at global route, router clean
     - 0
     - 51,445
     - 57,443
   * - r10 (confirming run of release 1.1)
     - 200268a (layout of 050fa97)
     - whole sign-off, SIGNOFF PASS
     - +4.1 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 6 tracks at global route, router clean
     - 0
     - 51,445
     - 57,443
   * - r11 (release 1.2 ECO on r10's database)
     - 200268a with eco/lane_start.patch (layout of ec56276)
     - ECO and whole sign-off with --record, SIGNOFF PASS
     - +4.1 (sign-off)
     - 0
     - +0.7 (sign-off)
     - router clean (77 nets routed again)
     - 0
     - 51,445
     - 57,501
   * - r12 (make release-1.2, clean checkout)
     - 200268a with eco/lane_start.patch (ed13ded, records of ec56276)
     - release 1.1 rebuilt, ECO, whole sign-off, SIGNOFF PASS
     - +4.1 (sign-off)
     - 0
     - +0.7 (sign-off)
     - router clean (77 nets routed again)
     - 0
     - 51,445
     - 57,501
   * - r13 (fast grade, first layout)
     - release 1.2's sources at 0.8421 ns (layout of 97118b9)
     - whole sign-off, FAIL (port skew of lane 2, record)
     - +3.3 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 2 tracks at global route, router clean
     - 0
     - 51,445
     - 58,366
   * - r14 (fast grade, chain ends on capture flops)
     - as r13 (layout of 21aed8c)
     - whole sign-off, FAIL (port skew of lane 2)
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - 51,445
     - not kept
   * - r15 (fast grade, capture leaf floor)
     - as r13 (03e4627, clean checkout, --record)
     - release 1.1 and 1.2 rebuilt, whole sign-off, SIGNOFF PASS
     - +3.2 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 1 track at global route, router clean
     - 0
     - 51,445
     - 58,349
   * - r16 (make release-2.0, clean checkout)
     - as r15 (ae30649)
     - same database as r15, whole sign-off, release run, hand-off
     - +3.2 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 1 track at global route, router clean
     - 0
     - 51,445
     - 58,349
   * - r17 (release 2.1's base, spare cells)
     - release 2.0's sources (layout of 21c4406)
     - whole sign-off, all but record passed (run without --record)
     - +3.8 (sign-off)
     - 0
     - +0.6 (sign-off)
     - 2 tracks at global route, router clean
     - 0
     - 51,445
     - 58,502
   * - r18 (DR-41 ECO on r17's database)
     - release 2.0's sources with eco/fast_reset_values.patch (layout of 21c4406)
     - metal-only ECO, whole sign-off, all but record passed (run without --record)
     - +3.8 (sign-off)
     - 0
     - +0.6 (sign-off)
     - router clean (31 nets routed again)
     - 0
     - 51,445
     - 58,502
   * - r19 (make release-2.1, clean checkout)
     - as r17 and r18 (ea5c3f3, --record)
     - base's whole sign-off, FAIL (frozen: no start DEF, release 1.2's not built)
     - +3.8 (sign-off)
     - 0
     - +0.6 (sign-off)
     - as r17
     - 0
     - 51,445
     - 58,502
   * - r20 (make release-2.1, r19's checkout at the fix)
     - as r17 and r18 (041fd15, --record)
     - releases 1.1 and 1.2 built, base and ECO, whole sign-offs, SIGNOFF PASS for both; the ECO's spare report failed on reach after the ECO (fixed in 2901f78, then passed); ECO release run SIGNOFF PASS
     - +3.8 (sign-off)
     - 0
     - +0.6 (sign-off)
     - as r17 and r18
     - 0
     - 51,445
     - 58,502
   * - r21 (compact trials at placement)
     - 89bf35b, scratch settings
     - placement and its global route in scratch folders: outline 1.45 to 1.55, density, host pin span, buffers at the bank pins, spare grids, SRAM clock offsets at the clock stage
     - +98.9 to +145.5 (flow, placement)
     - 0
     - not read
     - 1,125 to 143 tracks (placement stage)
     - not run
     - 41,312 to 41,339
     - 53,134 to 55,985 at placement
   * - r22 (compact, first layout)
     - 89bf35b
     - final layout, sign-off slack and electrical only
     - +4.0 (sign-off)
     - 0
     - +0.6 (sign-off)
     - 81 tracks, router clean
     - 0
     - 41,323
     - 59,196 (954 spares)
   * - r23 (compact, 18 um spares, SRAM clocks 40 ps early)
     - 89bf35b and working tree
     - whole sign-off with --record: SIGNOFF FAIL on the transmit lanes' ports and VSS IR (7.31%); figures not kept
     - -4.1 (sign-off, tx_data)
     - -0.013
     - -3.9 (sign-off, tx_data)
     - 42 tracks, router clean
     - 0
     - 41,312
     - 58,514 (1,458 spares)
   * - r24 (compact, lane nets kept, placement buffering dropped, shared bump columns)
     - 9ad46d4
     - final layout; own clock report failed (clk_core skew 116.3 ps with the macro pins); sign-off stopped
     - +60.0 (flow, final)
     - 0
     - +2.8 (flow, final)
     - 86 tracks, router clean
     - 0
     - 41,312
     - 56,004 (1,458 spares)
   * - r25 (compact, SRAM clocks at the mean)
     - bf24059
     - whole sign-off with --record: SIGNOFF FAIL on lane 0's receive port skew (68.8 ps) and power (85.45 mW); IR 1.89% and 2.55%; figures not kept
     - +3.8 (sign-off)
     - 0
     - +0.1 (sign-off)
     - 175 tracks, router clean
     - 0
     - 41,312
     - 57,664 (1,458 spares)
   * - r26 (compact, capture leaf floor)
     - 5288c65
     - whole sign-off with --record: 28 passed, power goal 85.36 mW against 85.3 mW (on pending); every own check and the spare report pass
     - +3.7 (sign-off)
     - 0
     - +0.3 (sign-off)
     - 173 tracks, router clean
     - 0
     - 41,312
     - 56,968 (1,458 spares)
   * - r28 (make signoff, release 1.3)
     - 35f8430
     - the repaired sources laid out in release 1.1's flow and outline, whole sign-off SIGNOFF FAIL (28 passed, gate simulation failed on the device model at power-on), own checks passed but the scan trace of chain 13
     - +3.2 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 64 tracks, router clean
     - 0 in the windows drawn; 18 supply pieces broke M5.W.3 (run r34)
     - 51,445
     - 59,408
   * - r29 (make signoff, release 1.3)
     - 92cbba0
     - the same layout, whole sign-off SIGNOFF FAIL (28 passed, gate simulation 20 of 24, failed on the bench), every own check passed
     - +3.2 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 64 tracks, router clean
     - 0 in the windows drawn; 18 supply pieces broke M5.W.3 (run r34)
     - 51,445
     - 59,408
   * - r30 (gate simulation, release 1.3)
     - 026fa73
     - gate simulation of the corrected bench on r29's layout: 24 of 24 passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 51,445
     - 59,408
   * - r31 (make release-1.3, clean clone)
     - 5f8961d
     - release 1.2's DEF and the layout rebuilt to run r29's figures, whole sign-off with --record: 27 passed, gate simulation 24 of 24 runs, failed only on its own pending row
     - +3.2 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 64 tracks, router clean
     - 0 in the windows drawn; 18 supply pieces broke M5.W.3 (run r34)
     - 51,445
     - 59,408
   * - r32 (make release-1.3, release bars)
     - b62a342
     - the same layout, SIGNOFF PASS with --release (30 passed, record 19 of 19), every own check passed; mutant 103 survived within the bar
     - +3.2 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 64 tracks, router clean
     - 0 in the windows drawn; 18 supply pieces broke M5.W.3 (run r34)
     - 51,445
     - 59,408
   * - r33 (make release-1.3, release bars)
     - 3661db9
     - the same layout with the bench step for mutant 103, SIGNOFF PASS with --release (30 passed, record 19 of 19, mutants 30 of 30 and 20 of 20), every own check passed
     - +3.2 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 64 tracks, router clean
     - 0 in the windows drawn; 18 supply pieces broke M5.W.3 (run r34)
     - 51,445
     - 59,408
   * - r34 (sign-off drc, --seed 7)
     - 81a426c
     - release 1.3's layout rebuilt from an empty build folder; drc on a draw over the tag state: FAIL, rule/M5.W.3 at its 18 stacks' M5 pieces (336 nm)
     - not run
     - not run
     - not run
     - not run
     - 12 markers of M5.W.3 in the windows drawn
     - 51,445
     - 59,408
   * - r35 (sign-off drc, --seed 7)
     - 3d4cb52
     - the grid stage draws those pieces 360 nm wide, routing unchanged; drc PASS, 3 of 3; own check short-gaps passed (commit 3c050d4)
     - not run
     - not run
     - not run
     - not run
     - 0 in the windows drawn
     - 51,445
     - 59,408
   * - r36 (make release-1.3, release bars)
     - 3c050d4
     - r35's layout, SIGNOFF PASS with --release (30 passed, record 19 of 19, mutants 30 of 30 and 20 of 20), every own check passed, hand-off read back with 0 faults
     - +3.2 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 64 tracks, router clean
     - 0 in the windows drawn
     - 51,445
     - 59,408
   * - r37 (sign-off drc, --seed 1 to 6)
     - 3c050d4
     - r35's layout, six more draws of the kit's deck: PASS in each; with r35 and r36, 278 of the 551 windows drawn
     - not run
     - not run
     - not run
     - not run
     - 0 in the windows drawn
     - 51,445
     - 59,408
   * - r27 (make release-3.0, clean checkout)
     - d9be8f8
     - releases 1.1 and 1.2 built, the derivative rebuilt to r26's bytes, whole sign-off SIGNOFF OPEN (29 passed, record 19 of 19, power goal open), own checks, spare report, hand-off read-back
     - +3.7 (sign-off)
     - 0
     - +0.3 (sign-off)
     - 173 tracks, router clean
     - 0
     - 41,312
     - 56,968 (1,458 spares)

Each run has a record here: r01 (first placement), r02 and r03 (first whole
sign-offs, with their report excerpts), r04 (grid attempts 1 and 2), r05
(whole sign-off), r06 (grid attempt 3), r07 (delay cells for hold) and r08
(whole sign-off of the release, with its excerpts and the layout picture),
the release record of 1.0 with the hand-off read-back, r09 (gated macro
clocks, band-edge straps, the IR forms and the whole sign-off in
``r09_gated_macro_clocks.rst``, with its excerpts in ``r09_signoff/``), and
the release record of 1.1 (``release_1.1.rst``), whose release run on r09's
layout gave SIGNOFF PASS, with the hand-off read-back and the confirming
run r10 from a clean checkout (log in ``r10_signoff/``).
Release 1.2 adds r11 (the lane start ECO on a copy of r10's database, in
``r11_eco_lane_start.rst``) and r12 (``make release-1.2`` from a clean
checkout, excerpts and the layout picture in ``r12_signoff/``), and its
release record ``release_1.2.rst``. The record of the tag state's write port
is ``tag_state_write_port.rst``. ``signoff.csv`` holds the figures recorded
by a whole ``--record`` run on r09's layout (rows perentie_psa) and by run
r11 on the ECO layout (rows perentie_psa_eco).
The 1.1875 GHz grade (release 2.0) adds r13 and r14 (its first layouts and
their sign-off miss on lane 2's port registers, in ``r13_fast_grade.rst``
with the plan's class reports in ``r13_fast_grade/``), r15 and r16 (the fix,
the grade's sign-off and its confirming run from a clean checkout, in
``r15_fast_grade.rst`` with excerpts and the layout picture in
``r15_fast_grade/``), and the release record ``release_2.0.rst``. Rows
perentie_psa_fast of ``signoff.csv`` are run r15's.
Release 2.1 adds r17 and r18 (the base with spare cells and the metal-only
ECO of DR-41, in ``r17_spare_base.rst`` with the spare report, the class
reports and the ECO's report in ``r17_spare_base/``), r19 (``make
release-2.1`` from a clean checkout, whose base failed sign-off's frozen check
for want of release 1.2's DEF) and r20 (the same target after the fix, with
excerpts and the layout picture in ``r20_release_2.1/``), and the release
record ``release_2.1.rst``. Rows perentie_psa_spare and
perentie_psa_spare_eco of ``signoff.csv`` are run r20's.
Release 3.0, the compact derivative, adds r21 (the placement trials that
chose its outline, floorplan settings and spare grid, in
``r21_compact_floorplan.rst``), r22 and r23 (its first two whole layouts,
in ``r22_compact_first_layouts.rst`` with r23's sign-off excerpt in
``r23_compact/``), r24 to r26 (the layouts with the fixes, and r26's
sign-off, in ``r25_compact.rst`` with excerpts, the congestion map and the
layout picture in ``r25_compact/`` and ``r26_compact/``), and the buffer
trace of releases 1.2, 2.0 and 2.1 (``buffer_trace.rst``). Rows
perentie_psa_compact of ``signoff.csv`` are run r26's.
Run r27 is ``make release-3.0`` from a clean checkout, recorded in
``release_3.0.rst`` with its excerpts and hand-off read-back in
``release_3.0/``.
Release 1.3 adds r28 and r29 (the repaired sources laid out and signed off,
in ``r28_release_1.3.rst`` with excerpts and the layout picture in
``r28_release_1.3/``), r30 (the gate simulation of the corrected bench),
r31 (the same target from a clean clone) and the release runs r32 and r33
(in ``r31_release_1.3_signoff.rst``, with excerpts in
``r28_release_1.3/``). Runs r34 to r37 find and fix the tag state's M5
pieces that broke rule M5.W.3, repeat the release run and draw more DRC
windows (in
``r34_m5_width.rst``, with excerpts in ``r34_m5_width/``). Rows
perentie_psa of ``signoff.csv`` are run r29's, which the release runs
matched.
