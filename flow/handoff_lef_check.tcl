# Read-back of the hand-off LEF: the macro against the final database, then placed as an instance
source flow/settings.tcl

# An ECO's final layout stands in its own folder
if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
}
read_db $final_dir/$design.odb
read_lef -library $::env(LEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc microns {value} {
    format %.3f [expr {double($value) / $::units}]
}
proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    puts "FAIL the LEF has no macro $design"
    exit 1
}

# Outline
set die [$block getDieArea]
if {![$master isBlock]} {
    fault "the macro is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault "the macro is [microns [$master getWidth]] x [microns [$master getHeight]] um, the die\
        [microns [$die dx]] x [microns [$die dy]] um"
}
puts "lef check: outline [microns [$master getWidth]] x [microns [$master getHeight]] um, class [$master getType]"

# Signal pins
# Each port of the block has a pin of the same name, direction and shape.
set pin_boxes {}
set listed {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend listed $name
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend boxes [list [[$geometry getTechLayer] getName] {*}[box_list $geometry]]
        }
    }
    dict set pin_boxes $name $boxes
}
set ports 0
set edges {west {} north {} east {} south {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "port $name has no pin in the LEF"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fault "pin $name is [$mterm getIoType] in the LEF and [$bterm getIoType] in the database"
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
        }
    }
    if {[lsort $shapes] ne [lsort [dict get $pin_boxes $name]]} {
        fault "pin $name is [dict get $pin_boxes $name] in the LEF and $shapes in the database"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$x0 == [$die xMin]} {
        dict lappend edges west [list [expr {$y0 + $y1}] $name]
    } elseif {$x1 == [$die xMax]} {
        dict lappend edges east [list [expr {$y0 + $y1}] $name]
    } elseif {$y1 == [$die yMax]} {
        dict lappend edges north [list [expr {$x0 + $x1}] $name]
    } else {
        dict lappend edges south [list [expr {$x0 + $x1}] $name]
    }
}
if {[llength $listed] != $ports} {
    fault "the LEF has [llength $listed] signal pins and the database $ports ports"
}
puts "lef check: $ports signal pins match the database's ports in name, direction and shape"

# Pin order
# The LEF lists the west edge from south to north, then the north edge from west
# to east, then the east edge from south to north.
set placed {}
foreach edge {west north east south} {
    foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
        lappend placed [lindex $entry 1]
    }
}
if {$listed ne $placed} {
    set index 0
    while {[lindex $listed $index] eq [lindex $placed $index]} {
        incr index
    }
    fault "the LEF lists [lindex $listed $index] where the edges have [lindex $placed $index] (pin [expr {$index + 1}])"
} else {
    puts [format "lef check: pins listed in edge order (west %d, north %d, east %d, south %d)" \
        {*}[lmap edge {west north east south} { llength [dict get $edges $edge] }]]
}

# Supply pins
# Every M8 and M9 strap of VDD and VSS is a shape of its pin, and no other shape is.
foreach net_name {VDD VSS} {
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
        fault "the LEF has no $net_name pin"
        continue
    }
    set expected [dict get {VDD POWER VSS GROUND} $net_name]
    if {[$mterm getSigType] ne $expected} {
        fault "$net_name is [$mterm getSigType], not $expected"
    }
    set lef_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend lef_shapes [list [[$geometry getTechLayer] getName] {*}[box_list $geometry]]
        }
    }
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9} || max([$box dx], [$box dy]) <= $units} continue
            lappend straps [list $layer {*}[box_list $box]]
        }
    }
    if {[lsort -unique $lef_shapes] ne [lsort -unique $straps]} {
        set missing [llength [lmap strap $straps { expr {$strap in $lef_shapes ? [continue] : $strap} }]]
        set extra [llength [lmap shape $lef_shapes { expr {$shape in $straps ? [continue] : $shape} }]]
        fault "$net_name pin: $missing straps of the database missing, $extra shapes that are no strap"
    }
    set layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
    puts "lef check: $net_name pin, [llength $lef_shapes] strap shapes on $layers, equal to the database's straps"
}

