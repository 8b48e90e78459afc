# Spare cells: groups on a regular grid over the standard-cell rows
source flow/settings.tcl
source flow/read_libraries.tcl
read_db $::env(SPARE_START)
read_sdc constraints/perentie_psa_func.sdc
set_thread_count $threads

source flow/spare_groups.tcl

# Legal places
detailed_placement
optimize_mirroring
check_placement -verbose

# Share of the placed cells
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
}
puts [format "spares: %d groups, %d grid points dropped, %d spare cells of %d placed (%.2f %%)" \
    $groups $dropped $spares $cells [expr {100.0 * $spares / $cells}]]

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
