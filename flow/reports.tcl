# Stage summaries: slack by clock and cells by kind, printed as "STAGE: ..." lines

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    error "no master $name"
}

# Slack by clock, setup and hold at both corners
# Each clock counts the paths that it captures, so the forwarded clocks carry the
# transmit pins, whose hold binds at the slow corner.
proc report_clock_slacks {stage} {
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        foreach {side corner} {max slow min fast max fast min slow} {
            set ends [find_timing_paths -path_group $name -path_delay $side -corner $corner \
                -group_path_count 100000 -slack_max 0]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [get_property $end slack]}]
            }
            set worst [lindex [find_timing_paths -path_group $name -path_delay $side -corner $corner] 0]
            set worst [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
            puts [format "%s: %-9s %s %-4s worst %8s ps, total %10.1f ps, %d ends failing" \
                $stage $name $corner $side $worst $total [llength $ends]]
        }
    }
}

# Cells by kind
# Clock cells are the tree's buffers and inverters, the clock gates, the
# forwarded-clock inverters and the buffers and delay cells that the clock stage
# adds by hand. Shift buffers take the scan load off the lane output flops. Taps, fillers and macros are counted apart from the placed cells.
proc report_cell_kinds {stage} {
    set kinds {}
    set cells 0
    set slvt 0
    set clock_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            set kind macro
        } elseif {[string match TAPCELL* $master]} {
            set kind tap
        } elseif {[regexp {^(FILLER|DECAP)} $master]} {
            set kind filler
        } elseif {[string match SDF* $master]} {
            set kind scan_flop
        } elseif {[string match DFF* $master]} {
            set kind synchronizer_flop
        } elseif {[string match lane_scan_buffer* $name]} {
            set kind shift_buffer
        } elseif {[string match ICG* $master] || [regexp {^(clkbuf|clkinv|delay_lane)|_clock_buffer$} $name]
            || [string match *u_tx_fclk* $name]} {
            set kind clock
        } elseif {[string match hold* $name]} {
            set kind hold_buffer
        } elseif {[regexp {^(input|output)\d} $name]} {
            set kind port_buffer
        } elseif {[string match ANTENNA* $master]} {
            set kind antenna_diode
        } elseif {[regexp {^(rebuffer|load_slew|split|max_cap|max_length|fanout|wire)\d} $name]} {
            set kind repair_buffer
        } else {
            set kind logic
        }
        dict incr kinds $kind
        if {$kind ni {macro tap filler}} {
            incr cells
            if {[string match *_ASAP7_75t_SL $master]} {
                incr slvt
            }
        }
    }
    dict for {kind count} [lsort -stride 2 $kinds] {
        puts [format "%s: cells %-17s %6d" $stage $kind $count]
    }
    puts [format "%s: cells placed (no taps, fillers or macros) %d, SLVT %d (%.1f %%)" \
        $stage $cells $slvt [expr {100.0 * $slvt / $cells}]]
}
