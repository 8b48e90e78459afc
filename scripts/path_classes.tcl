# Failing clk_core endpoints of a routed layout by class, with each class's worst path
# sta -no_init -exit scripts/path_classes.tcl
# Reads from the environment: LIBERTY (files), NETLIST, SPEF, SDC, OUT, CHECK (setup, the default, or
# hold), and CORE_PERIOD_PS for the SDC.
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design perentie_psa
read_spef $::env(SPEF)

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Classes in the order they are tried; the first match names the endpoint's class
set classes {
    host_port     {host port paths}
    macro_read    {macro read}
    macro_input   {SRAM input setup}
    config        {configuration read and SEC-DED}
    decode        {header decode}
    timers        {request timers}
    reassembly    {reassembly aligner and tag state}
    splitter      {splitter}
    lane_read     {lane FIFO reads}
    other         {other}
}

proc is_macro {instance} {
    string match fake* [get_property [get_property $instance liberty_cell] name]
}

proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[get_property $start is_port] && [string match host_* $start_name]} {
        return host_port
    }
    if {[get_property $end is_port] && [string match host_* $end_name]} {
        return host_port
    }
    if {![get_property $start is_port] && [is_macro [get_cells -of_objects $start]]} {
        return macro_read
    }
    if {![get_property $end is_port] && [is_macro [get_cells -of_objects $end]]} {
        return macro_input
    }
    foreach {pattern class} {
        u_config.* config
        u_host_rx.* decode
        u_req_path.u_timers.* timers
        u_completion.* reassembly
        u_device.u_splitter.* splitter
        u_device.u_link_rx.* lane_read
    } {
        if {[string match $pattern $end_name]} {
            return $class
        }
    }
    return other
}

# Data path of one path end: logic depth, cell and wire delay
proc path_shape {path_end} {
    set depth 0
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin is_port]} {
                set wire [expr {$wire + $step}]
            } elseif {[get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
                incr depth
            }
        }
        set previous $arrival
    }
    # The launching register's clock-to-output is a cell step, not a level of logic.
    return [list [expr {max($depth - 1, 0)}] $cell $wire]
}

set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
set out [open $::env(OUT) w]
set period [get_property [get_clocks clk_core] period]
puts $out "clk_core period $period, $check"

# Each class's worst path is looked for up to the reach, and endpoints within the near margin
# of failing are counted, since a grade moves them.
set near_margin [expr {$check eq "hold" ? 10.0 : 50.0}]
set reach [expr {$check eq "hold" ? 50.0 : 250.0}]
set path_ends [find_timing_paths -path_delay [expr {$check eq "hold" ? "min" : "max"}] -group_path_count 400000 -endpoint_path_count 1 \
    -slack_max $reach -sort_by_slack]
foreach {class title} $classes {
    set count($class) 0
    set near($class) 0
}
set total 0
foreach path_end $path_ends {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || [get_full_name $clock] ne "clk_core"} {
        continue
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class [path_class $start $end]
    set slack [get_property $path_end slack]
    if {$slack < 0.0} {
        incr count($class)
        incr total
    }
    if {$slack < $near_margin} {
        incr near($class)
    }
    if {![info exists worst($class)]} {
        set worst($class) [list $slack [get_full_name $start] [get_full_name $end] {*}[path_shape $path_end]]
    }
}

puts $out "failing clk_core endpoints $total"
puts $out "endpoints within $near_margin ps are counted as near; worst paths are looked for within $reach ps"
puts $out [format "%-34s %7s %6s %10s %6s %9s %9s  %s" class failing near "worst ps" depth "cell ps" "wire ps" "worst path"]
foreach {class title} $classes {
    if {![info exists worst($class)]} {
        puts $out [format "%-34s %7d %6d %10s %6s %9s %9s" $title 0 0 - - - -]
        continue
    }
    lassign $worst($class) slack start end depth cell wire
    set share [expr {$cell + $wire > 0 ? 100.0 * $wire / ($cell + $wire) : 0.0}]
    puts $out [format "%-34s %7d %6d %10.1f %6d %9.1f %9.1f  %s -> %s (wire %.0f%%)" \
        $title $count($class) $near($class) $slack $depth $cell $wire $start $end $share]
}
close $out
