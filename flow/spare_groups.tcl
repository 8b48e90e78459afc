# Spare cell groups on a regular grid over the standard-cell rows; sourced by the
# spare-cell stage and, for a base that has them from the start, by placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Mix of one group
# Sized for the late fixes of a register block: reset values (OR2 with the
# active-high reset, AND2 with the active-low one), enables and muxes (AOI22,
# NAND2, NOR2), a comparison (XNOR2 into the NAND and NOR gates), a buffer for
# a long wire and one scan flop. Inputs are tied through the group's own
# tie-low cell, and the tie-high cell is a spare constant.
set spare_vt L
set spare_mix {
    inv   INVx2   2
    nand2 NAND2x1 2
    nor2  NOR2x1  2
    and2  AND2x2  2
    or2   OR2x2   2
    aoi21 AOI21x1 1
    oai21 OAI21x1 1
    aoi22 AOI22x1 1
    xnor2 XNOR2x1 1
    buf   BUFx4   1
    flop  SDFHx1  1
    tie_hi TIEHIx1 1
}

# Grid
# Groups spare_pitch apart in both directions, on a grid centred on the core, so
# that a cell inside the grid is at most half a pitch from a group in x and in y.
# A grid point over a macro moves to the nearest row, and is dropped if that row
# is further than spare_snap_limit.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $units)}]
set limit [expr {round($spare_snap_limit * $units)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set offset_x [expr {([$core dx] - ($columns - 1) * $pitch) / 2}]
set offset_y [expr {([$core dy] - ($rows - 1) * $pitch) / 2}]

# Rows outside the bank strips' fences
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc in_fence {x y} {
    foreach fence $::fences {
        lassign $fence x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Nearest row point to a grid point, with room for a whole group in the row
set group_width 0
foreach {function master count} $spare_mix {
    set width [[[ord::get_db] findMaster ${master}_ASAP7_75t_$spare_vt] getWidth]
    set group_width [expr {$group_width + $count * $width}]
}
set group_width [expr {$group_width + [[[ord::get_db] findMaster TIELOx1_ASAP7_75t_$spare_vt] getWidth]}]
set half_width [expr {$group_width / 2}]

proc snap {x y} {
    set best ""
    set best_distance ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set x0 [expr {[$box xMin] + $::half_width}]
        set x1 [expr {[$box xMax] - $::half_width}]
        if {$x1 < $x0} continue
        set row_x [expr {min(max($x, $x0), $x1)}]
        if {[in_fence $row_x $row_y]} continue
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $row_x $row_y]
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Chained spare flops
# With spare_flop_chained the flop takes its clock and scan enable here and its
# SI when the chains are stitched, so that a fix that takes it stays in scan
# test. Its D stays on the group's tie.
if {$spare_flop_chained} {
    set spare_clock_net [[$block findBTerm $spare_flop_clock] getNet]
    set scan_enable_net [[$block findBTerm scan_en] getNet]
}

# Groups
# Each group's cells are put side by side in its row, and the detailed placer
# then moves them and their neighbours to legal sites.
set groups 0
set spares 0
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $offset_x + $column * $pitch}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {[$core yMin] + $offset_y + $row * $pitch}]
        lassign [snap $x $y] point distance
        if {$point eq "" || $distance > $limit} {
            incr dropped
            continue
        }
        lassign $point place_x place_y
        set group spare_${column}_$row
        set cursor [expr {$place_x - $half_width}]

        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$spare_vt] ${group}_tie_lo_0]
        $tie setLocation $cursor $place_y
        $tie setPlacementStatus PLACED
        set cursor [expr {$cursor + [[$tie getMaster] getWidth]}]
        set tie_net [odb::dbNet_create $block ${group}_tie_lo]
        [$tie findITerm L] connect $tie_net
        incr spares

        foreach {function master count} $spare_mix {
            for {set index 0} {$index < $count} {incr index} {
                set cell [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_$spare_vt] ${group}_${function}_$index]
                $cell setLocation $cursor $place_y
                $cell setPlacementStatus PLACED
                set cursor [expr {$cursor + [[$cell getMaster] getWidth]}]
                set chained [expr {$spare_flop_chained && $function eq "flop"}]
                foreach iterm [$cell getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {$chained && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
                    $iterm connect $tie_net
                }
                if {$chained} {
                    [$cell findITerm CLK] connect $spare_clock_net
                    [$cell findITerm SE] connect $scan_enable_net
                }
                incr spares
            }
        }
        puts [format "spares: group %s at %.1f %.1f um, %.1f um from its grid point" $group \
            [expr {double($place_x) / $units}] [expr {double($place_y) / $units}] [expr {double($distance) / $units}]]
        incr groups
    }
}
global_connect

# Protection
# Repair, sizing and fill must leave the spares and their tie nets alone. The
# flop stays free, because the tree builder stops on a flop that is kept. With
# its clock tied it is no sink of any tree; on a base that chains it, it is one
# more sink of its clock.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_flop_* $name]} continue
    set_dont_touch [get_cells $name]
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

