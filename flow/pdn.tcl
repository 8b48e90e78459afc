# Power grid: M1 and M2 rails, M8 and M9 straps, via stacks outside the M7 bands
source flow/settings.tcl
source flow/read_libraries.tcl
read_db $build_dir/2_bands.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and M9
# The rails reach the M9 straps through narrow via stacks. The M7 bands are
# obstructions, so no stack is drawn inside them. M9 is dense enough that every
# macro has straps of both nets over its part outside the bands.
define_pdn_grid -name core_grid -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 2 -cut_pitch 0.078

# Macros
# Each macro's M4 supply rails reach the M9 straps through stacks on its part
# outside the bands.
define_pdn_grid -name macro_grid -voltage_domains Core -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_connect -grid macro_grid -layers {M4 M9} -max_columns 2 -cut_pitch 0.078

# The tag state draws about 11 mA through its 8 um width, and with two cuts a
# level its stacks held a third of its drop. It takes wider ones.
define_pdn_grid -name tag_state_grid -voltage_domains Core -macro -cells {fakeregfile.*} -halo $macro_halo
add_pdn_connect -grid tag_state_grid -layers {M4 M9} -max_columns $tag_state_stack_columns -cut_pitch 0.078

pdngen -failed_via_report $build_dir/3_pdn_vias.rpt

# Macro stacks
# A stack on every M4 supply rail of a macro walls off M6 over the macro's part
# outside the bands, where the buses cross to the pin channels. So only every
# n-th rail of a macro keeps its stacks, n by master in macro_stack_step. The
# rails are counted over the whole macro, so that all via levels of a stack are
# kept or dropped together, whatever x each level is centred on.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set step [dict get $macro_stack_step [[$inst getMaster] getName]]
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set shapes {}
        foreach wire [[$block findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
                if {![$shape isVia] && [[$shape getTechLayer] getName] ni {M5 M6 M7 M8}} continue
                lappend shapes [list $y $shape]
            }
        }
        # Shapes within 0.1 um of a rail's centre line belong to that rail.
        set rails {}
        foreach y [lsort -integer -unique [lmap entry $shapes { lindex $entry 0 }]] {
            if {[llength $rails] == 0 || $y - [lindex $rails end] > 100} {
                lappend rails $y
            }
        }
        set kept {}
        for {set index 0} {$index < [llength $rails]} {incr index $step} {
            lappend kept [lindex $rails $index]
        }
        foreach entry $shapes {
            set keep 0
            foreach rail $kept {
                if {abs($rail - [lindex $entry 0]) <= 100} { set keep 1 }
            }
            if {!$keep} {
                odb::dbSBox_destroy [lindex $entry 1]
            }
        }
    }
}

# M8
# M8 runs parallel to the rails, so a wide strap would cut every rail of the other
# net under it off from M9, and the grid builder counts the rails as unconnected
# while M8 is in the same grid. The M8 straps are therefore narrow, each centred
# on a rail of its own net (an odd number of row pairs apart), and are added to the
# finished grid in a second pass, which also draws the M9 straps over the bands
# that the first pass drops for want of stacks.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]
set m8_pitch [expr {2 * $row_height * $m8_row_pairs}]
pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name strap_grid -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid strap_grid -layer M8 -width $m8_width -pitch $m8_pitch \
    -offset [expr {$row_height - $m8_width / 2}] -extend_to_boundary
add_pdn_stripe -grid strap_grid -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid strap_grid -layers {M8 M9} -cut_pitch 0.114
pdngen

# Straps at the band edges
# The grid builder leaves out every M9 strap whose stacks would reach into an
# M7 band, and in its second pass it does not draw those straps over the band
# either. Each such strap is drawn here at its place in the pattern and joined
# to the M8 straps of its net in the band, whose ends are carried out to it.
set m9 [[ord::get_db_tech] findLayer M9]
set m8 [[ord::get_db_tech] findLayer M8]
set strap_via [$block findVia via8_9_1700_288_2_15_114_114]
if {$strap_via eq "NULL"} {
    error "no M8 to M9 strap via in the grid"
}
set strap_half [expr {round($m9_width / 2 * $units)}]
set strap_step [expr {round($m9_pitch / 2 * $units)}]
set m8_half [expr {round($m8_width / 2 * $units)}]
set clearance [expr {round(0.2 * $units)}]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}

