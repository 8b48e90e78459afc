# First global route, with the power grid and the M7 bands in place
source flow/settings.tcl
source flow/read_libraries.tcl
read_db $build_dir/5_place.odb
set_thread_count $threads

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
source flow/macro_rows.tcl
adjust_macro_rows M6 $macro_row_m6_adjustment
global_route -congestion_report_file $build_dir/6_groute_congestion.rpt -allow_congestion

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers [lmap name {M2 M3 M4 M5 M6 M7} { $tech findLayer $name }]
set m6 [$tech findLayer M6]

# M6 over the macro rows
# Only M6 runs east to west over the macros, so its use over each row is the
# figure to watch: the share of M6 capacity taken, over the whole row and in the
# worst gcell column across it.
proc index_range {edges low high} {
    set first -1
    set last -1
    for {set index 0} {$index < [llength $edges]} {incr index} {
        set edge [lindex $edges $index]
        if {$edge >= $low && $first < 0} { set first $index }
        if {$edge < $high} { set last $index }
    }
    list $first $last
}

set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] < ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2 ? "south" : "north"}]
    foreach {key value function} [list xMin [$box xMin] min yMin [$box yMin] min xMax [$box xMax] max yMax [$box yMax] max] {
        if {[dict exists $rows $row $key]} {
            set value [tcl::mathfunc::$function $value [dict get $rows $row $key]]
        }
        dict set rows $row $key $value
    }
}
set m6_report {}
dict for {row box} $rows {
    lassign [index_range $grid_x [dict get $box xMin] [dict get $box xMax]] x_first x_last
    lassign [index_range $grid_y [dict get $box yMin] [dict get $box yMax]] y_first y_last
    set total_usage 0
    set total_capacity 0
    set worst 0.0
    for {set x $x_first} {$x <= $x_last} {incr x} {
        set usage 0
        set capacity 0
        for {set y $y_first} {$y <= $y_last} {incr y} {
            set usage [expr {$usage + [$grid getUsage $m6 $x $y]}]
            set capacity [expr {$capacity + [$grid getCapacity $m6 $x $y]}]
        }
        set total_usage [expr {$total_usage + $usage}]
        set total_capacity [expr {$total_capacity + $capacity}]
        if {$capacity > 0} {
            set worst [expr {max($worst, 100.0 * $usage / $capacity)}]
        }
    }
    set share [expr {$total_capacity > 0 ? 100.0 * $total_usage / $total_capacity : 0}]
    puts [format "groute: M6 over the %s macro row %.1f %% of capacity, worst column %.1f %%" $row $share $worst]
    lappend m6_report [format "%s %.1f %.1f" $row $share $worst]
}
set file [open $build_dir/6_groute_m6.txt w]
puts $file [join $m6_report \n]
close $file

# Congestion picture
# One pixel block per gcell, coloured by the use of all signal layers against
# their capacity: blue to green to red up to full, white where it is over.
set pixel 2
set columns [llength $grid_x]
set lines [llength $grid_y]
set overflow 0
set image ""
for {set y [expr {$lines - 1}]} {$y >= 0} {incr y -1} {
    set line ""
    for {set x 0} {$x < $columns} {incr x} {
        set usage 0
        set capacity 0
        foreach layer $layers {
            set layer_usage [$grid getUsage $layer $x $y]
            set layer_capacity [$grid getCapacity $layer $x $y]
            if {$layer_usage > $layer_capacity} { set overflow [expr {$overflow + $layer_usage - $layer_capacity}] }
            set usage [expr {$usage + $layer_usage}]
            set capacity [expr {$capacity + $layer_capacity}]
        }
        set load [expr {$capacity > 0 ? double($usage) / $capacity : 0.0}]
        if {$load > 1.0} {
            set colour [binary format ccc -1 -1 -1]
        } else {
            set red [expr {int(255 * min(1.0, 2 * $load))}]
            set green [expr {int(255 * min(1.0, 2 * (1 - $load)) * min(1.0, 4 * $load))}]
            set blue [expr {int(255 * max(0.0, 1 - 4 * $load))}]
            set colour [binary format ccc $red $green $blue]
        }
        append line [string repeat $colour $pixel]
    }
    append image [string repeat "\x00$line" $pixel]
}
proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set file [open $build_dir/6_groute_congestion.png wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [png_chunk IHDR [binary format IIccccc [expr {$columns * $pixel}] [expr {$lines * $pixel}] 8 2 0 0 0]]
puts -nonewline $file [png_chunk IDAT [zlib compress $image]]
puts -nonewline $file [png_chunk IEND ""]
close $file
puts "groute: overflow $overflow tracks on M2 to M7"

write_db $build_dir/6_groute.odb
