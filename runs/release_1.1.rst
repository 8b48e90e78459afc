Release 1.1
===========

Release 1.1 of Perentie-PSA goes to chip integration signed off, from the
layout of run r09. That layout was built by ``make signoff`` from a clean
checkout of commit 4a0216b (RTL of commit 200268a, macro clocks gated by
their port enables). The release run and the hand-off views were made at
commit 1f5da17 on that same database. The commits between 4a0216b and
1f5da17 change documents and run records only, among them the power figure
of ``runs/signoff.csv``, which was recorded again on this layout.

The release run, ``signoff run signoff/perentie_psa.toml --release -j 8``,
ended::

    SIGNOFF PASS perentie_psa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list was empty, and the record of figures passed 19 of 19 items
against ``runs/signoff.csv``, which then held r08's figures with the power
recorded again on this layout. A whole ``--record`` run on the same layout
(SIGNOFF PASS, 28 checks passed) then wrote all 17 figures of this layout
into that file.
The whole log is ``release_1.1/signoff_release.txt``. The five checks that
do not apply are the same as in r09: nothing is frozen or rebuilt, the kit
has no antenna rules, the block has no hardened level, and no fault is
listed for the run.

Confirming run r10
------------------

``make signoff THREADS=8`` then ran from a clean checkout of commit 050fa97,
with an empty build folder and an empty HOME, as a new user would. It
rebuilt the block from the RTL and gave::

    SIGNOFF PASS perentie_psa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record of figures passing 19 of 19 items against the renewed
``runs/signoff.csv``, and every own check passed. Its final netlist is the
same file as r09's (equal checksum), and the clock, lane skew, clock slew,
SLVT and outline reports are the same as r09's to the character, so the
released views stand for this run too. The routed database before the final stage is
the same file as r09's. The two GDS files differ in 1,752 bytes, every one
of them inside the date fields of the library and structure headers. Its log is
``r10_signoff/signoff.txt``.

Figures
-------

The release run read these from the r09 layout, and they equal r09's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r08)
     - release 1.1 (r09)
   * - verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF PASS
   * - setup slack, worst
     - +3.8 ps
     - +4.1 ps
   * - hold slack, worst
     - +0.5 ps
     - +0.7 ps
   * - static IR drop, VDD / VSS
     - 3.42% / 2.84%
     - 1.40% / 1.88%
   * - power on the workload
     - 121.0 mW
     - 85.3 mW
   * - cells after synthesis
     - 47,491
     - 47,300
   * - cell area
     - 10,289 um2
     - 10,166 um2
   * - wire length
     - 735,497 um
     - 737,861 um

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - view
   * - perentie_psa.gds
     - 131,657,808
     - routed layout, standard cells merged
   * - perentie_psa.lef
     - 270,460
     - abstract: outline, pins in the integration notes' order, M8 and M9 straps as supply pins, M7 open only in the three bands
   * - perentie_psa.v
     - 8,027,771
     - final netlist with scan
   * - perentie_psa_slow.lib, perentie_psa_fast.lib
     - 2,010,521 and 2,050,303
     - timing models of mode func, each written with only its corner loaded and without the clock port's driving cell
   * - perentie_psa_slow.spef, perentie_psa_fast.spef
     - 87,640,821 each
     - parasitics; the kit's rules hold one RC model, so the two are the same extraction
   * - perentie_psa_func.sdc, perentie_psa_shift.sdc
     - 38,163 and 35,404
     - stand-alone constraints, every budget written out, each exception with its reason
   * - lane_skew.txt
     - 2,207
     - per-lane receive mismatch and transmit skew at both corners, worst bit named

The folder's own README.txt, with each file's checksum, is
``release_1.1/README.txt``. The LEF grew by 34.5 KB over release 1.0,
because the six M9 straps drawn at the band edges and their M8 stacks are
now supply pins and obstructions.

Read-back
---------

``make handoff-readback`` read each view once against the routed block and
passed with no fault. Its full output is ``release_1.1/readback.txt``.

- The LEF in the router: outline, all 807 signal pins in name, direction,
  shape and edge order, the supply pins equal to the database's straps
  (VDD 1,449 and VSS 969 shapes), no block M7 in the bands, and every pin
  in place with the block mirrored.
- The LEF in KLayout against the GDS: the same outline, every pin inside its
  GDS pin shape, and all GDS metal of M4 to M9 inside the LEF's pins and
  obstructions.
- The Liberty in the timer: the 28 output arrivals within 0.55 ps (slow) and
  0.23 ps (fast) of the routed netlist's, and the input setup and hold at
  most 5.33 ps pessimistic and never more than 0.04 ps optimistic.
- The hand-off SDC on the final netlist: no unmatched object, and every
  port slack within 0.002 ps of the flow's constraints at each mode and
  corner, beyond the small move of the reference registers.

``make handoff-readback-fails`` then showed each reading failing on its bad
view: two pins out of order, a renamed pin, closed bands, a GDS pin missing
from the LEF, late output arcs in the Liberty, a moved budget and a
misspelled port in the SDC.

Lane skew
---------

Every lane is within its budget at both corners (``release_1.1/lane_skew.txt``):
receive mismatch at most 29.4 ps (lane 3, rx_data[63], slow) against 60 ps,
and transmit pin skew at most 19.3 ps (lane 1, tx_fclk[1], slow) against
40 ps.

Not covered
-----------

- The LEF has not been routed inside a real top, and the two SPEF files
  cannot differ with this kit.
- The macros have only typical timing views, so paths and power that touch
  them are estimates, as the release run's notes say.
- DRC ran on 111 of the die's 551 windows, as sign-off draws them, and LVS
  traced metal and vias to the cells' pins without extracting devices,
  since the kit has no LVS deck.
- The weaknesses listed in the README stay: the north macros' clock pins
  arrive up to 28 ps ahead of the earliest register, and the design review
  rows DR-34 and DR-37 to DR-39 are open. The release also listed the tag
  state's write clock pin as having no timing check in its view. That was
  wrong: the pin's setup and hold are timed, and only the clock report left
  it out (see the tag state write port record).
