# ECO on the routed database: lane flavours, repair of the last misses, incremental route
source flow/settings.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
source flow/lanes.tcl
read_db $build_dir/9_route.odb
set ::clock_tree_built 1
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/macro_rows.tcl
adjust_macro_rows M6 $macro_row_m6_adjustment
set block [ord::get_db_block]
set routed 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco_start.spef
read_spef $build_dir/10_eco_start.spef

# Lane flavours on extracted wires
# The clock stage balanced the lanes on estimated wires. Flavour swaps keep
# every wire, so they are made here first.
foreach lane {0 1 2 3} {
    set buffer [$block findInst "lane_${lane}_clock_buffer"]
    puts [format "eco: lane %d worst margin %.1f ps" $lane [tune_lane $lane $buffer]]
}

# Cells before repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair of the last misses
# Only ends that miss are repaired, so an ECO on a closed database changes
# nothing and leaves every wire.
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]
puts "eco: $setup_misses setup and $hold_misses hold ends miss before repair"
global_route -start_incremental
if {$setup_misses} {
    repair_timing -setup -setup_margin 0
}
if {$hold_misses} {
    repair_timing -hold -hold_margin 0
}
detailed_placement

# Wires of touched nets
# A net loses its wires where one of its cells is new, moved or resized.
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/10_eco_congestion.rpt
if {[dict size $touched]} {
    detailed_route -output_drc $build_dir/10_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/10_eco.odb

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
read_spef $build_dir/10_eco.spef
report_checks -path_delay max -group_path_count 1 -format end -corner slow > $build_dir/10_eco_setup.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast > $build_dir/10_eco_hold.rpt
report_clock_slacks eco
report_cell_kinds eco
