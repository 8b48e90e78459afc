# Hold and repair buffers of a layout: where they sit, what they feed, and the hold slack before repair
#
# Run as a layout stage (make buffer-trace), from the repository's top. It reads the
# environment:
#   MODE        names: every placed instance with its master (no libraries read)
#               trace: each hold buffer with the endpoints it feeds, and each repair buffer,
#                      port buffer and tie cell with the net it sits on
#               slack: the hold buffers taken out, then each endpoint's hold slack at one corner
#               rerepair: the hold buffers taken out, a stage's hold repair run again (on
#                      PARASITICS), and each cell it puts in with its endpoint class
#   DB          the database to read (a stage's .odb)
#   OUT         the output file, tab-separated with a header line; trace mode writes the
#               repair buffers beside it, with _repair before the extension
#   CORE_PERIOD_PS  clk_core's period for the constraints (941.2 when unset)
#   CLOCKS      ideal for a database before the clock tree (5_place.odb); propagated otherwise
#   SPEF        trace mode: parasitics from this file (placement estimates when unset); slack
#               mode with PARASITICS=spef too
#   REMOVE      slack and rerepair modes: all (every hold buffer, named hold<N>), none, or a
#               file of instance names, one a line
#   PARASITICS  slack and rerepair modes: placement (the default); global_route, routed again
#               on the global router with the stage's layer settings and estimated from its
#               routes; or spef (a routed database with REMOVE=none, for its clock arrivals)
#   SLACK_MAX   slack mode: endpoints up to this hold slack (ps) are written; 40 when unset
#   CORNER      slack mode: fast (the default) or slow
#   HOLD_MARGIN, REPAIR_OPTIONS  rerepair mode: the margin (clock_hold_margin of flow/settings.tcl
#               when unset) and further options of repair_timing -hold
# Timing follows the layout stages: the functional constraints read behind the tree, scan_en
# left free so that the shift paths are timed, clocks propagated, the kit's RC and M5 for
# clock wires.

set mode $::env(MODE)
set out_file $::env(OUT)

if {$mode eq "names"} {
    read_db $::env(DB)
    set out [open $out_file w]
    puts $out "name\tmaster\tx\ty"
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL)} $master]} continue
        lassign [$inst getLocation] x y
        puts $out "[string map {\\ {}} [$inst getName]]\t$master\t$x\t$y"
    }
    close $out
    exit
}

source flow/settings.tcl
source flow/read_libraries.tcl
read_db $::env(DB)
set ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads
unset_case_analysis [get_ports scan_en]
if {!$ideal} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Names as the timer prints them: the database keeps bus brackets escaped
proc plain {name} {
    string map {\\ {}} $name
}

proc is_buffer_master {master} {
    regexp {^(BUF|HB|INV|CKINV)} $master
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# SRAM clock gates: the clock gates that drive a macro clock pin
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
        set driver [driver_iterm [$iterm getNet]]
        if {$driver ne ""} {
            dict set sram_gates [plain [[$driver getInst] getName]] [plain [$inst getName]]
        }
    }
}

