Runs r34 to r37: M5 width at the tag state's stacks
===================================================

Sign-off's DRC runs the kit's deck on a draw of the die's 10 um windows, 111
of 551 for this block, and ``--seed`` draws others. The draws of runs r28 to
r33 missed the tag state's via stacks. With ``--seed 7`` they are drawn, and
the deck finds M5 pieces whose width is an even multiple of the 24 nm
minimum width (rule M5.W.3).

Run r34: the fault
------------------

The layout of commit 81a426c was rebuilt with ``make gds`` from an empty
build folder (the stage figures equal run r33's), and ``signoff run
signoff/perentie_psa.toml --only drc --seed 7 --out build/signoff/drc7``
ran on it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 414 s
           fail rule/M5.W.3: 12 of 'M5 horizontal width may not be an even integer multiple
           of its minimum width' at (74.37, 132.56) in perentie_psa, (74.37, 134.04) ...
           note: the deck ran on 111 of the die's 551 windows; --seed draws others

The tag state's supply reaches the M9 strap west of the middle band's M7
band through 18 via stacks, where the strap overlaps the macro's M4 supply
rails by 0.376 um. The grid builder puts five V4 cuts at 78 nm into each
stack, so the M5 piece between V4 and V5 is 336 nm wide (14 minimum widths)
and 54 nm long. The kit allows no M5 piece shorter than 481 nm whose width
is an even multiple of 24 nm, and the grid builder does not know that rule.
The same 18 pieces are in release 1.2's final DEF (rebuilt from commit
200d0c2 for the [frozen] table). No other supply piece of M4 to M7 in
release 1.3's grid has such a width.

Run r35: the fix
----------------

The grid stage now draws every short M4 to M7 piece of the grid whose width
is an even multiple of the layer's minimum width half a minimum width wider
on both sides (commit 3d4cb52), so the tag state's M5 pieces are 360 nm
wide, an odd multiple. The cuts, straps and current are unchanged. The
placement, clock tree and routing are the same: the final DEF differs from
run r34's only in these 18 supply shapes, and ``make picture`` draws it
byte-equal to ``r28_release_1.3/layout.png``. The same check on the new
layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 532 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
           note: 63348 markers lie in 21 rules that stock blocks break too, and are not judged

On a clip of 5 by 30 um around the tag state's stacks, the deck gives 36
markers of M5.W.3 (both long edges of each of the 18 pieces) before the fix
and none after it. Rule V4.M5.AUX.2 asks that a V4 cut be exactly as wide as
its M5, which no cut array under a wide piece is. It marks 3 of the 5 cuts
of each stack's V4 array before the fix and all 5 after, since the two outer
cuts were flush with the piece's sides. The draw of ``--seed 7`` holds 6 of
the stacks (30 markers of V4.M5.AUX.2 there), which gives the 12 markers more
in the rules that sign-off does not judge.

Gaps at short edges
-------------------

The kit's deck measures spacing with the projection metric, only between
edges that face each other. A gap between a corner and a line end on the
next track, or two corners, passes it at any width: on a via pad whose
corner is 17 nm from a wire's end on the next M5 track, the deck gives no
marker. The own check ``short-gaps`` (commit 3c050d4) measures those gaps
by the true distance on the final GDS, over the whole die and every metal
layer, against the layer's minimum spacing in the technology LEF, and fails
on that case. On run r35's layout:

.. list-table::
   :header-rows: 1

   * - layer
     - minimum spacing (nm)
     - gaps below it
     - smallest gap without facing edges (nm)
   * - M1
     - 18
     - 0
     - 20
   * - M2, M3
     - 18
     - 0
     - 18
   * - M4, M5
     - 24
     - 0
     - 24
   * - M6
     - 32
     - 0
     - 32
   * - M7
     - 32
     - 0
     - 34
   * - M8
     - 40
     - 0
     - 40
   * - M9
     - 40
     - 0
     - none within 80

The check measures the minimum spacing alone. The technology LEF's
end-of-line and corner rules for the router (LEF58 properties) are not
measured by it; the router reports no violation.

Run r36: release 1.3 signed off again
-------------------------------------

``make release-1.3 SIGNOFF_RECORD=--release`` ran on commit 3c050d4 in the
working tree, with only documents changed beside it, and ended with exit 0.
Sign-off gave SIGNOFF PASS under the release bars: 30 checks passed, frozen
7 of 7 (M8, V8 and M9 as in release 1.2), record 19 of 19 against run r29's
figures, every mutant and control mutant caught, and drc on its own draw of
windows with 62,721 markers in 16 rules that it does not judge.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 200 s
   PASS  drc          3 of 3 items passed, 2294 s
           note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS perentie_psa: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed, short-gaps among them. The figures equal run
r33's: setup +3.176 ps, hold +0.766 ps, IR drop VDD 1.41% and VSS 2.13%,
power 81.857 mW, 59,408 placed cells. The hand-off views were built again
from this run's database and read back with 0 faults; the LEF, netlist,
Liberty views and SDC are byte-equal to run r28's. The GDS differs in the
18 pieces, and the SPEF in the capacitance of the 8 nets that pass beside
them (net 3192: 0.0121833 pF against 0.0121831 pF). Excerpts are in
``r34_m5_width/`` (``signoff_release_r36.txt``, ``own_checks_r36.txt``,
``handoff_readback_r36.txt``, ``handoff_README.txt``).

Run r37: more draws
-------------------

``signoff run signoff/perentie_psa.toml --only drc --seed N`` ran with
seeds 1 to 6 on the same layout, each in its own output folder, and passed
every time (``r34_m5_width/drc_seeds_r37.txt``). With the draws of run r36
(no seed) and run r35 (seed 7), the deck has passed on eight draws of 111
windows. Counted by the centres of the windows' files, the draws overlap,
and together they hold 278 of the 551 windows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run r34 (commit 81a426c's layout)
     - runs r35 and r36 (commit 3c050d4)
   * - M5 width of the tag state's stack pieces
     - 336 nm (14 widths)
     - 360 nm (15 widths)
   * - sign-off drc, ``--seed 7``
     - FAIL, rule/M5.W.3 12 markers
     - PASS, 3 of 3
   * - markers in the rules that sign-off does not judge, ``--seed 7``
     - 63,336
     - 63,348
   * - gaps without facing edges below the minimum spacing
     - not measured
     - 0 on M1 to M9

Not checked
-----------

Sign-off's drc checks a fifth of the windows in each run, and the eight
draws hold about half of them. The kit's deck has not run on the rest of
the die. There the grid stage's rule covers every supply piece, and the
router's wires keep the technology LEF's widths.
Releases 1.1, 1.2, 2.0, 2.1 and 3.0 were laid out before the fix and not
again; release 1.2's final DEF holds the same 18 pieces, and the others
were not checked.
