Run r11: the lane start ECO on release 1.1's routed database
===========================================================

Release 1.1 gives stale lane words after core_rst_n falls on the last rx_fclk
edge of a lane whose clock then stops (review row DR-39, bench case
``lane_stop_edge``). Release 1.2 fixes it as a functional ECO on release
1.1's routed database, so that every cell and wire of the signed-off layout
stays where it is except for the change itself. This run builds the ECO on a
copy of run r10's database (whose files equal release 1.1's, as
``runs/release_1.1/databases.md5`` records) and judges it with sign-off under
``signoff/perentie_psa_eco.toml``.

The change
----------

The patch ``eco/lane_start.patch`` adds a 3-bit count of alive edges for each
lane in link_rx. The core counts a lane as running only on the fifth edge
after its own reset, and on every edge before that it takes up the lane's
write pointer again, as it did on the first edge in release 1.1. The reasoning
for five is in the specification's link_rx section.

Synthesis of the patched copy gives 47,590 cells against release 1.1's 47,312.
Synthesis also builds many unchanged cones in other ways, so the ECO does not
take the new netlist whole. ``scripts/eco_cones.py`` keys every net by its
whole fan-in cone and copies only what the four changed registers
(``running_q[3:0]``) and the twelve new ones (``edges_q``) need. A cone net
whose key, or whose function over at most six register outputs, a released
net also has is taken from the database instead. Each running_q keeps its
placed D driver (an OA21x2 of the same cell in both netlists), whose inputs
are moved, so no released cell is removed.

ECO size, as stated before the run and set as the configuration's goals:

.. list-table::
   :header-rows: 1

   * - figure
     - stated
     - sign-off (frozen)
   * - cells added
     - 58 (46 gates, 12 flops)
     - 58
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
   * - nets routed again
     - 81
     - 81
   * - released nets that gain or change a pin
     - 21
     -

The first layout of the ECO named its new flops with bare bus brackets, while
the database keeps released names with escaped ones. Sign-off then matched 24
of the new nets and the two clock leaves they join to no netlist pins and
failed parasitics on 26 nets; the flops are now named as the database names
its own. A first cone copy also removed the four old D drivers and added new
ones of the same cell, which the frozen placement check counts as four
removed cells; keeping them cut the ECO from 62 added and 4 removed cells to
58 and none.

Placement and routing
---------------------

The ECO starts from release 1.1's final database, removes the fillers, makes
the edits, puts each new cell at the mean place of its neighbours and then
legalizes with every released cell locked. The new cells took free sites
beside the lane logic at the east side, between x 146.2 and 179.7 um and y
175.0 and 228.4 um (die 189.5 x 282.2 um). Each lane's three edge-count flops
stand within 3 um of its running_q flop. The twelve flops join clk_core at
the leaf of their lane's synchronizers (clknet_leaf_189 for lanes 0 to 2,
clknet_leaf_190 for lane 3), so no released sink moved. Incremental global
routing and a detailed route of the 77 touched nets took under a minute with
no violation left. Fill, views and GDS follow.

The new flops are plain flops and join no scan chain. Adding them would
restitch released chains and change release 1.1's scan order and patterns,
so the twelve flops and the logic only they observe are left out of scan
test, and the 16 chains shift as released.

Results
-------

Sign-off, ``--only logic,timing,layout,decks`` on the ECO layout (commit
ca78003, whose stage names the new flops as the database does), against release 1.1 (run r09/r10):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO
   * - setup slack, worst
     - +4.1 ps
     - +4.1 ps
   * - hold slack, worst
     - +0.7 ps
     - +0.7 ps
   * - IR drop, VDD / VSS
     - 1.40% / 1.88%
     - 1.40% / 1.88%
   * - power on the workload
     - 85.3 mW
     - 85.3 mW
   * - placed cells
     - 57,443
     - 57,501
   * - wire length
     - 737,861 um
     - 738,299 um
   * - DRC, LVS, routing, frozen, equivalence (equiv, rtl)
     - pass
     - pass

Every check that ran passed: size, structure, equiv, rtl, crossings, frozen,
placement, macros, grid, routing, power, ir, lvs, drc, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions; antenna is not
applicable. ``make eco-function`` then passed lock, design, bench (21 of 21
items) and coverage on the patched copy. The whole run with the record, the
own checks and the clean-checkout run are in the release 1.2 record.