# Classes of scripts/path_classes.tcl by the endpoint's instance name
proc module_class {name} {
    foreach {pattern class} {
        u_config.* config
        u_host_rx.* decode
        u_req_path.u_timers.* timers
        u_completion.* reassembly
        u_device.u_splitter.* splitter
        u_device.u_link_rx.* lane_read
    } {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return other
}

proc macro_group {name} {
    foreach {pattern group} {
        *g_bank*u_ram_* bank
        *u_staging.u_ram_* staging
        *u_shadow_ram.u_ram* shadow
        *u_tag_state.u_ram* tag_state
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return macro
}

proc macro_pin_kind {pin} {
    regsub {\[.*} $pin {} pin
    switch -- $pin {
        addr_in - raddr_in - waddr_in { return address }
        wd_in - wdata_in { return data }
        wmask_in { return mask }
        we_in - wen_in { return write_enable }
        ce_in { return chip_enable }
        ren_in { return read_enable }
    }
    return $pin
}

# Class of an endpoint pin: group:detail, from the instance (plain name), its master and the pin
proc endpoint_class {inst master pin is_port} {
    if {$is_port} {
        regsub {\[.*} $pin {} base
        if {[string match host_* $base]} {
            return "host_port:$base"
        }
        return "port:$base"
    }
    if {[string match fake* $master]} {
        return "macro_input:[macro_group $inst] $master:[macro_pin_kind $pin]"
    }
    if {[string match ICG* $master]} {
        if {[dict exists $::sram_gates $inst]} {
            return "sram_gate_enable:[macro_group [dict get $::sram_gates $inst]]:$pin"
        }
        return "gate_enable:[module_class $inst]:$pin"
    }
    if {[regexp {^(SDF|DFF)} $master]} {
        if {$pin eq "SI"} {
            return "shift:[module_class $inst]:SI"
        }
        return "flop:[module_class $inst]:$pin"
    }
    return "logic:[module_class $inst]:$master"
}

proc sta_pin_class {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [endpoint_class "" "" $name 1]
    }
    set cell [get_cells -of_objects $pin]
    set inst [get_full_name $cell]
    set master [get_property $cell ref_name]
    return [endpoint_class $inst $master [string range $name [string length $inst]+1 end] 0]
}

proc iterm_class {iterm} {
    set inst [$iterm getInst]
    endpoint_class [plain [$inst getName]] [[$inst getMaster] getName] [[$iterm getMTerm] getName] 0
}

# Loads below a net through buffers and inverters: {pin class x y} and the buffers passed
proc sinks_below {net {depth 0}} {
    set sinks {}
    set passed 0
    if {$depth > 64} {
        return [list $sinks $passed]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set box [$bterm getBBox]
            lappend sinks [list [$bterm getName] [endpoint_class "" "" [$bterm getName] 1] [$box xMin] [$box yMin]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer_master $master]} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lassign [sinks_below [$output getNet] [expr {$depth + 1}]] below below_passed
                lappend sinks {*}$below
                incr passed [expr {1 + $below_passed}]
                continue
            }
        }
        lappend sinks [list "[plain [$inst getName]]/[[$iterm getMTerm] getName]" [iterm_class $iterm] {*}[$inst getLocation]]
    }
    return [list $sinks $passed]
}

# Early and late clock arrival at a pin at the corner of the report, of the rising edge of its clock
proc clock_arrival_at {pin} {
    if {[dict exists $::arrival_cache $pin]} {
        return [dict get $::arrival_cache $pin]
    }
    tee -variable text -quiet "report_arrival -scene $::corner -digits 3 {$pin}"
    set found {- -}
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        set found [list $early $late]
    }
    dict set ::arrival_cache $pin $found
    return $found
}
set arrival_cache {}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]

proc hold_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Parasitics as PARASITICS says: placement estimates, global routes made again, or SPEF
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
proc set_parasitics {} {
    if {$::parasitics eq "global_route"} {
        set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
        foreach {layer adjustment} $::route_layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        source flow/macro_rows.tcl
        adjust_macro_rows M6 $::macro_row_m6_adjustment
        global_route -allow_congestion
        estimate_parasitics -global_routing
    } elseif {$::parasitics eq "spef"} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }
}

# Hold buffers out, as REMOVE says: each chain's input net takes its loads back
proc take_out_hold_buffers {} {
    set block [ord::get_db_block]
    set remove [expr {[info exists ::env(REMOVE)] ? $::env(REMOVE) : "all"}]
    set names {}
    if {$remove eq "all"} {
        set names [lmap inst [hold_buffers] { $inst getName }]
    } elseif {$remove ne "none"} {
        set file [open $remove]
        foreach line [split [read $file] \n] {
            set line [string trim $line]
            if {$line eq ""} continue
            set inst [$block findInst $line]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $line]]
            }
            if {$inst ne "NULL"} {
                lappend names [$inst getName]
            }
        }
        close $file
    }
    if {[llength $names]} {
        remove_buffers [get_cells [lmap name $names { plain $name }]]
    }
    puts "buffer trace: [llength $names] hold buffers taken out of [file tail $::env(DB)]"
    return $names
}

