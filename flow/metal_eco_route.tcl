# Metal-only ECO, routing: the touched nets alone, in a scratch session from the DEF
# The router reroutes neighbours and clock trunks when it clears its own
# violations, whatever their wire type. Here every other net is made special,
# with its wires as special wires, so that the router sees them only as
# obstacles. The routed nets are then spliced into the patched DEF.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(ECO_DIR)/patched.def
set_thread_count $threads
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set touched {}
foreach name [split [string trim [read $file]] "\n"] {
    dict set touched $name 1
}
close $file

# Held nets
set held 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            # A via goes in by its origin, which is its box less the offset of its own boxes.
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set x0 ""
            set y0 ""
            foreach box [$via getBoxes] {
                set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
                set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
            }
            odb::dbSBox_create $special $via [expr {[$shape xMin] - $x0}] [expr {[$shape yMin] - $y0}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal eco: $held nets held as special wiring, [dict size $touched] to route"

# Route on the signal layers, with the M7 bands as they stand
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(ECO_DIR)/congestion.rpt
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set drc_count 0
if {[file exists $::env(ECO_DIR)/route_drc.rpt]} {
    set file [open $::env(ECO_DIR)/route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "metal eco: router violations $drc_count"
write_def $::env(ECO_DIR)/routed_nets.def
