# Clock trees, SRAM clocks on the register tree, transmit lane trees, repair at both corners
source flow/settings.tcl
source flow/read_libraries.tcl
source flow/macro_rows.tcl
source flow/reports.tcl
source flow/lanes.tcl
read_db $build_dir/5_place.odb
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set routed 0

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The point in a row nearest to a place, so that a new cell is timed about where
# it will be legalized
proc row_point {x y {low ""} {high ""}} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$low ne "" && ([$box yMin] < $low || [$box yMax] > $high)} continue
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1000)}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set point [list $row_x $row_y]
        }
    }
    return $point
}

# Middle band between the macro rows
set band_low 0
set band_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[string match *_lo [$inst getName]]} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}

# SRAM clock gates off the tree
# Each macro clock pin is driven by a clock gate of its own, enabled with that
# port. The tree builder puts such gates on a tree of their own, clocked well
# before the registers that talk to the macros. Their clock inputs come off here,
# and each gate goes onto the register tree once it stands, as that macro's
# clock buffer.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set gate [driver_of [$iterm getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[pin_name $iterm] is not driven by a clock gate"
        }
        if {[dict exists $macro_gates [$gate getName]]} {
            error "clock gate [$gate getName] drives more than one macro clock pin"
        }
        set clock [$gate findITerm CLK]
        dict set macro_gates [$gate getName] [list $gate [[$clock getNet] getName] $iterm]
        $clock disconnect
    }
}
puts "cts: [dict size $macro_gates] macro clock gates taken off the tree"

# Transmit lane registers off the tree
# Each lane's 17 output flops and its forwarded-clock inverter get one buffer of
# their own after the tree, so that data and forwarded clock part at that buffer.
set lane_sinks {}
foreach lane {0 1 2 3} {
    set sinks {}
    foreach port [lane_outputs $lane] {
        set flop [lindex [port_chain $port] end]
        if {![string match SDF* [[$flop getMaster] getName]]} {
            error "$port is not driven by a register through buffers"
        }
        lappend sinks [$flop findITerm CLK]
    }
    set inverter ""
    foreach inst [port_chain "tx_fclk\[$lane\]"] {
        if {[string match INV* [[$inst getMaster] getName]]} {
            set inverter $inst
        }
    }
    if {$inverter eq ""} {
        error "no clock inverter drives tx_fclk\[$lane\]"
    }
    lappend sinks [$inverter findITerm A]
    set root [[lindex $sinks 0] getNet]
    foreach iterm $sinks {
        $iterm disconnect
    }
    dict set lane_sinks "lane_$lane [$root getName]" $sinks
}

# Receive capture registers off the tree
# Each lane's 17 capture flops get a buffer of their own after the tree too.
proc port_register {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} $master]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "$port reaches no register through buffers"
}

set capture_sinks {}
set capture_ports {}
foreach lane {0 1 2 3} {
    set sinks {}
    foreach port [lane_inputs $lane] {
        set flop [port_register $port]
        lappend sinks [$flop findITerm CLK]
        dict set capture_ports [$flop getName] $port
    }
    set root [[lindex $sinks 0] getNet]
    foreach iterm $sinks {
        $iterm disconnect
    }
    dict set capture_sinks "rx_capture_$lane [$root getName]" $sinks
}

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr $clock_ndr {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock nets below a net, through the tree's buffers and inverters
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $found
}

