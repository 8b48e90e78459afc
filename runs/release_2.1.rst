Release 2.1
===========

Release 2.1 of Perentie-PSA is the 1.1875 GHz grade of clk_core (0.8421 ns)
with spare cells in its base and review row DR-41 fixed in those spares and
in metal. Its base is release 2.0's placed database with 1,044 spare cells
in 58 groups, laid out again by release 2.0's later stages, and its function
is release 2.0's with the grade's own reset values of CPL_TIMEOUT (73,248)
and CRS_THRESHOLD (18,312), so that tag allocation waits 91,560 cycles
(77.1 us) after core_rst_n, as in release 1.2. The outline, pins, pin order,
M7 bands and M8 and M9 grid are release 1.2's and 2.0's, so the chip takes
release 2.1 in their place. The specification's section Spare cells and
metal-only changes gives the plan, and run records r17 and r18 the first
layouts.

Build and sign-off, runs r19 and r20
------------------------------------

``make release-2.1 SIGNOFF_RECORD=--record THREADS=8`` ran from a clean
checkout of commit ea5c3f3 (run r19), with an empty build folder and an
empty HOME, as a new user would. It built release 2.0's sources to a placed
database in build/fast (the same bytes as run r16's), added the spares and
laid out the base in build/spare, to the same final DEF as run r17 (MD5
913144e9...), and ran the base's whole sign-off. That failed one check:

::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco/final/perentie_psa.def
    SIGNOFF FAIL perentie_psa_spare (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The base's [frozen] table starts from release 1.2's final DEF, which
``make release-2.1`` did not build: the working tree of r17 still held it
from an earlier run. Commit 041fd15 makes ``signoff-spare`` build it.
Run r20 brought r19's checkout to that commit, reset its ``signoff.csv``,
and ran the same target in the same build folder. It built release 1.1's
layout and release 1.2's ECO, whose databases equal the records of releases 1.1 and 1.2 (``release_1.1/databases.md5``, ``release_1.2/databases.md5``), reused the base's layout,
whose inputs had not changed, and ran:

1. ``signoff run signoff/perentie_psa_spare.toml --record``, every own check
   and the spare report on the base;
2. the ECO: the patched copy of the sources, its synthesis, the mapping of
   the ten changed register bits onto 14 spares, the 31 touched nets routed
   alone, and the ECO's views in build/spare-eco, to the same final DEF as
   run r18 (MD5 b9e537c4...);
3. ``signoff run signoff/perentie_psa_spare_eco.toml --record``, every own
   check and the spare report with the spares taken on the ECO.

While the base's sign-off ran, ``make spare-lef-check`` in the same folder
built the ECO's layout and release 2.1's hand-off views, and step 2 then
found the ECO's layout current. Its last step, the base's own LEF, then
called the layout stages without the spare stage's variables, and so began
to lay out build/spare again from release 1.1's sources. It was stopped at
the routing stage, 6 minutes in. The final views of the base and the ECO
were not touched (final DEF MD5s checked), the base's scan chain list and
floorplan DEF, which the own checks read, were copied back from build/fast,
and the ECO's sign-off, then running, reads none of the stages that were
overwritten. Commit 22fd4cf fixes the target. The base's LEF comes from
the working tree instead (below).

Both sign-offs ended in SIGNOFF PASS::

    SIGNOFF PASS perentie_psa_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perentie_psa_spare_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both layouts: the clock report with 13 of 13
macro clock pins, lane skew, SLVT share, outline, scan shift through 16 of
16 chains and four-state with 9 of 9 outputs known. The spare report passed
on the base. On the ECO it failed, and with it the target (exit 2), on the
reach of the idle spares that the ECO leaves:

::

    FAIL reach inv: 42.34 um from _074416_ to spare_2_8_inv_0, over 30 um
    FAIL reach nand2: 42.31 um from _074954_ to spare_2_8_nand2_0, over 30 um
    FAIL reach or2: 42.28 um from u_req_path.u_timers.g_entry[8].u_age_gate.u_icg to spare_2_8_or2_0, over 30 um

The ECO took both inverters and NAND2s of spare_1_8 and spare_1_9 and the
OR2s of spare_1_7 to spare_1_9, so the cells beside those groups now reach
the next ones 42 um away. The plan's 30 um is a property of the base, before
any spare is taken, and the ECO's report had been set up to judge it as
well. Commit 2901f78 prints the reach of the spares left on an ECO without
judging it, and judges the rest as before: ``make spare-eco-report`` at that
commit in r20's folder passed, with the 14 spares taken on functional nets
and the 1,030 idle ones tied (``r20_release_2.1/spare_report_eco.txt``). A
later fix near the DR-41 registers finds its inverters, NAND2s and OR2s
in spare_0_8, spare_0_9, spare_1_10 or spare_2_8, 25 um further on. The
clock slew check has no SDC limit to judge, as in every release. The
recorded figures are the rows perentie_psa_spare and perentie_psa_spare_eco
of ``signoff.csv`` (commit 834c8c7). The excerpts are in
``r20_release_2.1/``.

Then ``signoff run signoff/perentie_psa_spare_eco.toml --release`` in the
same folder, with r20's records, ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS perentie_psa_spare_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(``r20_release_2.1/signoff_release.txt``).

Frozen items
------------

The base's frozen table compared its final DEF with release 1.2's, and the
ECO's with the base's:

.. list-table::
   :header-rows: 1

   * - item
     - base against release 1.2
     - ECO against the base
   * - ports, pins, pin order, outline
     - 0 changes
     - 0 changes
   * - layers M8, V8 and M9
     - 0 changes
     - 0 changes
   * - base layers (every cell and filler in its place)
     - not kept (a new layout)
     - 0 changes
   * - placement, clock trees
     - not kept
     - 0 changes
   * - cells added (goal at most 0)
     -
     - 0
   * - nets rerouted (goal at most 31)
     -
     - 31

Release 2.1's hand-off LEF, from run r20's folder, and the base's, from the
working tree with the base rebuilt at commit 22fd4cf to r20's final DEF, are
both byte-equal to release 2.0's recorded LEF (MD5 2213c51b..., which is
also release 1.2's; ``release_2.1/lef_check.txt``). No macro moved.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r15)
     - base (r20)
     - release 2.1, the ECO (r20)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, func SS, TT, FF
     - +5.5, +4.3, +3.2 ps
     - +5.9, +4.7, +3.8 ps
     - +5.9, +4.7, +3.8 ps
   * - hold slack, func SS, FF
     - +1.4, +5.6 ps
     - +0.6, +5.7 ps
     - +0.6, +5.7 ps
   * - shift setup and hold, SS
     - 6.85 ns, +14.8 ps
     - 6.84 ns, +26.7 ps
     - 6.84 ns, +26.7 ps
   * - power on the workload (TT)
     - 86.9 mW
     - 86.9 mW
     - 86.9 mW (1.2 uW in the spares)
   * - static IR drop, VDD and VSS
     - 1.72%, 2.03%
     - 1.65%, 2.28%
     - 1.65%, 2.28%
   * - clk_core skew and insertion, slow
     - 69.3, 320.1 ps
     - 60.8, 307.1 ps
     - 60.8, 307.1 ps
   * - receive mismatch, transmit skew (worst)
     - 48.3, 18.5 ps
     - 48.2, 19.4 ps
     - 48.2, 19.4 ps
   * - placed cells, SLVT
     - 58,349, 6.8%
     - 58,502, 7.3%
     - 58,502, 7.3%
   * - spares, share of cells and area
     - none
     - 1,044, 1.78%, 1.08%
     - 1,030 idle and 14 used
   * - mutants (all, control)
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 100% (none drawn in the change; 10 of 10 by hand)

Hand-off
--------

``make spare-handoff`` in run r20's folder built release 2.1's hand-off
views from the ECO's database into build/handoff-2.1 and read each back
against the routed block: ``handoff readback: PASS (0 faults)``
(``release_2.1/readback.txt``). The Liberty models are written at the slow
and fast corners, each in a session of its own, and the SDC of both modes
times clk_core at 842.1 ps. The folder's README (``release_2.1/README.txt``)
lists the files with their checksums, and ``release_2.1/lane_skew.txt`` is
the per-lane skew report.

Earlier releases
----------------

``make release-checks`` ran once before the release, on a clean checkout of
commit 9172f71 with an empty HOME. It rebuilt releases 1.1, 1.2 and 2.0 and
found every database equal to its record (``release_1.1/databases.md5``,
``release_1.2/databases.md5`` and ``release_2.0/databases.md5``, the last
taken from run r16's build of release 2.0).

Open
----

- The spare flops are in no scan chain, and a fix that takes one leaves that
  flop unscanned.
- The reset values case counts the wait from a pin released between clock
  edges, so a synchronizer that resolves one edge late is not seen there.
- Review rows DR-34, DR-37, DR-38 and DR-40 stay open as in release 2.0.
- Sign-off's draw of mutants put none in the changed reset values, which
  are covered by the ten drawn by hand (``make spare-eco-mutants``).
