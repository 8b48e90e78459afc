# Functional ECO on a routed database: new register cones in, dead gates out, new cells placed
# beside their logic with every other cell locked, touched nets routed again, fill and views
source flow/settings.tcl
source flow/read_libraries.tcl
source flow/reports.tcl
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads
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
set db [ord::get_db]

# Database names keep the netlist's bus brackets escaped
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco: no $kind named $name"
}

remove_fillers
global_route -start_incremental

# Edits from the cone copy
source $::env(ECO_EDITS)
set touched {}
set new_cells {}
foreach {name master_name} $eco_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    lappend new_cells [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
}
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
# A kept gate's input leaves its old net, which the sweep below looks at
set old_nets {}
foreach {inst_name pin net_name} $eco_connections {
    set net [find_object Net $net_name]
    set iterm [[find_object Inst $inst_name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net eq $net} continue
    if {$old_net ne "NULL"} {
        lappend old_nets $old_net
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Changed registers take their new D cone; the old one is left without loads
foreach {inst_name pin net_name} $eco_rewired {
    set iterm [[find_object Inst $inst_name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    set net [find_object Net $net_name]
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Dead gates: a gate whose outputs drive nothing goes, then its inputs are looked at again
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set removed_cells {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[has_loads $net]} {
        dict set touched [$net getName] 1
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead || [[$inst getMaster] isSequential]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
    }
    dict unset touched [$net getName]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach cell $removed_cells {
    puts "eco: removed $cell"
}

# First places: the mean of each new cell's neighbours, over nets of up to 16 pins
proc neighbour_mean {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed {}
set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set placed [$inst getName] 1
    }
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set location [neighbour_mean $inst $placed]
        if {$location ne {}} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: no place found for [$inst getName]"
    }
}

# A cell shared by the lanes would stay beside its far driver: a few rounds pull every new
# cell to the mean of all its neighbours, new ones included
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        $inst setLocation {*}[neighbour_mean $inst $placed]
    }
}

# Legal places for the new cells alone
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![[$inst getMaster] isBlock]} {
        dict set held [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
              [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

# Hold and setup of the new paths, on estimated wires
estimate_parasitics -placement
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]
puts "eco: $setup_misses setup and $hold_misses hold ends miss after placement"

# Wires of every net whose pins changed
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
set antenna_violations [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco: antenna violations $antenna_violations"

# Fill and views
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $eco_dir/$eco_name.odb
write_def $eco_dir/$eco_name.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $eco_dir/$eco_name.v
write_sdc -no_timestamp $eco_dir/$eco_name.sdc

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$eco_name.spef
read_spef $eco_dir/$eco_name.spef
report_checks -path_delay max -group_path_count 1 -format end -corner slow > $eco_dir/setup.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast > $eco_dir/hold.rpt
report_checks -path_delay max -group_path_count 5 -corner slow >> $eco_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast >> $eco_dir/hold.rpt
report_design_area
report_clock_slacks eco
report_cell_kinds eco
