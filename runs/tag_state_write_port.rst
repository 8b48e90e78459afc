Tag state write port: timed, and missed by the clock report
============================================================

Release 1.1's records said that the write clock pin (wclk) of the tag state
macro, ``u_completion.u_reassembly.u_tag_state.u_ram`` (fakeregfile_64x64),
has no timing check in its view, so the clock report judged 12 of the 13
macro clock pins. The kit's Liberty view has setup and hold arcs from wclk to
wen_in, waddr_in, wdata_in and wmask_in, so either the write port was not
timed or the report missed the pin. This record settles it on release 1.1's
routed database (run r10, byte-equal to r09's).

What was run
------------

OpenSTA on r10's final netlist and SPEF, one session for each mode and
corner, with the project's Liberty files and constraints, as
``scripts/timing_dump.tcl`` loads them: ``report_checks -path_delay max`` and
``min`` with ``-to`` on ``u_ram/wen_in`` and ``u_ram/wdata_in[0]``, with the
clock path expanded, ``report_net`` on the wire into wclk, and the pin
properties ``is_register_clock``, ``clocks`` and ``arrival_*``. Sign-off's
own timing tables of run r10 were read for the same pins.

Slack in picoseconds (own sessions, then sign-off's):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - wen_in setup
     - wen_in hold
     - wdata_in[0] setup
     - wdata_in[0] hold
   * - func, slow (own)
     - 557.9
     - 119.4
     - 503.9
     - 103.0
   * - func, fast (own)
     - 700.1
     - 38.9
     - 666.5
     - 27.1
   * - func SS / FF (sign-off)
     - 562.5 / 702.1
     - 116.3 / 37.5
     - 511.4 / 670.2
     - 99.1 / 25.3
   * - shift SS / FF (sign-off)
     - 9349.6 / 9489.2
     - 116.3 / 37.5
     - 9298.5 / 9457.2
     - 99.1 / 25.3

The setup path at func, slow, shows the clock that reaches wclk::

  Startpoint: u_completion.u_reassembly.ctx_write_q$_DFFE_PP_ ... clocked by clk_core
    ...u_tag_state.u_write_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)   1139.53
    ...u_tag_state.u_write_gate.u_icg/GCLK                        1182.48
    ...u_tag_state.u_ram/wclk (fakeregfile_64x64)                 1184.80
    -50.00 library setup time  ...  557.94 slack (MET)

Cause
-----

The write port is timed in the flow and in sign-off: wclk is declared a
clock in the view, carries clk_core through the write port's clock gate, and
has 135 setup and 135 hold arcs. Sign-off times 37 setup and 37 hold checks
into the write pins at every corner of both modes. The constraints, the
gate and the view are right.

The clock report missed the pin. ``scripts/timing_dump.tcl`` listed each
clock's sinks with ``all_registers -clock_pins``, which returns only clock
pins that launch an output. wclk launches nothing (rdata_out belongs to
rclk), so OpenSTA gives it ``is_register_clock 0`` and the dump left it out.
Sign-off's constrained check passed no unclocked pin, so there is no fault of
the command to list.

Fix and result
--------------

The dump now also lists every macro input pin whose Liberty port is a clock,
which is not a register clock and which carries the clock being listed. On
r10's layout the only new line is wclk's, and the clock report then judges
13 of 13 macro clock pins and passes, with skew and insertion unchanged:

.. list-table::
   :header-rows: 1

   * - pin, clk_core
     - slow, early / late
     - fast, early / late
   * - u_ram/wclk
     - 243.6 / 277.6 ps
     - 158.3 / 180.2 ps
   * - u_ram/rclk
     - 243.7 / 277.7 ps
     - 158.4 / 180.3 ps
   * - registers, midway
     - 255.5 to 280.8 ps
     - 164.7 to 186.4 ps

clk_core reads 61.5 ps of skew and 309.4 ps of insertion at the slow corner
and 33.5 ps and 203.5 ps at the fast one, with all 13 macro pins.

The README, run r09's record and the release 1.1 record are corrected.

Left open
---------

In our own shift-mode sessions, with scan_en held at 1, OpenSTA passes no
clock edge through the ICG cells (their Liberty function holds the output
while SE is 1), so the gated macro clock pins and the registers behind clock
gates have no arrival there, and the write-port checks read "No paths
found". The clock slew check reads those shift dumps and so does not see
the gated sinks in shift mode. Sign-off times and checks them in shift mode
(the table above), and its electrical check covers their slew.
