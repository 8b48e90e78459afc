Release 1.0
===========

Release 1.0 of Perentie-PSA goes to chip integration from the layout of run
r08, commit ff9a023 (RTL of commit a6c9118). The hand-off views were made by
``make handoff`` at commit 7c583c2, whose changes after ff9a023 are in the
hand-off scripts only, from that same database.

The block is not signed off. The closing sign-off run gave::

    SIGNOFF OPEN perentie_psa (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is static IR drop on VDD, 3.42% against 3% at the
tag-state macro, listed in ``signoff/pending`` with its cause. Because an
item is open, ``signoff run --release`` was not run; the release goes out
from the best routed database with the pending list, as the README says.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
     - view
   * - perentie_psa.gds
     - 131,694,732
     - routed layout, standard cells merged
   * - perentie_psa.lef
     - 239,925
     - abstract: outline, pins in the integration notes' order, M8 and M9 straps as supply pins, M7 open only in the three bands
   * - perentie_psa.v
     - 8,151,268
     - final netlist with scan
   * - perentie_psa_slow.lib, perentie_psa_fast.lib
     - 2,004,233 and 2,062,692
     - timing models of mode func, each written with only its corner loaded
   * - perentie_psa_slow.spef, perentie_psa_fast.spef
     - 87,426,222 each
     - parasitics; the kit's rules hold one RC model, so the two are the same extraction
   * - perentie_psa_func.sdc, perentie_psa_shift.sdc
     - 37,666 and 35,428
     - stand-alone constraints, every budget written out, each exception with its reason
   * - lane_skew.txt
     - 2,207
     - per-lane receive mismatch and transmit skew at both corners, worst bit named

Read-back
---------

``make handoff-readback`` read each view once against the routed block and
passed with no fault; its full output is ``release_1.0/readback.txt``. In
short:

- The LEF in the router: outline, all 807 signal pins in name, direction,
  shape and edge order, the supply pins equal to the database's straps, no
  block M7 in the bands, and every pin in place with the block mirrored.
- The LEF in KLayout against the GDS: the same outline, every pin inside its
  GDS pin shape, and all GDS metal of M4 to M9 inside the LEF's pins and
  obstructions.
- The Liberty in the timer: the 28 output arrivals within 0.68 ps of the
  routed netlist's, and the input setup and hold at most 7.1 ps
  pessimistic and never more than 0.03 ps optimistic.
- The hand-off SDC on the final netlist: no unmatched object, and every
  port slack within 0.002 ps of the flow's constraints at each mode and
  corner, beyond the small move of the reference registers.

Two faults were found by the read-back before the release and fixed at
their cause: M8 via metal of the tag-state macro's wide stacks missing from
the obstructions (84 pieces), and then via metal listed as supply pin shapes
(commits eae006b and 7c583c2). ``make handoff-readback-fails`` shows each
reading failing on a bad view.

Not covered: the LEF has not been routed inside a real top, and the two
SPEF files cannot differ with this kit.
