# Slacks of the final netlist under one SDC at one corner, for the SDC read-back
source flow/settings.tcl

# An ECO's final layout stands in its own folder
if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
}
set corner $::env(CORNER)
suppress_msg 1212
foreach file [concat $lib_files($corner) $macro_libs] {
    read_liberty $file
}
read_verilog $final_dir/$design.v
link_design $design
read_spef $::env(SPEF)

# Port budgets
# The flow's constraints call sign-off's at_mean_arrival once per budget, and it
# measures every register each time. Nothing between its calls changes an
# arrival, so each clock is measured once here.
proc memoize_arrivals {args} {
    if {[info commands ::at_mean_arrival] eq "" || [info commands ::measured_arrival] ne ""} {
        return
    }
    rename ::at_mean_arrival ::measured_arrival
    proc ::at_mean_arrival {clock} {
        if {![info exists ::arrivals($clock)]} {
            set ::arrivals($clock) [::measured_arrival $clock]
        }
        return $::arrivals($clock)
    }
}
trace add execution source leave memoize_arrivals

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]

# Worst slack of each clock's paths
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check kind} {max setup min hold} {
        set paths [find_timing_paths -path_group $name -path_delay $check]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $out "group $kind $name $slack"
    }
}

# Slack at every port
foreach port [get_ports *] {
    set pin [sta::find_pin [get_full_name $port]]
    foreach {property kind} {slack_max setup slack_min hold} {
        set value [get_property $pin $property]
        puts $out "port $kind [get_full_name $port] [expr {$value eq "" || abs($value) > 1e20 ? "none" : [format %.3f $value]}]"
    }
}

# Constraints as the timer holds them
write_sdc -no_timestamp $::env(OUT).sdc

# Clock arrival at each reference register, early and late
set channel [open $::env(OUT).sdc]
set written [read $channel]
close $channel
set references {}
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]*)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]*)\}\]} $written] {
    dict set references [list $clock $pin] 1
}
foreach reference [dict keys $references] {
    lassign $reference clock name
    set times [lmap property {arrival_min_rise arrival_max_rise} {
        set value [get_property [get_pins $name] $property]
        expr {$value eq "" || abs($value) > 1e20 ? "none" : [format %.3f $value]}
    }]
    puts $out "reference $clock $name [join $times { }]"
}
close $out
