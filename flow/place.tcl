# Placement: global placement, scan stitching, repair and detailed placement
source flow/settings.tcl
source flow/read_libraries.tcl
read_db $build_dir/4_scan.odb
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads

# scan_en is left free in the layout, so that the shift paths from QN to SI get
# their hold repair in the same session as the functional paths.
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
source flow/scan_stitch.tcl

# Ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
repair_tie_fanout -separation 1 [lindex $tie_cells 0]
repair_tie_fanout -separation 1 [lindex $tie_cells 1]
detailed_placement
estimate_parasitics -placement

# Timing repair at the slow and fast corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end -corner slow > $build_dir/5_place_setup.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast > $build_dir/5_place_hold.rpt
report_checks -path_delay max -group_path_count 5 -corner slow >> $build_dir/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast >> $build_dir/5_place_hold.rpt

# Slack by clock: setup at the slow corner, hold at the fast one
foreach clock [all_clocks] {
    set name [get_property $clock name]
    foreach {side corner} {max slow min fast} {
        set ends [find_timing_paths -path_group $name -path_delay $side -corner $corner -group_path_count 100000 -slack_max 0]
        set worst [expr {[llength $ends] ? 1e9 : 0}]
        set total 0.0
        foreach end $ends {
            set slack [get_property $end slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
        if {![llength $ends]} {
            set worst [get_property [lindex [find_timing_paths -path_group $name -path_delay $side -corner $corner] 0] slack]
        }
        puts [format "place: %-9s %s %-4s worst %8.1f ps, total %10.1f ps, %d ends failing" $name $corner $side $worst $total [llength $ends]]
    }
}

# Cells by kind
set kinds {}
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $master]} {
        set kind tap
    } elseif {[string match SDF* $master]} {
        set kind scan_flop
    } elseif {[string match DFF* $master]} {
        set kind synchronizer_flop
    } elseif {[string match ICG* $master] || [string match *u_tx_fclk* $name]} {
        set kind clock
    } elseif {[string match hold* $name]} {
        set kind hold_buffer
    } elseif {[string match input* $name] || [string match output* $name]} {
        set kind port_buffer
    } else {
        set kind logic
    }
    dict incr kinds $kind
    if {$kind ni {macro tap}} {
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
}
dict for {kind count} $kinds {
    puts [format "place: cells %-17s %6d" $kind $count]
}
puts [format "place: cells placed (no taps, no macros) %d, SLVT %d (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
write_verilog -remove_cells $tap_cell $build_dir/5_place.v
