# M6 over the macro rows, for the global router
# The row macros' via stacks stand on every supply rail, and only M6 runs east
# to west over them, so the router is given less of M6 there.
proc adjust_macro_rows {layer adjustment} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    foreach half {lo hi} {
        set box ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "fakeram_256x128" || ![string match *_$half [$inst getName]]} continue
            set macro [$inst getBBox]
            if {$box eq ""} {
                set box [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$macro xMin])}] [expr {min($y0, [$macro yMin])}] \
                    [expr {max($x1, [$macro xMax])}] [expr {max($y1, [$macro yMax])}]]
            }
        }
        set_global_routing_region_adjustment [lmap value $box { expr {$value / $units} }] \
            -layer $layer -adjustment $adjustment
    }
}

# Buffers at the bank pins
# Repair puts the buffers of a bank macro's nets next to its pins, in the pin
# channels, which have no rows. The legalizer then moves them to the nearest
# rows, which for the upper part of bank 0's high half are in the west strip,
# and their wires cross bank 0 on M6 twice. With bank_strip_repair every buffer
# and inverter on a bank pin joins the strip of its half, at the channel mouths.
proc join_bank_strips {} {
    set block [ord::get_db_block]
    set joined 0
    foreach half {hi lo} {
        set group [$block findGroup bank_strip_$half]
        if {$group eq "NULL"} {
            error "no bank strip $half"
        }
        foreach inst [$block getInsts] {
            if {![regexp {g_bank\\?\[\d\\?\]\.u_bank\.u_ram_(lo|hi)$} [$inst getName] -> macro_half]} continue
            if {$macro_half ne $half} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL"} continue
                    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} continue
                    $group addInst $cell
                    incr joined
                }
            }
        }
    }
    return $joined
}