if {$mode eq "trace"} {
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }
    set out [open $out_file w]
    puts $out "kind\tname\tmaster\tsinks\tbuffers_below\tclasses\tsta_endpoint\tsta_class\tsta_slack\tsta_startpoint"

    # Hold buffers: the loads they feed through buffers, and the endpoint of the tightest
    # hold path through them
    foreach inst [hold_buffers] {
        set name [$inst getName]
        set output [output_iterm $inst]
        lassign [sinks_below [$output getNet]] sinks passed
        set classes [lsort -unique [lmap sink $sinks { lindex $sink 1 }]]
        set pin [get_pins "$name/[[$output getMTerm] getName]"]
        set path [find_timing_paths -path_delay min -through $pin -corner fast]
        if {$path eq ""} {
            set sta_end -
            set sta_class -
            set sta_slack -
            set sta_start -
        } else {
            set end [get_property $path endpoint]
            set sta_end [get_full_name $end]
            set sta_class [sta_pin_class $end]
            set sta_slack [format %.2f [get_property $path slack]]
            set sta_start [get_full_name [get_property $path startpoint]]
        }
        puts $out "hold\t$name\t[[$inst getMaster] getName]\t[llength $sinks]\t$passed\t[join $classes |]\t$sta_end\t$sta_class\t$sta_slack\t$sta_start"
    }

    # Repair buffers, port buffers and tie cells: the root net above them through buffers,
    # its driver, and the loads below the root
    close $out
    set out [open "[file rootname $out_file]_repair[file extension $out_file]" w]
    puts $out "kind\tname\tmaster\troot_net\troot_driver\troot_driver_master\tdirect_loads\tsinks_below\troot_sinks\troot_buffers\troot_span_um\tsink_classes"
    set root_cache {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^(rebuffer|load_slew|split|max_cap|max_length|fanout|wire)\d+$} $name]} {
            set kind repair
        } elseif {[regexp {^(input|output)\d+$} $name]} {
            set kind port
        } elseif {[string match TIE* $master] && ![string match spare_* $name]} {
            set kind tie
        } else {
            continue
        }
        set output [output_iterm $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set own_net [$output getNet]
        set direct 0
        foreach iterm [$own_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr direct
            }
        }
        incr direct [llength [$own_net getBTerms]]
        lassign [sinks_below $own_net] own_sinks own_passed

        # Up to the root through buffers and inverters
        set root_net $own_net
        set root_driver $name
        set root_master $master
        if {$kind ne "tie"} {
            set net [[input_iterm $inst] getNet]
            set root_net $net
            while 1 {
                set driver [driver_iterm $net]
                if {$driver eq ""} {
                    set bterms [$net getBTerms]
                    set root_driver [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "-"}]
                    set root_master -
                    break
                }
                set driver_inst [$driver getInst]
                set root_driver [plain [$driver_inst getName]]
                set root_master [[$driver_inst getMaster] getName]
                if {![is_buffer_master $root_master] || [input_iterm $driver_inst] eq ""} break
                set net [[input_iterm $driver_inst] getNet]
                set root_net $net
            }
        }
        set root_name [plain [$root_net getName]]
        if {![dict exists $root_cache $root_name]} {
            lassign [sinks_below $root_net] root_sinks root_passed
            set summary {}
            set xs {}
            set ys {}
            foreach sink $root_sinks {
                dict incr summary [lindex $sink 1]
                lappend xs [lindex $sink 2]
                lappend ys [lindex $sink 3]
            }
            # Span of the root net: the box of its driver and of the loads below it, half perimeter
            set driver [driver_iterm $root_net]
            if {$driver ne ""} {
                lassign [[$driver getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$root_net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
            set span 0
            if {[llength $xs]} {
                set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
            }
            dict set root_cache $root_name [list [llength $root_sinks] $root_passed $summary $span]
        }
        lassign [dict get $root_cache $root_name] root_count root_passed summary span
        set top {}
        foreach {class count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $summary] 0 5] {
            lappend top "$class=$count"
        }
        puts $out "$kind\t[plain $name]\t$master\t$root_name\t$root_driver\t$root_master\t$direct\t[llength $own_sinks]\t$root_count\t$root_passed\t[format %.1f $span]\t[join $top |]"
    }
    close $out
    exit
}