set straps {}
set segments {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} {
                dict set straps [expr {([$box xMin] + [$box xMax]) / 2}] [list $net [$box yMin] [$box yMax]]
            } elseif {$layer eq "M8" && [$box yMax] - [$box yMin] == 2 * $m8_half} {
                lappend segments [list $net [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}
set centres [lsort -integer [dict keys $straps]]
set first [lindex $centres 0]
lassign [dict get $straps $first] first_net strap_bottom strap_top

proc m8_clear {net x0 x1 y} {
    foreach segment $::segments {
        lassign $segment other low high other_y
        if {$other eq $net} continue
        if {abs($other_y - $y) < 2 * $::m8_half + $::clearance && $low < $x1 + $::clearance && $high > $x0 - $::clearance} {
            return 0
        }
    }
    return 1
}

set drawn 0
for {set x $first} {$x <= [lindex $centres end]} {incr x $strap_step} {
    if {[dict exists $straps $x]} continue
    set net [expr {(($x - $first) / $strap_step) % 2 == 0 ? $first_net : ($first_net eq "VDD" ? "VSS" : "VDD")}]
    set x0 [expr {$x - $strap_half}]
    set x1 [expr {$x + $strap_half}]
    set band ""
    foreach entry $bands {
        if {$x1 > [lindex $entry 0] && $x0 < [lindex $entry 1]} {
            set band $entry
        }
    }
    if {$band eq ""} {
        error "M9 strap at [expr {double($x) / $units}] um is missing outside the bands"
    }
    lassign $band band_west band_east
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $m9 $x0 $strap_bottom $x1 $strap_top STRIPE

    # Each M8 strap of the net in this band reaches across the new strap
    set joins 0
    foreach y [lsort -integer -unique [lmap segment $segments { lindex $segment 3 }]] {
        set nearest ""
        foreach segment $segments {
            lassign $segment other low high segment_y
            if {$other ne $net || $segment_y != $y} continue
            if {$high <= $band_west || $low >= $band_east} continue
            set gap [expr {$low > $x1 ? $low - $x1 : ($high < $x0 ? $x0 - $high : 0)}]
            if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                set nearest [list $gap $low $high]
            }
        }
        if {$nearest eq ""} continue
        lassign $nearest gap low high
        set from [expr {min($low, $x0)}]
        set to [expr {max($high, $x1)}]
        if {$gap > 0} {
            if {![m8_clear $net $from $to $y]} continue
            odb::dbSBox_create $wire $m8 $from [expr {$y - $m8_half}] $to [expr {$y + $m8_half}] STRIPE
        }
        odb::dbSBox_create $wire $strap_via $x $y STRIPE
        incr joins
    }
    if {$joins == 0} {
        error "M9 strap at [expr {double($x) / $units}] um reaches no M8 strap of $net"
    }
    puts [format "pdn: %s strap at %.2f um drawn at the band edge, joined to %d M8 straps" $net [expr {double($x) / $units}] $joins]
    incr drawn
}
puts "pdn: $drawn straps drawn at the band edges"

# Stack pieces of M4 to M7
# The kit does not allow a piece of M4 to M7 shorter than 20 minimum widths whose
# width is an even multiple of the minimum width (rules M4.W.3 to M7.W.3). The
# grid builder does not know the rule, and the tag state's stacks come out 336 nm
# wide at M5 (five cuts at 78 nm, 14 widths). Each such piece is redrawn half a
# minimum width wider on both sides, so that its width is an odd multiple.
set pieces {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni {M4 M5 M6 M7}} continue
            set width [$layer getWidth]
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            if {[$layer getDirection] eq "VERTICAL"} {
                lassign [list $dx $dy] across along
            } else {
                lassign [list $dy $dx] across along
            }
            if {$along > 20 * $width || $across > 20 * $width || $across % (2 * $width) != 0} continue
            lappend pieces [list $wire $box $layer [expr {$width / 2}]]
        }
    }
}
foreach piece $pieces {
    lassign $piece wire box layer half
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [list [expr {$x0 - $half}] [expr {$x1 + $half}]] x0 x1
    } else {
        lassign [list [expr {$y0 - $half}] [expr {$y1 + $half}]] y0 y1
    }
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 $type
}
puts "pdn: [llength $pieces] stack pieces widened to an odd multiple of the minimum width"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Bumps
# Each net has a bump every bump_pitch in both directions, the two nets offset by
# half a pitch, in both directions or with bump_columns_shared in y alone, so that
# every column of bumps holds both nets. A bump feeds every M9 strap of its net
# under its pad, at the bump's height, and these points go to sign-off as the
# supply sources.
set die [$block getDieArea]
set half_pad [expr {round($bump_pad / 2 * $units)}]
set sources {}
foreach net {VDD VSS} first {0.25 0.75} {
    set first_x [expr {$bump_columns_shared ? 0.25 : $first}]
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set points {}
    for {set y [expr {[$die yMin] + round($first * $bump_pitch * $units)}]} {$y < [$die yMax]} {incr y [expr {round($bump_pitch * $units)}]} {
        for {set x [expr {[$die xMin] + round($first_x * $bump_pitch * $units)}]} {$x < [$die xMax]} {incr x [expr {round($bump_pitch * $units)}]} {
            foreach strap [lsort -integer -unique $straps] {
                if {abs($strap - $x) <= $half_pad} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {double($strap) / $units}] [expr {double($y) / $units}]]
                }
            }
        }
    }
    dict set sources $net $points
}
set file [open $build_dir/power_sources.toml w]
puts $file "\[power\]"
dict for {net points} $sources {
    puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file

write_db $build_dir/3_pdn.odb
