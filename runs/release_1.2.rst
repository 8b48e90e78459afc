Release 1.2
===========

Release 1.2 of Perentie-PSA is release 1.1 with one functional ECO. It fixes
review row DR-39: when core_rst_n fell on the last rx_fclk edge of a lane
whose clock then stopped, release 1.1 gave stale lane words until the next
link_rst_n. The core now reads a lane only from the fifth edge of its alive
toggle after its own reset (patch ``eco/lane_start.patch``; the reasoning is
in the specification's link_rx section). The change was made as a real
block is changed after sign-off: release 1.1's RTL, constraints and layout
stages are as released, and a scripted stage edits its routed database.

Build and sign-off, run r12
---------------------------

``make release-1.2 THREADS=8`` ran from a clean checkout of commit ed13ded,
with an empty build folder and an empty HOME, as a new user would. The
checkout was updated to commit ec56276 while the layout was being built,
before its sign-off began; that commit adds the recorded figures of run r11
to ``runs/signoff.csv`` and changes no input of any stage. The target:

1. rebuilt release 1.1 from the RTL to its final database, and checked its
   routed, ECO-stage and final databases against
   ``runs/release_1.1/databases.md5`` (run r10's files): all three equal;
2. applied the patch to a copy of the sources, synthesized the copy
   (47,590 cells), copied the changed cones into release 1.1's final
   database and routed them (``flow/functional_eco.tcl``), and wrote fill,
   views and GDS;
3. ran ``signoff run signoff/perentie_psa_eco.toml`` and every own check on
   the ECO layout.

Its ECO database, final netlist and synthesis netlist are the same files as
run r11's, which was made on a copy of r10's database (equal checksums). The
sign-off ended::

    SIGNOFF PASS perentie_psa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every own check passed (clock report with 13 of 13 macro clock pins,
lane skew, SLVT share, outline, scan shift through 16 of 16 chains,
four-state 9 of 9; the clock slew check has no limit to judge, as in release
1.1). The excerpts are in ``r12_signoff/``.

ECO size
--------

The size was stated before the run from the cone copy and r11, and set as
the goals of ``signoff/perentie_psa_eco.toml``. Sign-off's frozen check
measured it on r12's layout against release 1.1's final DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - stated (goal)
     - measured
   * - cells added
     - 58 (46 gates, 12 flops)
     - 58
   * - cells removed, moved, resized
     - none
     - 0, 0, 0
   * - nets routed again
     - 81
     - 81
   * - flops added
     - 12 (``edges_q``, three per lane)
     - 12, the only clock tree changes
   * - ports, pins, pin order, outline, placement, M8, V8, M9
     - unchanged
     - 0 changes each

The frozen table excepts only the twelve new flops, at the clock tree, where
they join clk_core at the leaf of their lane's synchronizers. Each changed
register (``running_q[3:0]``) keeps its released D driver, an OA21x2, whose
inputs were moved. The new cells took free sites beside the lane logic at
the east side, between x 146.2 and 179.7 um and y 175.0 and 228.4 um, with
each lane's three flops within 3 um of its running_q flop.

The new flops arrive at 247.0 to 250.1 ps early and 286.4 to 290.6 ps late
at the slow corner, inside the registers' spread, and clk_core's skew and
insertion are as released (61.5 ps and 309.4 ps slow, 33.5 ps and 203.5 ps
fast, with all 13 macro clock pins). Lane receive mismatch (29.4 ps, lane 3)
and transmit pin skew (19.3 ps, lane 1) are as released. The twelve flops
join no scan chain: adding them would restitch release 1.1's chains and
change its scan order and patterns. They and the logic only they observe
are therefore outside scan test; the 16 chains shift end to end as
released.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r09, r10)
     - release 1.2 (r11, r12)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, worst
     - +4.1 ps
     - +4.1 ps
   * - hold slack, worst
     - +0.7 ps
     - +0.7 ps
   * - static IR drop, VDD / VSS
     - 1.40% / 1.88%
     - 1.40% / 1.88%
   * - power on the workload
     - 85.3 mW
     - 85.3 mW
   * - cells after synthesis (sign-off's count)
     - 47,300
     - 47,578
   * - placed cells
     - 57,443
     - 57,501
   * - cell area
     - 10,166 um2
     - 10,173 um2
   * - wire length
     - 737,861 um
     - 738,299 um
   * - DRC, LVS, routing, equivalence (equiv with the patched synthesis, rtl with the patched RTL)
     - pass
     - pass

Function
--------

The ECO's bench runs hold every case of release 1.1's twelve runs and
``lane_stop_edge``, which runs after ``lane_stop`` in the same run
(``+test=lane_stop +then=lane_stop_edge``). Release 1.1's twelve runs still
pass on its RTL, and the paired run fails there. The receive lane's unit
test (``make eco-unit``, 12 cases) fails with stale words on release 1.1's
RTL and passes on the patched copy. In r12, bench (21 of 21 items), gate
simulation (24 of 24), coverage and mutants passed on the patched copy. Two
of the 30 drawn mutants survived, within the bar of 26: an inverted bit of
the Gray-to-binary conversion that sets lane 0's read pointer when the core
takes the lane up, which release 1.1's reset_sweep run caught and which the
five-edge start turned into lane skew that alignment absorbs, and one in
link_align that release 1.1's run set aside by rule and this run's analysis
did not settle. Both mutants drawn in the new logic (the edge count's
compare and its reset) are caught.

The first survivor got a better test after r12 (commit 65bac0f): in the
lane_stop_edge case each lane is reset with data words on its pins from
inside the reset until after its start, and LANE_DROP must count every word
but the five or more written before the fifth alive edge. ``make
eco-function`` then caught that mutant in the run ``test=lane_stop,
then=lane_stop_edge``, with bench, coverage and mutants passing. r12 and the
release run used the bench before it, so sign-off's gate simulation was run
again with it, ``--only gatesim`` at commit 73f5230 on the ECO database that
r11 and r12 built: 24 of 24 items passed, on the patched synthesis netlist
and on the ECO's final netlist.

Release run and hand-off
------------------------

The release run, ``signoff run signoff/perentie_psa_eco.toml --release -j 8``
on r12's database at commit ec56276, ended::

    SIGNOFF PASS perentie_psa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the pending list empty, the frozen check and the ECO's goals passing,
and the record of figures passing 19 of 19 items against the rows that run
r11 wrote into ``runs/signoff.csv``. Its log is
``r12_signoff/signoff_release.txt``.

``make handoff handoff-readback handoff-readback-fails`` then ran on the
same database with ``FINAL=build/eco/final`` (views in build/handoff-1.2).
The read-back passed with 0 faults, and every reading failed on its bad
view; the record is ``release_1.2/readback.txt``, with the views' list and
checksums in ``release_1.2/README.txt`` and the lane skew report in
``release_1.2/lane_skew.txt``. The abstract (LEF) and the func SDC are the
same files as release 1.1's, since the ECO moved no pin, obstruction or
strap; the GDS, netlist, Liberty and SPEF are the ECO's. The Liberty models
read the netlist's port timing within 0.55 ps on arrivals at the slow
corner.

Left open
---------

- The link_align mutant that the analysis leaves undecided on the patched
  copy, as above.
- The margin of the fifth edge over a fourth rests on the reasoning in the
  specification: in simulation the alive bit and the write pointer cross
  through equal synchronizers and arrive together, so a start on the fourth
  edge also passes the unit test.
- The twelve new flops are outside scan test.
- Review rows DR-34, DR-37 and DR-38 stay open, as in release 1.1.
