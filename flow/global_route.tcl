# Global route behind the clock tree, repair on routed estimates, antenna repair
source flow/settings.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/macro_rows.tcl
adjust_macro_rows M6 $macro_row_m6_adjustment

# Route
global_route -congestion_report_file $build_dir/8_global_route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Repair on routed estimates
# The lane cells stay as the clock stage balanced them, since dont_touch is kept
# in the database.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $clock_hold_margin {*}$hold_options
if {$bank_strip_repair} {
    puts "global_route: [join_bank_strips] buffers at the bank pins join the bank strips"
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_global_route_congestion.rpt
estimate_parasitics -global_routing

# Antennas
# The kit's technology LEF has no antenna rules and its libraries no diode, so
# there is nothing to repair. The check still runs, and must find nothing.
set antenna_violations [check_antennas -report_file $build_dir/8_global_route_antenna.rpt]
puts "global route: antenna violations $antenna_violations"
check_placement -verbose

# Overflow
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [ord::get_db_tech]
set overflow 0
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set layer_overflow 0
    for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
        for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
            set usage [$grid getUsage $layer $x $y]
            set capacity [$grid getCapacity $layer $x $y]
            if {$usage > $capacity} {
                set layer_overflow [expr {$layer_overflow + $usage - $capacity}]
            }
        }
    }
    puts "global route: overflow $name $layer_overflow"
    set overflow [expr {$overflow + $layer_overflow}]
}
puts "global route: overflow $overflow tracks on M2 to M7"

# Reports
report_clock_skew -corner slow
report_clock_skew -corner fast
report_checks -path_delay max -group_path_count 1 -format end -corner slow > $build_dir/8_global_route_setup.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast > $build_dir/8_global_route_hold.rpt
report_checks -path_delay max -group_path_count 5 -corner slow >> $build_dir/8_global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast >> $build_dir/8_global_route_hold.rpt
report_design_area
report_clock_slacks "global route"
report_cell_kinds "global route"

write_db $build_dir/8_global_route.odb
