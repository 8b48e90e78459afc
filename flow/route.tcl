# Detailed route on M2 to M7 with the M7 bands in place
source flow/settings.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
read_db $build_dir/8_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/9_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Checks
set antenna_violations [check_antennas -report_file $build_dir/9_route_antenna.rpt]
puts "route: antenna violations $antenna_violations"
set drc_count 0
if {[file exists $build_dir/9_route_drc.rpt]} {
    set file [open $build_dir/9_route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "route: router violations $drc_count"

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/9_route.odb

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_route.spef
read_spef $build_dir/9_route.spef
report_checks -path_delay max -group_path_count 1 -format end -corner slow > $build_dir/9_route_setup.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast > $build_dir/9_route_hold.rpt
report_clock_slacks route
report_cell_kinds route
