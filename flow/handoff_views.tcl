# Hand-off views from the final database: the abstract, its supply and band shapes, and SPEF by corner
source flow/settings.tcl

# An ECO's final layout stands in its own folder
if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
}
read_db $final_dir/$design.odb
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {box} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.4f [expr {double($value) / $units}]
    }
}

# Abstract
write_abstract_lef -bloat_occupied_layers $out_dir/abstract.lef

# Shapes the abstract must carry
# The M8 and M9 straps become the supply pins, and the M7 bands stay open for the
# top, so their coordinates are listed for the LEF script.
set shapes [open $out_dir/shapes.txt w]
puts $shapes "die [microns [$block getDieArea]]"
foreach layer_name {M4 M5 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    puts $shapes "spacing $layer_name [format %.4f [expr {double([$layer getSpacing]) / $units}]]"
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $shapes "band [[$box getTechLayer] getName] [microns $box]"
}
set straps 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            # A wide stack's via carries M8 metal of its own beyond the
            # pieces that the grid builder draws, and the abstract must
            # cover that too.
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    if {[[$via_box getTechLayer] getName] eq "M8"} {
                        puts $shapes "via $net_name M8 [microns $via_box]"
                    }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            puts $shapes "strap $net_name $layer [microns $box]"
            incr straps
        }
    }
}
close $shapes
puts "handoff views: [llength [$block getObstructions]] M7 bands, $straps straps on M8 and M9"

# Parasitics by corner
# rc_models maps each corner to its model in the extraction rules. The ASAP7 rules
# hold a single model, so both corners take model 0 and their files are the same.
source $platform_dir/setRC.tcl
set rc_models {slow 0 fast 0}
dict for {corner model} $rc_models {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/${design}_$corner.spef
    puts "handoff views: $corner parasitics from model $model of [file tail $platform_dir/rcx_patterns.rules]"
}
