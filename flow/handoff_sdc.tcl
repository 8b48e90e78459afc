# Hand-off SDC of one mode: the flow's constraints on the routed block, every value written out
source flow/settings.tcl

# An ECO's final layout stands in its own folder
if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
}

# Routed block at both corners
# This runs in the timer rather than the layout tool, so that each reference
# register is one that the timer clocks. Behind a clock gate whose test enable is
# held at 1, as in mode shift, the timer passes no rising edge.
suppress_msg 1212
define_corners slow fast
foreach corner {slow fast} {
    foreach file [concat $lib_files($corner) $macro_libs] {
        read_liberty -corner $corner $file
    }
}
read_verilog $final_dir/$design.v
link_design $design
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_DIR)/${design}_$corner.spef
}
set mode $::env(MODE)
set sdc_file constraints/${design}_$mode.sdc
set out_file $::env(OUT)

namespace eval handoff {
    variable calls {}
    variable sdc_files {}
    variable exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
        set_disable_timing set_clock_groups set_clock_sense set_sense set_logic_zero set_logic_one set_logic_dc}
    variable clock_commands {create_clock create_generated_clock set_clock_uncertainty}
    variable commands {}
}

# Recording
# Each SDC command called from a line of the constraint files is recorded with its
# arguments as the timer received them, then run. Calls from sign-off's budget
# procedures or from inside other commands are not recorded.
proc handoff::record {command arguments frame} {
    variable calls
    variable sdc_files
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
        return
    }
    set file [file normalize [dict get $frame file]]
    if {$file ni $sdc_files} {
        return
    }
    lappend calls [list $command $arguments $file [dict get $frame line]]
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_input_transition set_load
        set_input_delay set_output_delay set_multicycle_path set_max_delay set_min_delay set_false_path
        set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_clock_sense
        set_sense set_logic_zero set_logic_one set_logic_dc set_clock_gating_check set_min_pulse_width
        set_max_time_borrow set_ideal_network set_data_check group_path} {
    if {[info commands ::$command] eq ""} continue
    lappend handoff::commands $command
    rename ::$command ::handoff::run_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        handoff::record COMMAND $args [info frame -1]
        uplevel 1 [linsert $args 0 ::handoff::run_COMMAND]
    }]
}

# Port budgets
# at_mean_arrival measures every register's clock arrival on each call, and nothing
# between its calls changes an arrival, so each clock is measured once.
proc handoff::memoize_arrivals {args} {
    if {[info commands ::at_mean_arrival] eq "" || [info commands ::handoff::measured_arrival] ne ""} {
        return
    }
    rename ::at_mean_arrival ::handoff::measured_arrival
    proc ::at_mean_arrival {clock} {
        variable ::handoff::arrivals
        if {![info exists arrivals($clock)]} {
            set arrivals($clock) [::handoff::measured_arrival $clock]
        }
        return $arrivals($clock)
    }
}
trace add execution source leave handoff::memoize_arrivals

# Constraints
# The files are sourced, so that each command's file and line are known to the
# recorder.
set handoff::sdc_files [list [file normalize constraints/${design}_func.sdc] [file normalize $sdc_file]]
set ::clock_tree_built 1
source $sdc_file

# Names
proc handoff::number {value} {
    set text [format %.4f $value]
    set text [string trimright [string trimright $text 0] .]
    expr {$text eq "-0" ? "0" : $text}
}

# Long lines break at spaces, with a backslash at the end of each part.
proc handoff::wrap {text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length $line] + [string length $word] > 96} {
            lappend lines $line
            set line "   "
        }
        append line [expr {$line eq "" ? "" : " "}] $word
    }
    lappend lines $line
    join $lines " \\\n"
}

proc handoff::port_names {ports} {
    variable bus_width
    if {![info exists bus_width]} {
        foreach port [get_ports *] {
            if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} {
                dict incr bus_width $bus
            }
        }
    }
    set names [lmap port $ports { get_full_name $port }]
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
            dict incr bits $bus
        }
    }
    set written {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [dict get $bits $bus] == [dict get $bus_width $bus]} {
            set name "$bus\[*\]"
        }
        if {$name ni $written} {
            lappend written $name
        }
    }
    return $written
}

