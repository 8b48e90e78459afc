# Transmit lane procedures of the clock and ECO stages: paths to the pins and the forwarded clock balance

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Cells from a port back through buffers and inverters, ending at the first other cell
proc port_chain {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set chain {}
    while {[set inst [driver_of $net]] ne ""} {
        lappend chain $inst
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

proc lane_outputs {lane} {
    set ports [list "tx_frame\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend ports "tx_data\[$bit\]"
    }
    return $ports
}

proc lane_inputs {lane} {
    set ports [list "rx_frame\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend ports "rx_data\[$bit\]"
    }
    return $ports
}

# Early and late arrival at a pin, at one corner, of the edge (r or f) that the
# rising edge of a clock brings there
proc clock_arrival {pin corner {edge r}} {
    tee -variable text -quiet "report_arrival -scene $corner -digits 3 {$pin}"
    set number {([-0-9.]+|---)}
    if {![regexp "\\(\\S+ \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
        error "no clock arrival at $pin: $text"
    }
    set found [expr {$edge eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
    if {"---" in $found} {
        error "no $edge arrival at $pin: $text"
    }
    return $found
}

# Margins of a lane's pin window
# A lane's data leave the output flops as its forwarded clock leaves the
# inverter, and tx_fclk must fall within the window of the data at both corners.
# Arrivals are those of clk_link at the pins, read at each corner apart (a
# generated clock's latency mixes corners). Credit for the common path ends at
# the lane buffer. Returns the worst margin and the margins by corner.
proc lane_margin {lane buffer} {
    set worst ""
    foreach corner {slow fast} {
        lassign [clock_arrival "[$buffer getName]/Y" $corner] early late
        set credit [expr {$late - $early}]
        set port_buffer [driver_of [[[ord::get_db_block] findBTerm "tx_fclk\[$lane\]"] getNet]]
        lassign [clock_arrival "[$port_buffer getName]/Y" $corner f] clock_early clock_late
        set data_early 1e9
        set data_late -1e9
        foreach port [lane_outputs $lane] {
            foreach edge {r f} {
                lassign [clock_arrival $port $corner $edge] early late
                set data_early [expr {min($data_early, $early)}]
                set data_late [expr {max($data_late, $late)}]
            }
        }
        set setup [expr {$clock_early + $::lane_window - $::lane_setup_uncertainty + $credit - $data_late}]
        set hold [expr {$data_early - $clock_late + $::lane_window - $::lane_hold_uncertainty + $credit}]
        foreach margin [list $setup $hold] {
            if {$worst eq "" || $margin < $worst} {
                set worst $margin
            }
        }
        dict set figures $corner [format "setup %.1f hold %.1f" $setup $hold]
    }
    list $worst $figures
}

proc lane_delays {lane} {
    set delays {}
    foreach inst [port_chain "tx_fclk\[$lane\]"] {
        if {[string match delay_lane_* [$inst getName]]} {
            lappend delays $inst
        }
    }
    return $delays
}

proc update_parasitics {} {
    if {$::routed} {
        return
    }
    estimate_parasitics -placement
}

# One more delay cell before the lane's port buffer, kept if it raises the
# lane's worst margin
proc add_lane_delay {lane buffer count} {
    set block [ord::get_db_block]
    lassign [lane_margin $lane $buffer] before
    set port_buffer [driver_of [[$block findBTerm "tx_fclk\[$lane\]"] getNet]]
    set input [$port_buffer findITerm A]
    set feed [$input getNet]
    set box [$port_buffer getBBox]
    set delay [odb::dbInst_create $block [find_master $::lane_delay_cell] "delay_lane_${lane}_$count"]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block "lane_${lane}_delay_$count"]
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input connect $net
    update_parasitics
    lassign [lane_margin $lane $buffer] after
    if {$after > $before} {
        return 1
    }
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    update_parasitics
    return 0
}

# Threshold flavour of each delay cell
# Flavours share the footprint and pins, so a swap needs no new wires and can be
# made on the routed database. Each swap is kept while it raises the worst margin.
proc tune_lane {lane buffer} {
    lassign [lane_margin $lane $buffer] worst figures
    set better 1
    while {$better} {
        set better 0
        foreach delay [lane_delays $lane] {
            set kept [$delay getMaster]
            set held [$delay isDoNotTouch]
            $delay setDoNotTouch 0
            regexp {^(.*_ASAP7_75t_)} [$kept getName] -> stem
            foreach flavour $::vt_flavours {
                set master [find_master $stem$flavour]
                if {$master eq $kept} continue
                $delay swapMaster $master
                lassign [lane_margin $lane $buffer] margin trial
                if {$margin > $worst + 0.05} {
                    set worst $margin
                    set figures $trial
                    set kept $master
                    set better 1
                } else {
                    $delay swapMaster $kept
                }
            }
            $delay setDoNotTouch $held
        }
    }
    set masters [lmap delay [lane_delays $lane] { [$delay getMaster] getName }]
    puts [format "lane %d: %s, worst %.1f ps, delay cells %s" $lane $figures $worst $masters]
    return $worst
}
