# Clock and lane figures of the final layout at one corner in one mode, for the
# project's own checks: sta -no_init -exit scripts/timing_dump.tcl
# Reads from the environment: LIBERTY (files), MACROS (masters), NETLIST, SPEF, SDC, MODE,
# CORNER, OUT.
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design perentie_psa
read_spef $::env(SPEF)

# A clock-path slew limit in the SDC is recorded as the SDC sets it.
set slew_limit none
rename set_max_transition sdc_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                set ::slew_limit $word
            }
        }
    }
    sdc_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "mode $::env(MODE)"
puts $out "corner $::env(CORNER)"
puts $out "slew_limit $slew_limit"

proc port_net {port} {
    get_nets [get_full_name $port]
}

proc clock_pin_of {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other lib_pin_name] eq "CLK"} {
            return $other
        }
    }
    return ""
}

# Arrival at a port: the timer keeps it on the port's own pin
proc port_arrival {port edge} {
    set pin [sta::find_pin [get_full_name $port]]
    list [figure $pin arrival_min_$edge] [figure $pin arrival_max_$edge]
}

proc figure {object property} {
    set value [get_property $object $property]
    expr {$value eq "" ? "none" : $value}
}

# Register clock pins
# Latency of the rising edge at each register of a clock, early and late. Clock
# gates (cells that drive a clock) are no sinks, and macros are listed apart.
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} continue
        set kind [expr {[get_property $cell ref_name] in $::env(MACROS) ? "macro" : "register"}]
        puts $out "latency $name [get_full_name $pin] $kind [figure $pin arrival_min_rise] [figure $pin arrival_max_rise]"
    }

    # A macro clock pin that only captures (a write clock, with setup and hold
    # checks but no clock-to-output arc) is no register clock to the timer, and
    # all_registers leaves it out, so such pins are taken from the macros' views.
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] ni $::env(MACROS)} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} continue
            if {![get_property [$pin liberty_port] is_clock]} continue
            if {$name ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
            puts $out "latency $name [get_full_name $pin] macro [figure $pin arrival_min_rise] [figure $pin arrival_max_rise]"
        }
    }
}

# Transmit lanes
# Arrivals at the pins after the rising edge of clk_link: the data ports, and the
# falling edge that the forwarded clock's port buffer drives onto tx_fclk.
foreach port [get_ports -quiet {tx_fclk[*]}] {
    regexp {\[(\d+)\]} [get_full_name $port] -> lane
    set driver [get_pins -of_objects [port_net $port] -filter "direction == output"]
    puts $out "tx $lane [get_full_name $port] fall [figure $driver arrival_min_fall] [figure $driver arrival_max_fall]"
    set bits [list "tx_frame\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend bits "tx_data\[$bit\]"
    }
    foreach bit $bits {
        set data [get_ports $bit]
        foreach edge {rise fall} {
            puts $out "tx $lane $bit $edge [port_arrival $data $edge]"
        }
    }
}

# Receive lanes
# Delay of each data bit from its pin to the capture flop's D, and latency of the
# lane clock from its pin to that flop's clock pin.
foreach port [get_ports -quiet {rx_fclk[*]}] {
    regexp {\[(\d+)\]} [get_full_name $port] -> lane
    set bits [list "rx_frame\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend bits "rx_data\[$bit\]"
    }
    foreach bit $bits {
        set data [get_ports $bit]
        set load [lindex [get_pins -quiet -of_objects [port_net $data] -filter "direction == input"] 0]
        while {$load ne "" && [clock_pin_of $load] eq ""} {
            set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
            set load [lindex [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
        }
        if {$load eq ""} {
            puts $out "rx $lane $bit none"
            continue
        }
        set clock_pin [clock_pin_of $load]
        foreach edge {rise fall} {
            lassign [port_arrival $data $edge] port_early port_late
            set early [expr {[figure $load arrival_min_$edge] - $port_early}]
            set late [expr {[figure $load arrival_max_$edge] - $port_late}]
            puts $out "rx $lane $bit data $edge $early $late [get_full_name $load]"
        }
        puts $out "rx $lane $bit clock rise [figure $clock_pin arrival_min_rise] [figure $clock_pin arrival_max_rise] [get_full_name $clock_pin]"
    }
}

# Clock network pins
# Every pin that a clock passes, on buffers, inverters, gates and at the sinks.
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    puts $out "slew [get_full_name $pin] [figure $pin slew_max_rise] [figure $pin slew_max_fall]"
}
close $out
