# Release 3.0, the compact derivative: its outline, floorplan and spare cells, read over
# flow/settings.tcl

# Outline
# Release 1.2's synthesized cells with scan and the macros at 65% of the core, on
# whole sites and rows. The margin stays eight rows.
set core_width 163.296
set core_height 252.990
set core_utilization 0.65
set core_aspect 1.5

# Placement
set place_density 0.72
set bank_strip_repair 1

# Spare cells
# They go in at placement and their flop is chained. A 22 um grid keeps every
# logic cell within the specification's reach even after a fix has emptied the
# groups nearest to it.
set spares_at_placement 1
set spare_flop_chained 1
set spare_pitch 22.0
