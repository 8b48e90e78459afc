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