# Leaf nets of a clock, those that reach scan flop clock pins, each with one such pin
proc leaf_nets {root} {
    set leaves {}
    foreach net [tree_nets [[ord::get_db_block] findNet $root]] {
        if {[string match *_clock [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves [list $net $iterm]
                break
            }
        }
    }
    return $leaves
}

# Mean latency of a clock's registers at the slow corner, one register a leaf
proc mean_latency {root} {
    set total 0.0
    set leaves [leaf_nets $root]
    foreach leaf $leaves {
        set total [expr {$total + [lindex [clock_arrival [pin_name [lindex $leaf 1]] slow] 1]}]
    }
    expr {$total / [llength $leaves]}
}

# Sinks hung on the tree
# The sinks get a buffer of their own at their centre, fed from the leaf nearest
# to them or from a net further up that leaf's branch, whichever brings their
# latency at the slow corner nearest to the target. The north SRAMs have their
# clock pin at the far end of an 84 um channel, and the wire there costs as much
# as a tree level.
proc hang {name sinks root master target {gate ""} {at_least ""}} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [centre [$iterm getInst]] sink_x sink_y
        if {[[$iterm getInst] isBlock]} {
            set box [$iterm getBBox]
            set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        incr x $sink_x
        incr y $sink_y
    }
    # A row macro's buffer stands in the middle band at the mouth of its pin
    # channel. The channel has no rows, and the nearest row beside a north or
    # south macro lies in the fringe of the west strip or under an M7 band,
    # where the buffer's current must reach the straps along the thin rails.
    if {[[[[lindex $sinks 0] getInst] getMaster] getName] eq "fakeram_256x128"} {
        lassign [row_point [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}] $::band_low $::band_high] x y
    } else {
        lassign [row_point [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]] x y
    }

    set leaf ""
    foreach candidate [leaf_nets $root] {
        lassign [centre [driver_of [lindex $candidate 0]]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf eq "" || $distance < $best} {
            set leaf $candidate
            set best $distance
        }
    }
    if {$leaf eq ""} {
        error "no leaf of $root for $name"
    }
    lassign $leaf leaf_net leaf_pin

    # A macro's clock gate is resized and moved there, and keeps its output net.
    if {$gate ne ""} {
        set buffer $gate
        $buffer swapMaster [find_master $master]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [[$buffer findITerm GCLK] getNet] setSigType CLOCK
        set input [$buffer findITerm CLK]
    } else {
        set buffer [odb::dbInst_create $block [find_master $master] "${name}_clock_buffer"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $sinks {
            $iterm connect $net
        }
        set input [$buffer findITerm A]
    }

    set feeds [list $leaf_net]
    set driver [driver_of $leaf_net]
    while {$driver ne "" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
        set feed [[$driver findITerm A] getNet]
        lappend feeds $feed
        set driver [driver_of $feed]
    }
    set best ""
    foreach feed $feeds {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        set latency [lindex [clock_arrival [pin_name [lindex $sinks 0]] slow] 1]
        set gap [expr {abs($latency - $target)}]
        # A floor (at_least) rules out earlier feeds while a later one meets it.
        if {$at_least ne "" && $latency < $at_least} {
            set gap [expr {$gap + 1e6}]
        }
        if {$best eq "" || $gap < $best} {
            set best $gap
            set chosen $feed
            set chosen_latency $latency
        }
    }
    $input disconnect
    $input connect $chosen
    puts [format "cts: %s on %s, %.1f ps at the slow corner for %.1f ps" \
        $name [$chosen getName] $chosen_latency $target]
    return $buffer
}

# SRAM clock gates onto the register tree
# Each macro clock pin is clocked at the mean latency of its clock's registers,
# moved by macro_clock_offset.
set means {}
dict for {name entry} $macro_gates {
    lassign $entry gate root sink
    if {![dict exists $means $root]} {
        dict set means $root [mean_latency $root]
    }
    hang $name [list $sink] $root $sram_clock_gate [expr {[dict get $means $root] + $macro_clock_offset}] $gate
}

# Transmit lane trees
set lane_buffers {}
dict for {key sinks} $lane_sinks {
    lassign $key name root
    if {![dict exists $means $root]} {
        dict set means $root [mean_latency $root]
    }
    dict set lane_buffers [string range $name 5 end] [hang $name $sinks $root $lane_buffer [dict get $means $root]]
}

# Receive capture trees
# The capture flops are clocked as late as their data reach them from the pins,
# not at the mean of their lane's tree, so that each bit's data and clock stay
# matched. Hold repair then pads the short paths from them into the FIFO.
# Sign-off also holds a lane's port registers within 5% of its period of the
# mean of its registers, so with capture_mean_window set the capture leaf comes
# no earlier than that far below the mean of the lane's leaves.
dict for {key sinks} $capture_sinks {
    lassign $key name root
    set delays {}
    foreach iterm $sinks {
        set flop [$iterm getInst]
        set data [lindex [clock_arrival "[$flop getName]/D" slow] 1]
        set port [lindex [clock_arrival [dict get $capture_ports [$flop getName]] slow] 1]
        lappend delays [expr {$data - $port}]
    }
    set floor ""
    if {$capture_mean_window ne ""} {
        set floor [expr {[mean_latency $root] - $capture_mean_window}]
        puts [format "cts: %s lane leaves at %.1f ps, capture floor %.1f ps" $name [mean_latency $root] $floor]
    }
    hang $name $sinks $root $capture_buffer [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] "" $floor
}
detailed_placement

# Scan chains by clock leaf
# The chains were stitched by location before the tree, so neighbours in a chain
# often hang on different leaves, and every such shift path then needs hold
# buffers. Each chain keeps its flops and ports, and is stitched again so that
# it takes one leaf's flops after another: leaves in the order in which the old
# chain met them, and the flops of a leaf nearest first.
proc back_to_register {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            error "shift path through $master at [$net getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc port_buffer {port side} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]
            && (($side eq "input" && [$iterm isInputSignal]) || ($side eq "output" && [$iterm isOutputSignal]))} {
            return $inst
        }
    }
    return ""
}

