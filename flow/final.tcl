# Final layout: fillers, checks and the hand-off views (DEF, netlist, SDC, SPEF)
source flow/settings.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
read_db $build_dir/10_eco.odb
set ::clock_tree_built 1
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
file mkdir $final_dir

# Fillers
# Every row is filled, with fillers alone: decap cells put in after routing can
# come too close to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Checks
set antenna_violations [check_antennas -report_file $final_dir/antenna.rpt]
puts "final: antenna violations $antenna_violations"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Views
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $final_dir/$design.v
write_sdc -no_timestamp $final_dir/$design.sdc

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
report_checks -path_delay max -group_path_count 1 -format end -corner slow > $final_dir/setup.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast > $final_dir/hold.rpt
report_checks -path_delay max -group_path_count 5 -corner slow >> $final_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast >> $final_dir/hold.rpt
report_design_area
report_clock_slacks final
report_cell_kinds final
