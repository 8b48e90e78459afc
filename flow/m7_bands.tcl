# Controller bus reservation: three M7 routing blockages over the pinless macro sides
source flow/settings.tcl
source flow/read_libraries.tcl
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pinless sides
# Each row macro has its signal pins on one tall edge, so the other tall edge is
# pinless. Back-to-back pairs share one such edge, and bank 0 has its own on the
# west side of the row.
set pinless {}
set pin_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set pins_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    set pins_mean [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
    if {$pins_mean < ([$box xMin] + [$box xMax]) / 2} {
        dict set pinless [$box xMax] 1
        lappend pin_edges [$box xMin]
    } else {
        dict set pinless [$box xMin] 1
        lappend pin_edges [$box xMax]
    }
}

# Bands
# A third of the M7 tracks of the core goes to the top, in three bands of equal
# width centred on the pinless sides, from the south edge of the die to the north.
set edges [lsort -integer [dict keys $pinless]]
if {[llength $edges] != 3} {
    error "expected three pinless macro sides, found [llength $edges]"
}
set band_width [expr {round(double([$core dx]) / 9)}]
foreach edge $edges {
    set west [expr {$edge - $band_width / 2}]
    set east [expr {$west + $band_width}]
    foreach pin_edge $pin_edges {
        if {$pin_edge > $west && $pin_edge < $east} {
            error "the M7 band at [expr {double($edge) / $units}] um covers a macro pin edge"
        }
    }
    odb::dbObstruction_create $block $m7 $west [$die yMin] $east [$die yMax]
    puts [format "m7 band: x %.3f to %.3f um" [expr {double($west) / $units}] [expr {double($east) / $units}]]
}

write_db $build_dir/2_bands.odb
