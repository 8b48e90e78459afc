# Placement: global placement, scan stitching, repair and detailed placement
source flow/settings.tcl
source flow/read_libraries.tcl
source flow/macro_rows.tcl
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

# Bank strips
# Left free, the placer pulls the aligner's row registers of the high bits
# toward the middle of the pins, which lie along the whole 84 um of the macro
# rows, and so into the corners of the west strip. The buses then run on M6
# straight over the macro rows, where the macros' via stacks need the tracks.
# Two fences hold them at the channel mouths instead.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set channel_west ""
set channel_east ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_ram_(lo|hi)$} $name -> bank half]} continue
    set box [$inst getBBox]
    if {$half eq "lo"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    if {$bank == 0} { set channel_west [$box xMax] }
    if {$bank == 3} { set channel_east [$box xMin] }
}
set halo [expr {round($macro_halo * $units)}]
set strip [expr {round($bank_strip * $units)}]
foreach {half y0 y1} [list \
    hi [expr {$north_bottom - $halo - $strip}] [expr {$north_bottom - $halo}] \
    lo [expr {$south_top + $halo}] [expr {$south_top + $halo + $strip}]] {
    set region [odb::dbRegion_create $block bank_strip_$half]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $channel_west $y0 $channel_east $y1
    set group [odb::dbGroup_create $region bank_strip_$half]
    set members 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_completion\.u_aligner\.row_[ab]_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
        if {($bit >= 128) == ($half eq "hi")} {
            $group addInst $inst
            incr members
        }
    }

    # The cells that drive the banks' inputs and take their read data join
    # them. The channels have no rows, and these cells were otherwise
    # legalized into the west strip or the north-east corner, from where the
    # buses ran back over the macro rows.
    set neighbours 0
    foreach inst [$block getInsts] {
        if {![regexp {g_bank\\?\[\d\\?\]\.u_bank\.u_ram_(lo|hi)$} [$inst getName] -> macro_half]} continue
        if {$macro_half ne $half} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
                if {[$iterm isOutputSignal] && [$other isInputSignal]
                    || [$iterm isInputSignal] && [$other isOutputSignal]} {
                    $group addInst $cell
                    incr neighbours
                }
            }
        }
    }
    puts [format "place: bank strip %s, %d row registers and %d cells at the macro pins, x %.1f to %.1f, y %.1f to %.1f um" $half $members $neighbours \
        [expr {double($channel_west) / $units}] [expr {double($channel_east) / $units}] \
        [expr {double($y0) / $units}] [expr {double($y1) / $units}]]
}

# Global placement
set place_options [list -timing_driven -density $place_density -pad_left 1 -pad_right 1]
if {$place_routability_driven} {
    lappend place_options -routability_driven
}
if {$place_keep_resize ne ""} {
    lappend place_options -keep_resize_below_overflow $place_keep_resize
}
global_placement {*}$place_options
if {$spares_at_placement} {
    source flow/spare_groups.tcl
    puts [format "place: %d spare groups, %d grid points dropped, %d spare cells" $groups $dropped $spares]
}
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
if {$bank_strip_repair} {
    puts "place: [join_bank_strips] buffers at the bank pins join the bank strips"
}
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