if {$mode eq "slack"} {
    set names [take_out_hold_buffers]

    set_parasitics

    set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 40}]
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $slack_max]
    set out [open $out_file w]
    puts $out "endpoint\tclass\tslack\tarrival\trequired\tclock\tstartpoint\tstart_class\tstart_arrival\tlaunch_clock_arrival\tcapture_clock_pin\tcapture_early\tcapture_late"
    foreach path $ends {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
        set points [get_property $path points]
        set start_arrival [format %.2f [get_property [lindex $points 0] arrival]]
        # The launching register's clock pin, early arrival of its clock
        set launch -
        if {![get_property $start is_port]} {
            set start_cell [get_full_name [get_cells -of_objects $start]]
            foreach clock_pin {CLK clk rclk wclk} {
                if {[llength [get_pins -quiet "$start_cell/$clock_pin"]]} {
                    set launch [lindex [clock_arrival_at "$start_cell/$clock_pin"] 0]
                    break
                }
            }
        }
        set capture_pin [get_property $path endpoint_clock_pin]
        if {$capture_pin eq ""} {
            set capture_name -
            set capture {- -}
        } else {
            set capture_name [get_full_name $capture_pin]
            set capture [clock_arrival_at $capture_name]
        }
        set start_class [expr {[get_property $start is_port] ? "port" : [module_class [get_full_name $start]]}]
        puts $out [join [list [get_full_name $end] [sta_pin_class $end] [format %.2f [get_property $path slack]] \
            [format %.2f [get_property $path arrival]] [format %.2f [get_property $path required]] $clock \
            [get_full_name $start] $start_class $start_arrival $launch $capture_name {*}$capture] \t]
    }
    close $out
    puts "buffer trace: [llength $ends] endpoints within $slack_max ps at the $corner corner written to $out_file"
    exit
}

if {$mode eq "rerepair"} {
    # The stage's hold repair again, on the database with its hold buffers taken out, and the
    # endpoint class of each buffer it puts in
    set names [take_out_hold_buffers]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set_dont_use $layout_dont_use
    set_parasitics
    set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $clock_hold_margin}]
    set options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : ""}]
    if {$parasitics eq "global_route"} {
        # As the global route stage: its repair on incremental routes
        global_route -start_incremental
        repair_timing -hold -hold_margin $margin {*}$options
        global_route -end_incremental
        estimate_parasitics -global_routing
    } else {
        repair_timing -hold -hold_margin $margin {*}$options
        estimate_parasitics -placement
    }
    set out [open $out_file w]
    puts $out "name\tmaster\tsta_endpoint\tsta_class\tsta_slack\tsta_startpoint"
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set name [$inst getName]
        set output [output_iterm $inst]
        set path [find_timing_paths -path_delay min -through [get_pins "[plain $name]/[[$output getMTerm] getName]"] -corner fast]
        set end [expr {$path eq "" ? "" : [get_property $path endpoint]}]
        puts $out [join [list [plain $name] [[$inst getMaster] getName] \
            [expr {$end eq "" ? "-" : [get_full_name $end]}] [expr {$end eq "" ? "-" : [sta_pin_class $end]}] \
            [expr {$path eq "" ? "-" : [format %.2f [get_property $path slack]]}] \
            [expr {$path eq "" ? "-" : [get_full_name [get_property $path startpoint]]}]] \t]
        incr count
    }
    close $out
    puts "buffer trace: [llength $names] hold buffers taken out, $count cells put in by repair_timing -hold -hold_margin $margin $options"
    exit
}

error "MODE must be names, trace, slack or rerepair, not $mode"
