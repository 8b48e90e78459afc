# Metal-only ECO, final layout: the spliced DEF, its checks and the hand-off views
source flow/settings.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
read_def $::env(ECO_DIR)/eco.def
set ::clock_tree_built 1
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set final_dir $::env(ECO_DIR)/final
file mkdir $final_dir

# Touched nets: their wire, and none of it in the M7 bands
set file [open $::env(ECO_NETS)]
set touched [split [string trim [read $file]] "\n"]
close $file
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $bands]} {
    error "metal eco: no M7 band in the layout"
}
set file [open $::env(ECO_DIR)/lengths_before.txt]
set before {}
foreach line [split [string trim [read $file]] "\n"] {
    dict set before {*}$line
}
close $file
set total 0
set added 0
set in_bands 0
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "metal eco: net $name has no wire"
    }
    set length [expr {double([$wire getLength]) / $units}]
    set was [expr {double([dict get $before $name]) / $units}]
    set total [expr {$total + $length}]
    set added [expr {$added + $length - $was}]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set layers {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        dict incr layers $layer
        if {$layer ne "M7"} continue
        foreach band $bands {
            lassign $band x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                puts "metal eco: net $name has M7 wire in the band at [expr {$x0 / $units}] um"
                incr in_bands
            }
        }
    }
    puts [format "metal eco: net %-28s %7.1f um, was %7.1f um, on %s" $name $length $was [lsort [dict keys $layers]]]
}
puts [format "metal eco: %d nets routed, %.1f um of wire on them, %.1f um added, %d shapes in the M7 bands" \
    [llength $touched] $total $added $in_bands]
if {$in_bands} {
    error "metal eco: wire in the M7 bands"
}

# Checks
check_placement -verbose
set antenna_violations [check_antennas -report_file $final_dir/antenna.rpt]
puts "metal eco: antenna violations $antenna_violations"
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
foreach name $touched {
    set pins [get_pins -quiet -of_objects [get_nets $name]]
    foreach pin $pins {
        if {[get_property $pin direction] ne "input"} continue
        set path [find_timing_paths -through $pin -path_delay max -corner slow]
        if {[llength $path]} {
            puts [format "metal eco: setup through %-50s %7.1f ps" [get_full_name $pin] [get_property $path slack]]
        }
    }
}
report_clock_slacks final
