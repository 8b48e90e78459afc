# Release 3.0, the compact derivative: its outline, floorplan and spare cells, read over
# flow/settings.tcl

# Outline
# Release 1.2's synthesized cells with scan and the macros at 65% of the core, on
# whole sites and rows. The margin stays eight rows.
set core_width 163.296
set core_height 252.990
set core_utilization 0.65
set core_aspect 1.55

# Placement
# Timing-driven placement keeps none of the buffering that it does while it
# spreads the cells, and placement's own repair then buffers where the placed
# design needs it: 3,227 repair buffers in the end against 5,459 (runs r23, r24).
set place_density 0.72
set place_keep_resize 0
set bank_strip_repair 1

# Clock tree and hold repair
# Hold repair pads no end that meets its margin. The SRAM clocks stay at the
# registers' mean latency: 40 ps ahead of it they needed 800 fewer hold
# buffers, but the north macros' pins then arrived up to 90 ps before the
# latest register, and clk_core's skew with the macro pins was 116 ps (run
# r24). The lanes' balanced port chains keep their nets as well as their
# cells, so that hold repair puts no buffer into them.
set hold_missed_only 1
set lane_nets_kept 1

# Receive lanes
# Each capture leaf stays within 70 ps of its lane's leaves, as in the fast
# grade: without the floor lane 0's port registers were clocked 68.8 ps below
# the lane's mean, against sign-off's 62.5 ps (5% of the lane period, run r25).
set capture_mean_window 70.0

# Supply bumps
# Every bump column holds both nets, alternating every 25 um in y. With the nets
# in columns of their own, the west strip outside its M7 band had only VDD's,
# and its VSS current crossed to the next VSS column on M8: 7.3% drop (run r23).
set bump_columns_shared 1

# Spare cells
# They go in at placement and their flop is chained. An 18 um grid keeps every
# logic cell within the specification's reach even after a fix has emptied the
# groups nearest to it.
set spares_at_placement 1
set spare_flop_chained 1
set spare_pitch 18.0
