Runs r31 to r33: release 1.3 signed off
=======================================

Runs r28 to r30 had passed every check of release 1.3's sign-off on one
layout, but the gate simulation only in a run of its own, so the check
stood on ``signoff/pending``. These runs repeat the whole sign-off in one
go. The layout is the same in all of them: the flow's stages are redone
only when their inputs change, and the sources, constraints and settings
have not changed since run r28.

Run r31: a clean clone
----------------------

``make release-1.3 SIGNOFF_RECORD=--record THREADS=4`` ran in a fresh clone
of commit 5f8961d with an empty build folder and an empty HOME. It rebuilt
release 1.2's final DEF from commit 200d0c2 (7 recorded files matched),
synthesized and laid out the block, and ran the whole sign-off, in 73
minutes. The figures equal run r29's to the last digit (setup +3.176 ps,
hold +0.766 ps, 48,554 cells after synthesis, power 81.857 mW), so the
layout is rebuilt exactly from committed files.

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row perentie_psa:gatesim: remove the row
   SIGNOFF FAIL perentie_psa (not signed off): 27 passed; failed: gatesim

The gate simulation passed all 24 of its runs. The one failed item is the
pending row itself, which must go once nothing fails under it. The lock
check was not applicable in the clone, which lies outside the working tree
that holds the locked limits. The row was removed (commit b62a342). The
summary is ``r28_release_1.3/signoff_summary_r31.txt``.

Run r32: the release run
------------------------

``make release-1.3 SIGNOFF_RECORD=--release THREADS=4`` on commit b62a342,
in the working tree, holds the run to the release bars: nothing may be open,
and the figures must match those that run r29 wrote into
``runs/signoff.csv``. The target ended with exit 0 after 50 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS perentie_psa: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on the same layout: clock report (0 misses), lane
skew (0 misses), SLVT share 5.2%, outline, scan shift 16 of 16 chains and
four-state 9 of 9 outputs (``r28_release_1.3/signoff_release_r32.txt`` and
``own_checks_r32.txt``). The hand-off views were not built again, since
their inputs are run r28's database, which this run left unchanged. They
had been read back with 0 faults, with a LEF byte-equal to release 1.2's.

Mutant 103
----------

Sign-off's mutant check still listed one survivor in run r32, within its
bar (19 of 20 control mutants caught):

.. code-block:: text

   survivor 103 (control): rtl/request_timers.sv:423: 'info[entry].func == check_func'
   stuck at 1 in 'if (info[entry].cfg_write', in the logic of u_req_path.u_timers.answered_match

The run record of r28 said that the timers run with this mutant fails when
repeated by hand. That was wrong. The repeat used run r29's bench, in which
cfg_retry_data wrote an unloaded shadow word of function 1 and got Completer
Abort from its random contents, with or without the mutant. Repeated from
run r32's build, the timers run passes with ``+signoff_mutant=103``. The
mutated netlist shows why: the loop over timer entries is unrolled, and the
mutant holds the function compare at 1 in entry 9 alone (the compare
clocked by ``g_entry[9].u_info_gate``). The step put its write of function
0 into entry 0, the first free one, so the write to function 1 was checked
beside entry 0 only.

The step now fills all 16 entries with writes of function 0 that got CRS
and hold the device's answer, and beside every entry the same write to
function 1 must be forwarded; the entry that the first retry frees is
filled and checked again (commit 3661db9). In the simulator, RTL copies
that drop the compare for entry 0, 9 or 15 alone each fail the timers run
(``configuration write of 34cd0009 to f1 r03c, beside entry 9 with 34cd0009
to f0, never reached the device``); before the change the copies for
entries 9 and 15 passed. The real RTL passes all 12 runs, and the timers run
is 1.5 us longer in simulated time.

Run r33: the release run with the new step
------------------------------------------

``make release-1.3 SIGNOFF_RECORD=--release THREADS=4`` on commit 3661db9
repeated run r32 with the new step, on the same layout. It ended with exit 0
after 50 minutes.

.. code-block:: text

   PASS  bench        21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS perentie_psa: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check caught 30 of 30 over all modules and 20 of 20 in control
logic, with 103 caught by the timers run; 4 others were proved equivalent
and 3 set aside by its rule (RAM idle pins, unused reads). Coverage is
98.1% of lines and 97.5% of branches. Every own check passed again, and the
layout's figures are run r29's (``r28_release_1.3/signoff_release_r33.txt``
and ``own_checks_r33.txt``).

.. list-table::
   :header-rows: 1

   * - item
     - run r29
     - run r32
     - run r33
   * - sign-off verdict
     - SIGNOFF FAIL (gate simulation 20 of 24, bench)
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - setup and hold slack, worst
     - +3.2 ps, +0.8 ps
     - +3.2 ps, +0.8 ps
     - +3.2 ps, +0.8 ps
   * - own checks
     - all passed
     - all passed
     - all passed

Nothing is left open for release 1.3 on ``signoff/pending``. The worst hold
slack, +0.8 ps at tx_data[55] in func at the slow corner, leaves the chip's
timing of the block's ports almost no margin, and the 1.1875 GHz grade and
the compact derivative have not been laid out with the repairs.
