# Metal-only ECO, connections: the spares take the changed logic, and the touched nets lose their wires
source flow/settings.tcl
source flow/read_libraries.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Cells and places before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $::env(ECO_EDITS)

# Nothing may be added, removed, resized or moved.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "metal eco: cell $name changed"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
    error "metal eco: the edits changed cells"
}

# Touched nets
# Every net whose pins changed is routed again, the tie nets of the spares
# taken too, since they lose those pins.
set file [open $::env(ECO_NETS)]
set touched [split [string trim [read $file]] "\n"]
close $file
set lengths [open $::env(ECO_DIR)/lengths_before.txt w]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal eco: no net $name"
    }
    set length 0
    if {[$net getWire] ne "NULL"} {
        set length [[$net getWire] getLength]
        odb::dbWire_destroy [$net getWire]
    }
    puts $lengths "$name $length"
}
close $lengths
puts "metal eco: [llength $touched] nets to route, 0 cells added, removed, resized or moved"

write_def $::env(ECO_DIR)/patched.def