proc restitch {chain} {
    set block [ord::get_db_block]

    # Old order, from scan_out back to scan_in
    set output_buffer [port_buffer "scan_out\[$chain\]" output]
    if {$output_buffer eq ""} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set flops {}
    set flop [back_to_register [[$output_buffer findITerm A] getNet]]
    while {$flop ne ""} {
        set flops [linsert $flops 0 $flop]
        set flop [back_to_register [[$flop findITerm SI] getNet]]
    }
    set input_buffer [port_buffer "scan_in\[$chain\]" input]
    if {$input_buffer eq ""} {
        error "scan_in\[$chain\] has no port buffer"
    }
    set start [[$input_buffer findITerm Y] getNet]

    # Leaves in the order of the old chain
    set groups {}
    set index 0
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict lappend groups $leaf [list $index $flop]
        incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
        set total 0
        foreach member $members {
            incr total [lindex $member 0]
        }
        lappend ranked [list [expr {double($total) / [llength $members]}] $leaf]
    }

    # New order
    lassign [centre $input_buffer] x y
    set order {}
    foreach entry [lsort -real -index 0 $ranked] {
        set left [lmap member [dict get $groups [lindex $entry 1]] { lindex $member 1 }]
        while {[llength $left]} {
            set best ""
            set index 0
            foreach flop $left {
                lassign [centre $flop] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
            set flop [lindex $left $nearest]
            set left [lreplace $left $nearest $nearest]
            lappend order $flop
            lassign [centre $flop] x y
        }
    }

    # Stitching
    # The old shift path cells lose their loads and are removed.
    set old {}
    foreach flop $order {
        set si [$flop findITerm SI]
        lappend old [$si getNet]
        $si disconnect
    }
    set output [$output_buffer findITerm A]
    lappend old [$output getNet]
    $output disconnect
    set net $start
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
            $qn connect $net
        }
    }
    $output connect $net

    set removed 0
    while {[llength $old]} {
        set net [lindex $old 0]
        set old [lrange $old 1 end]
        if {[llength [$net getBTerms]]} continue
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
        if {$loaded} continue
        set driver [driver_of $net]
        if {$driver ne "" && [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            lappend old [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            incr removed
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set leaves [dict size $groups]
    puts "cts: chain $chain, [llength $order] flops on $leaves leaves, $removed shift path cells removed"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    restitch $chain
}

# Shift paths off the lane outputs
# A lane flop whose chain successor (or scan_out) lies far away would be slowed
# by that wire and leave its lane's window. A buffer beside the flop takes every
# load but the output path.
foreach lane {0 1 2 3} {
    foreach port [lane_outputs $lane] {
        set chain [port_chain $port]
        set flop [lindex $chain end]
        set net [[$flop findITerm QN] getNet]
        set shift {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne [lindex $chain end-1]} {
                lappend shift $load
            }
        }
        if {![llength $shift]} continue
        lassign [centre $flop] x y
        set buffer [odb::dbInst_create $block [find_master $lane_scan_buffer] "lane_scan_buffer_[$flop getId]"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set shift_net [odb::dbNet_create $block "lane_scan_[$flop getId]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $shift_net
        foreach load $shift {
            $load disconnect
            $load connect $shift_net
        }
    }
}
detailed_placement

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc constraints/perentie_psa_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Forwarded clock balance
# Delay cells go between each lane's inverter and its port buffer, one at a
# time while they raise the lane's smaller margin, and are then tuned by their
# threshold flavour.
foreach lane {0 1 2 3} {
    set buffer [dict get $lane_buffers $lane]
    set count 0
    while {$count < $lane_delay_limit && [add_lane_delay $lane $buffer $count]} {
        incr count
    }
    tune_lane $lane $buffer
}
estimate_parasitics -placement

# Keep the lanes as balanced
# Repair must not size or buffer the lane flops, their output paths or the
# forwarded clock path, or the balance above is lost.
set kept {}
foreach lane {0 1 2 3} {
    foreach port [concat [lane_outputs $lane] "tx_fclk\[$lane\]"] {
        foreach inst [port_chain $port] {
            lappend kept $inst
        }
    }
    lappend kept [dict get $lane_buffers $lane]
}
foreach inst [lsort -unique $kept] {
    set_dont_touch [get_cells [$inst getName]]
}

# With lane_nets_kept the nets between those cells are kept too, because hold
# repair otherwise puts a buffer between a lane's inverter and its port buffer
# and moves that pin 12 ps out of its lane's window.
if {$lane_nets_kept} {
    foreach inst [lsort -unique $kept] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set_dont_touch [get_nets [$net getName]]
            }
        }
    }
}

# Timing repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $clock_hold_margin {*}$hold_options
if {$bank_strip_repair} {
    puts "cts: [join_bank_strips] buffers at the bank pins join the bank strips"
}
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew -corner slow
report_clock_skew -corner fast
report_checks -path_delay max -group_path_count 1 -format end -corner slow > $build_dir/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 1 -format end -corner fast > $build_dir/7_cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -corner slow >> $build_dir/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast >> $build_dir/7_cts_hold.rpt
report_design_area
report_clock_slacks cts
report_cell_kinds cts

write_db $build_dir/7_cts.odb
