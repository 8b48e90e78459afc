Runs r28 and r29: release 1.3, the repaired function laid out
=============================================================

Release 1.3 is the 1.0625 GHz grade laid out from sources that repair ten
faults seen at the ports of releases 1.2 to 3.0 (review rows DR-53 to
DR-62). The faults touched many units, so we laid the block out again
rather than patch the released database: the flow, its settings, the
outline, pins and grid are release 1.1's, and the sources are release 1.2's
with the lane start of DR-39 folded in and the ten repairs. Each repair has
a directed bench case that failed on release 1.2's sources
(``82ebafd`` before the repairs, ``ec7e817`` to ``a8f8fca`` the repairs).

Run r28 was ``make signoff SIGNOFF_RECORD=--record`` on commit 35f8430. The
layout took 5 minutes at 4 threads, and the sign-off 46 minutes at 8. The
[frozen] table held the layout to release 1.2's final DEF, rebuilt from
commit 200d0c2 by ``make release-1.2-def`` with all 7 recorded files
matching: 0 changes to ports, pins, pin order, outline, M8, V8 and M9.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       46 of 46 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
   SIGNOFF FAIL perentie_psa (not signed off): 28 passed; failed: gatesim

Every gate simulation failed at 1.3 ns: ``link: filler word with frame 1001
carries W = caea134485799e29``. The gate simulation starts the flops at
random, and the lanes show those values until the link side takes the
power-on reset. The device model now parses every word from the block (for
the filler rule of DR-57) and judged these. It now reads no lane word until
16 link words after the power-on reset (commit 55c2d49). The RTL bench runs
from zeros, which is why it passed.

Our own scan shift check failed chain 13 (rx_fclk[1]) on its structural
trace, ``no single scan path from net _007341_ after 177 flops``, while the
chain shifted its pattern in simulation. Repair had put a CKINVDCx20 on the
chain's end, and the trace followed only BUF, INV and HB cells. It follows
clock inverters now (commit 92cbba0), and chain 13 traces 177 flops. Its bad
input named chain 3's old length of 1,530 flops and now takes any length.

Mutant 103, the retry match's function compare held at 1, survived r28's
draw (19 of 20 control mutants caught, within the bar). cfg_retry_data now
writes the same data to the other function's register, which must be
forwarded (commit 759345f). The landing checks at commit 92cbba0 still list
103 as a survivor. We first took a failing repeat of the timers run with
``+signoff_mutant=103`` as a sign that sign-off had missed a failure, but
that failure came from the unloaded shadow word described below, not from
the mutant. The cause, that the mutant sits in entry 9 alone, and the step
that now catches it are in ``r31_release_1.3_signoff.rst``.

The hand-off views of release 1.3 were built from r28's database and read
back with 0 faults (``make handoff handoff-readback``,
``runs/r28_release_1.3/handoff_readback.txt``), and its LEF is byte-equal to
release 1.2's (MD5 2213c51be32c85ff5039553110ea6c19), so the chip takes it in
release 1.2's place with the same abstract.

Run r29 was the same target on commit 92cbba0, on the same layout and with
the same figures. 28 checks passed again, every own check passed (scan shift
16 of 16, four-state 9 of 9), and the gate simulation failed 4 of its 24
items, all from the bench (``runs/r28_release_1.3/gatesim_r29.txt``):

.. code-block:: text

   synth/test=timers,then=entry_stall,cfg_retry_data fails from seed1, seed2, seed3, ones:
     completion status 100 for tag 432 (kind 1 f1 r03c), allowed 00000001
   final/test=lane_stop,then=lane_stop_edge fails from seed2:
     link: filler word with frame 1100 carries W = 471614cd0c0e6f5e (at 1.3 ns)

The new step of cfg_retry_data writes function 1's register 60, whose shadow
word the gate simulation fills at random. The write met a double-bit error
and was answered with Completer Abort, as the specification says, where the
RTL's memory model starts at zeros. The step now loads that word over AHB
first. The lane_stop run does its own power-on reset without the bench's
power_on task, so its device model judged the lanes' random start values;
it now starts the same wait. Run r30 (``signoff run --only gatesim`` on the
same layout, with the corrected bench, commit 026fa73) passed 24 of 24 in
12 minutes (``runs/r28_release_1.3/gatesim_r30.txt``). Every check of the
sign-off has now passed on this layout, but in two runs, so the gate
simulation stays on ``signoff/pending`` and release 1.3 is not signed off
until one whole run gives SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r12)
     - release 1.3 (r28)
   * - setup slack, worst mode and corner
     - +4.1 ps
     - +3.2 ps (func FF, tx_data[31])
   * - hold slack, worst
     - +0.7 ps
     - +0.8 ps (func SS, tx_data[55])
   * - cells after synthesis, placed cells
     - 47,300, 57,501
     - 48,554, 59,408
   * - cell area
     - 10,173 um2
     - 10,473 um2
   * - utilization at the floorplan, final
     - 52.4%, 54.4%
     - 52.9%, 55.0%
   * - clk_core skew and insertion, slow
     - 61.5 ps, 309.4 ps
     - 69.8 ps, 319.7 ps
   * - clk_link skew, slow
     - 30.1 ps
     - 52.9 ps
   * - receive mismatch, transmit pin skew, worst
     - 29.4 ps, 19.3 ps
     - 21.9 ps, 19.0 ps
   * - static IR drop VDD, VSS
     - 1.40%, 1.88%
     - 1.41%, 2.13%
   * - power on the workload
     - 85.3 mW
     - 81.9 mW (68.2 mW in the macros)
   * - SLVT share
     - 6.1%
     - 5.2%

The repairs add about 1,250 cells after synthesis, most of them the 16 flops
and 36-bit compare of each timer entry's write key, and 1,900 placed cells.
The two power figures are not comparable. Sign-off averages power over the
whole workload run, which now lasts 103.8 us against about 32 us, because its
first device reads wait the 81,920 cycles after reset that the repair of
DR-61 no longer lets a register write shorten. The idle start lowers the
average. Excerpts are in ``runs/r28_release_1.3/``.