proc handoff::objects {values} {
    set kind [sta::object_type [lindex $values 0]]
    foreach value $values {
        if {[sta::object_type $value] ne $kind} {
            error "a list mixes [sta::object_type $value] with $kind"
        }
    }
    switch $kind {
        Port {
            set names [lsort [lmap port $values { get_full_name $port }]]
            if {$names eq [lsort [lmap port [all_inputs] { get_full_name $port }]]} {
                return {[all_inputs]}
            }
            if {$names eq [lsort [lmap port [all_outputs] { get_full_name $port }]]} {
                return {[all_outputs]}
            }
            set names [port_names $values]
            set query get_ports
        }
        Pin {
            set names [lmap pin $values { get_full_name $pin }]
            set query get_pins
        }
        Instance {
            set names [lmap cell $values { get_full_name $cell }]
            set query get_cells
        }
        Net {
            set names [lmap net $values { get_full_name $net }]
            set query get_nets
        }
        Clock {
            set names [lmap clock $values { get_name $clock }]
            set query get_clocks
        }
        LibertyCell {
            set names [lsort -unique [lmap cell $values { string cat */ [get_name $cell] }]]
            set query get_lib_cells
        }
        default { error "no SDC form for objects of kind $kind" }
    }
    return "\[$query \{[join $names " "]\}\]"
}

proc handoff::is_objects {value} {
    if {[catch {llength $value} count] || $count == 0} {
        return 0
    }
    foreach word $value {
        if {![regexp {^_[0-9a-f]+_p_\w+$} $word]} {
            return 0
        }
    }
    return 1
}

proc handoff::command_line {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        if {[is_objects $argument]} {
            lappend words [objects $argument]
        } elseif {[string is double -strict $argument]} {
            lappend words [number $argument]
        } elseif {$argument eq "" || [regexp {[\s\[\]\{\}$;"\\]} $argument]} {
            lappend words "\{$argument\}"
        } else {
            lappend words $argument
        }
    }
    wrap [join $words " "]
}

# Reasons
# A command takes the comment lines above it in its own block or in the blocks
# around it. Variable settings and the heads of loops and branches may stand in
# between, and sibling blocks are passed over; another command or a blank line ends
# the search.
proc handoff::comment {file line} {
    variable lines
    variable commands
    if {![info exists lines($file)]} {
        set channel [open $file]
        set lines($file) [split [read $channel] \n]
        close $channel
    }
    set comment {}
    set depth 0
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set source [string trim [lindex $lines($file) $index]]
        if {[string match #* $source]} {
            if {$depth <= 0} {
                set comment [linsert $comment 0 $source]
            }
            continue
        }
        if {[llength $comment]} {
            break
        }
        set closes [expr {[string length $source] - [string length [string map {\} {}} $source]]}]
        set opens [expr {[string length $source] - [string length [string map {\{ {}} $source]]}]
        incr depth [expr {$closes - $opens}]
        if {$depth > 0} {
            continue
        }
        if {$source eq "" || [lindex [split $source] 0] in $commands} {
            break
        }
    }
    return $comment
}

# Writing
set out [open $out_file.new w]
puts $out "# Perentie-PSA constraints of the routed block, mode $mode, in ps and fF"
puts $out "# Written by flow/handoff_sdc.tcl from $sdc_file on the final database."
puts $out "# Port budgets count from the clock at one register, the one whose arrival is nearest"
puts $out "# the mean arrival of its clock at both corners. The register and the mean arrivals"
puts $out "# are given above the first budget on each clock."

set last_comment {}
set clocks_done 0
set reference_pins {}
foreach call $handoff::calls {
    lassign $call command arguments file line
    if {!$clocks_done && $command ni $handoff::clock_commands} {
        puts $out "\n# Clock trees are built"
        puts $out "set_propagated_clock \[all_clocks\]"
        set clocks_done 1
        set last_comment {}
    }
    set comment [handoff::comment $file $line]
    if {$command in $handoff::exceptions} {
        if {![llength $comment]} {
            error "$file line $line: $command has no reason above it"
        }
        if {$comment ne $last_comment} {
            puts $out ""
        }
        puts $out [join $comment \n]
    } elseif {[llength $comment] && $comment ne $last_comment} {
        puts $out "\n[join $comment \n]"
    }
    if {[llength $comment]} {
        set last_comment $comment
    }

    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        set pin [get_full_name [lindex $arguments $at+1]]
        if {![dict exists $reference_pins $clock]} {
            dict set reference_pins $clock $pin
            set means [lmap corner {slow fast} { format %.1f [mean_clock_arrival $clock $corner] }]
            puts $out [format "# %s reaches its registers %s ps (slow) and %s ps (fast) after its pin, on average." \
                $clock {*}$means]
            puts $out "# Budgets on $clock count from $pin."
        } elseif {[dict get $reference_pins $clock] ne $pin} {
            error "$clock has two reference registers"
        }
    }
    puts $out [handoff::command_line $command $arguments]
}
close $out
file rename -force $out_file.new $out_file
puts "handoff sdc: $mode, [llength $handoff::calls] commands, reference registers for [dict size $reference_pins] clocks"
