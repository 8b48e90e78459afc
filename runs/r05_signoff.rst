r05: whole sign-off with the tag-state grid and the mended bench
================================================================

Run r05 rebuilt the block from the RTL (commit 329aa9c) with the flow and
configuration of commit a614b0e, which holds grid attempt 1 of r04 and the
bench that no longer waits for a request lost in a reset, and ran the whole
sign-off with ``--record`` in a clean clone. The lines are in
``r05_signoff/signoff.txt``, and ``signoff.csv`` holds the recorded figures.

Every check passed or was open except two, and both failed only on rows of
the pending list that no longer had anything under them: gate simulation now
passes all 12 runs on both netlists from every start, and the run record was
written by this run. Both rows were removed, so with the present list the
run reads SIGNOFF OPEN, with static IR drop the one open item:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1433 s
           fail drop/VDD: 5.5257 % (at most 3), 38.7 mV at u_completion.u_reassembly.g_bank[3].u_bank.u_ram_hi
           fail drop/VSS: 6.7093 % (at most 3), 47 mV at u_completion.u_reassembly.g_bank[2].u_bank.u_ram_hi
   FAIL  gatesim      24 of 25 items passed
           fail pending/final/test=config: nothing fails under the pending row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row perentie_psa:record

Figures: setup slack +4.1 ps and hold +0.7 ps over both modes and every
corner, 46,632 cells from synthesis, core 51,445 um2, cell area 10,183 um2,
power 120.7 mW on the workload, DRC and LVS clean, 30 of 30 and 20 of 20
mutants caught. The own checks were not rerun on this layout; their figures
are those of r03. The host_tx framing change of commit 1b754fc came after
this run.
