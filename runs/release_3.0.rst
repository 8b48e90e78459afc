Release 3.0
===========

Release 3.0 of Perentie-PSA is the 1.0625 GHz grade of clk_core (0.9412 ns)
in a compact outline: release 1.2's function, the patched copy of the
sources with release 1.2's reset values, laid out anew in a die of 167.616
by 257.310 um (43,129 um2, 19.3% less than release 1.2's), with 1,458 spare
cells from the start and their flops in the scan chains. Its ports, the
edge of each and their order are release 1.2's. The specification's section
Compact derivative gives the plan and the figures, and run records r21 to
r26 the layouts that led to it.

Build and sign-off, run r27
---------------------------

``make release-3.0 THREADS=4`` ran from a clean checkout of commit d9be8f8
with an empty build folder and an empty HOME, with no edit between start
and end. It built release 1.1's layout and release 1.2's ECO (the [frozen]
table's start), release 1.2's patched sources in build/compact at 4
threads, to the same final DEF as run r26 (MD5 cd79087b), and ran:

1. the whole sign-off of ``signoff/perentie_psa_compact.toml`` against
   run r26's recorded figures;
2. the floorplan check, every own check, and the spare report with both
   reach figures;
3. the hand-off views in build/handoff-3.0 and their read-back.

The sign-off ended in SIGNOFF OPEN, with every check passed but the power
goal, which is the row on ``signoff/pending`` (excerpt in
``release_3.0/signoff.txt``)::

    OPEN  goals        7 of 8 items passed, 0 s
            fail power_mw: 85.365 (at most 85.3) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN perentie_psa_compact (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Its figures equal run r26's: setup +3.7 ps and hold +0.3 ps at worst,
power 85.365 mW, IR 1.89% and 2.55%, die 43,129 um2 and 56,968 placed cells.
The floorplan check, every own check and the spare report passed
(``release_3.0/own_checks.txt``): clock report, lane skew, SLVT share 6.1%,
outline, scan shift through 16 of 16 chains, four-state 9 of 9, and the
spare report with the reach after a fix. Clock slew is listed, since the SDC
sets no limit on it.

The release bars (``signoff run --release``) were not run: under them
nothing may be open, and the power goal is.

Hand-off
--------

The target then built release 3.0's views in build/handoff-3.0 from the
final database (``release_3.0/README.txt``, with the lanes' skew report in
``release_3.0/lane_skew.txt``): GDS, a new LEF with 807 signal pins in pin
order (west 536, north 125, east 146), VDD 1,079 and VSS 1,296 strap shapes
and M7 open over the three bands, Liberty at the slow and fast corners,
the netlist, SPEF, and SDC for func and shift with clk_core at 0.9412 ns.
``make handoff-readback`` then read every view back against the routed
block and passed with 0 faults (``release_3.0/readback.txt``): the LEF in the
layout tool and against the GDS in KLayout, the Liberty views against the
block's own timing, the SDC of both modes with no unmatched name and equal
slacks, and the SPEF against the final extraction. The whole target took
146 minutes and ended with exit 0.

Earlier releases
----------------

Release 2.1's database bytes are recorded in ``release_2.1/databases.md5``.
``make release-checks`` ran on clean checkouts of commit 89bf35b and of
commit d9be8f8, whose layout scripts release 3.0 is built with, with an
empty HOME, and rebuilt releases 1.1, 1.2, 2.0 and 2.1 to every recorded
byte both times (38 minutes at 4 threads).

Landing checks
--------------

``.ci/run`` passed on a clean clone of commit dfb06b5 with an empty HOME, 14
of 14 steps in 67.6 minutes at 4 threads, with the new step
``compact-flow`` (``make compact-early``: the derivative's constraint and
floorplan checks and sign-off's early checks on its placed layout). The
later commits change the derivative's clock stage settings, its release
target, the pending row, the record and documents.
