Release 2.0
===========

Release 2.0 of Perentie-PSA is the 1.1875 GHz grade of clk_core (0.8421 ns)
of release 1.2. It has release 1.2's function, that is release 1.1 with the
lane start change of ``eco/``, and release 1.2's outline, pins, pin order,
M7 bands and M8 and M9 grid, so the chip takes it in place of release 1.2
without a change. hclk, clk_link, the lane clocks and the shift mode are
unchanged. The specification's section Speed grades gives the plan, the
register values and the times at the new clock.

Unlike release 1.2, which is an ECO on release 1.1's database, release 2.0
is a new layout. It is built from release 1.2's patched sources by release
1.1's stages, in build/fast, with the constraints' clk_core period taken from
CORE_PERIOD_PS (842.1) and one clock stage setting of the grade (FLOW_GRADE
fast, see run r15). Its twelve lane start flops are scan flops in the
clk_core chains, and the 16 chains shift end to end.

Build and sign-off, runs r15 and r16
------------------------------------

``make release-2.0 SIGNOFF_RECORD=--record`` ran from a clean checkout of
commit 03e4627 (run r15), with an empty build folder and an empty HOME, as
a new user would. The target:

1. rebuilt release 1.1 and release 1.2 and checked their databases against
   ``release_1.1/databases.md5`` and ``release_1.2/databases.md5``: all
   equal;
2. built the grade from synthesis to GDS (47,288 cells after synthesis,
   58,349 placed);
3. ran ``signoff run signoff/perentie_psa_fast.toml --record`` and every own
   check on the grade's layout.

The sign-off ended::

    SIGNOFF PASS perentie_psa_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults

and every own check passed: the clock report with 13 of 13 macro clock
pins, lane skew, SLVT share, outline, scan shift through 16 of 16 chains and
four-state with 9 of 9 outputs known. The clock slew check has no SDC limit
to judge, as in every release. The recorded figures are the rows
perentie_psa_fast of ``signoff.csv`` (commit ae30649).

Run r16 repeated ``make release-2.0`` from a clean checkout of commit
ae30649 and built the same final DEF. Its sign-off gave SIGNOFF PASS with 30 items passed (the record of figures among them, 19 of 19 against r15's rows), and every own check passed with the same figures. The excerpts are in
``r15_fast_grade/``.

Frozen items
------------

Sign-off's frozen table compared the grade's final DEF with release 1.2's:

.. list-table::
   :header-rows: 1

   * - item
     - changes
   * - ports, pins, pin order
     - 0
   * - outline
     - 0
   * - layers M8, V8 and M9
     - 0

``make fast-lef-check`` built release 1.2's hand-off LEF from its ECO
database and compared it with the grade's: the two files are byte-equal.
No macro moved.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r12)
     - release 2.0 (r15)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - clk_core period
     - 0.9412 ns
     - 0.8421 ns
   * - setup slack, func SS, TT, FF
     - +6.2, not compared, +4.1 ps
     - +5.5, +4.3, +3.2 ps
   * - hold slack, func SS and FF
     - +0.7, +5.5 ps
     - +1.4, +5.6 ps
   * - shift mode, setup and hold at SS
     - not compared
     - 6.85 ns, +14.8 ps
   * - static IR drop, VDD / VSS
     - 1.40% / 1.88%
     - 1.72% / 2.03%
   * - power on the workload
     - 85.3 mW
     - 86.9 mW
   * - cells after synthesis, placed cells
     - 47,578, 57,501
     - 47,288, 58,349
   * - SLVT share
     - 6.1%
     - 6.8% (3,966 cells)
   * - cell area, wire length
     - 10,173 um2, 738,299 um
     - 10,270 um2, 733,187 um
   * - clk_core skew and insertion, 13 macro pins, slow
     - 61.5 ps, 309.4 ps
     - 69.3 ps, 320.1 ps
   * - receive mismatch, worst lane
     - 29.4 ps (lane 3)
     - 48.3 ps (lane 2)
   * - transmit pin skew, worst lane
     - 19.3 ps (lane 1)
     - 18.5 ps (lane 1)
   * - DRC, LVS, routing, equivalence, gate simulation
     - pass
     - pass

Function
--------

The bench is release 1.2's. The grade's design description runs each of
its twelve runs with ``+period_ns=0.8421``, with ``lane_stop
+then=lane_stop_edge``, and sign-off ran them on the RTL (bench, 21 of 21
items) and on the synthesis and routed netlists (gate simulation, 24 of
24). Mutants scored 96.7% and coverage 97.7% of lines and 97.1% of
branches. ``make eco-function`` runs the same bench at 0.9412 ns. The lane
margin test (``make lane-margin``) passes the fifth-edge start at 0.9412 and
0.8421 ns with either synchronizer resolving one cycle late at random, and
fails a copy that starts the lane on the fourth edge at both periods.

Release run and hand-off
------------------------

The release run, ``signoff run signoff/perentie_psa_fast.toml --release -j 8``
on r16's database at commit ae30649, ended::

    SIGNOFF PASS perentie_psa_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the pending list empty, the frozen check and the goal period_ns (at most 0.8421) passing, and the record of figures passing 19 of 19 items against the rows that run r15 wrote into ``runs/signoff.csv``. Its log is ``r15_fast_grade/signoff_release.txt``.

``make fast-lef-check`` then built the grade's hand-off views into
build/handoff-2.0 from its final database (``make handoff handoff-readback``
with the grade's settings), built release 1.2's views from its ECO database,
and compared the two LEF files: they are byte-equal. The grade's Liberty is
written at the slow and the fast corner, each in a session of its own, and
its SDC files set clk_core's period to 842.1 ps. The read-back passed with 0
faults (``release_2.0/readback.txt``): the LEF's 807 pins and straps match
the database and the GDS, the Liberty models read the netlist's output
arrivals within 0.45 ps at the slow corner and 0.23 ps at the fast corner,
and the SDC gives the flow's slacks within 0.002 ps in both modes and at
both corners. The views' list and checksums are in
``release_2.0/README.txt``, and the lane skew report in
``release_2.0/lane_skew.txt``.

Left open
---------

- Review row DR-40: a lane can drop words at its start when its
  synchronizers resolve late. The receiver is hunting then and discards
  them, so no data is lost, but LANE_DROP counts them. ``make
  lane-margin-strict`` fails on it.
- Review row DR-41: the wait of tag allocation after core_rst_n is 69.0 us,
  against 77.1 us in release 1.2, and no register changes it.
- The link_align mutant that the analysis leaves undecided, as in release
  1.2.
- Review rows DR-34, DR-37 and DR-38 stay open, as in release 1.1.
