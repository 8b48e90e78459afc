# Scan chains stitched by location, one clock to a chain; sourced by place.tcl
# after global placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock of each scan flop
# A clock pin is traced back through buffers, inverters and clock gates to the
# clock port that drives it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan flop [$inst getName] has no clock port"
    }
    dict lappend flops $port $inst
}

# Order
# A clock's flops are cut into as many strips as it has chains, of equal count
# by x. Each chain runs down the west half of its strip and back up the east
# half, so that it starts and ends near the north edge, where the scan pins are.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_order {insts} {
    set placed [lmap inst $insts { list {*}[location $inst] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $placed $half end]]
    lmap entry [concat $down $up] { lindex $entry 2 }
}

set chains {}
foreach {port count} $chain_ports {
    if {![dict exists $flops $port]} {
        error "no scan flops on $port"
    }
    set placed [lmap inst [dict get $flops $port] { list {*}[location $inst] $inst }]
    set placed [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 2 }]
    set total [llength $placed]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        lappend chains [list $port [chain_order [lrange $placed $first $last]]]
    }
}
dict for {port insts} $flops {
    if {[lsearch -exact $chain_ports $port] < 0} {
        error "[llength $insts] scan flops on $port, which has no chain"
    }
}

# Stitching
# SI of each flop takes the QN of the one before it, so the chain inverts at every
# stage. The scan_out ports lose the ties that the RTL gave them.
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach entry $chains {
    lassign $entry port insts
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN] "scan_chain_${chain}_[$inst getId]"]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    puts $report "chain $chain clock $port length [llength $insts] first [[lindex $insts 0] getName] last [[lindex $insts end] getName]"
    incr chain
}
close $report
puts "scan stitch: [llength $chains] chains"