# Obstructions
# M1 to M6 are closed but for the pins, M7 is closed but for the bands, and M8
# holds only the via stack metal between straps.
set obstructions {}
foreach obstruction [$master getObstructions] {
    dict lappend obstructions [[$obstruction getTechLayer] getName] [box_list $obstruction]
}
set die_area [expr {double([$die dx]) * [$die dy]}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set area 0.0
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    dict set covered $layer [expr {100 * $area / $die_area}]
    if {$layer ne "M7" && [dict get $covered $layer] < 99.0} {
        fault "$layer obstructions cover [format %.1f [dict get $covered $layer]] % of the die"
    }
}
foreach {name boxes} $pin_boxes {
    foreach box $boxes {
        set layer [lindex $box 0]
        if {![dict exists $obstructions $layer]} continue
        foreach obstruction [dict get $obstructions $layer] {
            if {[overlaps [lrange $box 1 end] $obstruction]} {
                fault "an obstruction on $layer covers pin $name"
                break
            }
        }
    }
}
set bands {}
foreach band [$block getObstructions] {
    set box [$band getBBox]
    lappend bands [box_list $box]
    set band_width [expr {[$box xMax] - [$box xMin]}]
    foreach obstruction [dict get $obstructions M7] {
        if {[overlaps [box_list $box] $obstruction]} {
            fault "an M7 obstruction reaches into the band at [microns [$box xMin]] um"
        }
    }
}
set band_share [expr {100.0 * [llength $bands] * $band_width / [$die dx]}]
if {abs([dict get $covered M7] + $band_share - 100) > 0.1} {
    fault "M7 obstructions cover [format %.1f [dict get $covered M7]] % of the die and the bands\
        [format %.1f $band_share] %"
}
puts [format "lef check: obstructions cover M1 to M6 at %.1f to %.1f %% with every pin open, M7 at %.1f %% with %d bands open" \
    [tcl::mathfunc::min {*}[lmap layer {M1 M2 M3 M4 M5 M6} { dict get $covered $layer }]] \
    [tcl::mathfunc::max {*}[lmap layer {M1 M2 M3 M4 M5 M6} { dict get $covered $layer }]] \
    [dict get $covered M7] [llength $bands]]

# Block wires in the bands
# No M7 wire of the block may stand where the LEF leaves M7 to the top.
set band_wires 0
set m7_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ne "M7"} continue
        incr m7_wires
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach band $bands {
            if {[overlaps $box $band]} {
                incr band_wires
                if {$band_wires == 1} {
                    fault "net [$net getName] has an M7 wire in a band at [microns [$shape xMin]] um"
                }
            }
        }
    }
}
if {$band_wires > 0} {
    fault "$band_wires M7 wires of the block stand in the bands"
}
puts "lef check: $m7_wires M7 wire shapes of the block, none in the bands"

# The macro as an instance
# Placed beside the die and mirrored, each pin must land where the LEF puts it.
set instance [odb::dbInst_create $block $master handoff_test]
set x_offset [expr {[$die xMax] + 10 * $units}]
$instance setOrient MY
$instance setLocation $x_offset 0
$instance setPlacementStatus PLACED
set moved 0
foreach iterm [$instance getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $pin_boxes $name]} continue
    lassign [lindex [dict get $pin_boxes $name] 0] layer x0 y0 x1 y1
    set expected [list [expr {$x_offset + [$master getWidth] - $x1}] $y0 [expr {$x_offset + [$master getWidth] - $x0}] $y1]
    if {[box_list [$iterm getBBox]] ne $expected} {
        incr moved
        if {$moved == 1} {
            fault "pin $name of the placed instance is at [box_list [$iterm getBBox]], not $expected"
        }
    }
}
set instance_box [box_list [$instance getBBox]]
if {$instance_box ne [list $x_offset 0 [expr {$x_offset + [$die dx]}] [$die dy]]} {
    fault "the placed instance covers $instance_box"
}
puts "lef check: placed as a mirrored instance, [llength [$instance getITerms]] pins, $moved away from their LEF place"
odb::dbInst_destroy $instance

if {[llength $faults]} {
    puts "lef check: FAIL ([llength $faults] faults)"
    exit 1
}
puts "lef check: PASS"
