# Timing model of the routed block at one corner, mode func
# Each corner is written in a session of its own: with both loaded, the fast model
# took the slow corner's clock-to-output delays.
source flow/settings.tcl

# An ECO's final layout stands in its own folder
if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
}
set corner $::env(CORNER)
read_db $final_dir/$design.odb
foreach file [concat $lib_files($corner) $macro_libs] {
    read_liberty $file
}

# Constraints and wires
# The SDC is the hand-off one without its set_driving_cell lines, since a model
# would count the driver of the clock port into every arc.
read_sdc $::env(SDC)
read_spef $::env(SPEF_DIR)/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT)
puts "handoff liberty: $corner model of $design in $::env(OUT)"
