# Floorplan: outline, macros, keep-outs, rows, taps and pins
source flow/settings.tcl
source flow/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    error "no master $name"
}

# Cell area with scan
# Every flop but a synchronizer's first stage becomes the scan flop of the same
# drive and threshold, so the utilization counts that netlist.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
        && ![string match $sync_first_stage [$inst getName]]} {
        set scan_master [find_master SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    }
}

# Outline
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $units}]
set row_height [expr {double([$site_master getHeight]) / $units}]
set core_area [expr {$core_width * $core_height}]
set margin $core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {100 * ($cell_area + $scan_growth + $macro_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.1f%% with scan and macros (starting target %.0f%%)" $utilization [expr {100 * $core_utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Macros by role
set banks {}
set staging {}
set shadow {}
set tag_state {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        fakeram7_2048x39 { set shadow $inst }
        fakeregfile_64x64 { set tag_state $inst }
        fakeram_256x128 {
            if {![regexp {u_ram_(lo|hi)$} $name -> half]} {
                error "macro $name is neither a low nor a high half"
            }
            if {[string match *staging* $name]} {
                dict set staging $half $inst
            } elseif {[regexp {(\d+)\D*$} $name -> index]} {
                dict set banks $index $half $inst
            } else {
                error "macro $name names no bank"
            }
        }
    }
}
if {[dict size $banks] != 4 || [dict size $staging] != 2 || $shadow eq "" || $tag_state eq ""} {
    error "expected four banks, two staging halves, the shadow and the tag state macro"
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc snap {value step} {
    expr {$step * floor($value / $step + 1e-9)}
}

# Shadow against the east edge, pins facing west
set shadow_width [expr {double([[$shadow getMaster] getWidth]) / $units}]
set shadow_x [expr {$core_left + [snap [expr {$core_width - $shadow_width}] $site_width]}]
place_at $shadow $shadow_x $core_bottom R0

# Macro rows
# From east to west: staging (MY) faces the shadow across a pin channel, then the
# banks in facing pairs (MY west, R0 east) whose pin channels open onto the middle
# band, pairs meeting back to back on their pinless sides. Low halves stand on the
# south edge, high halves straight above them on the north edge, on an M4 track.
set ram_master [find_master fakeram_256x128]
set ram_width [expr {double([$ram_master getWidth]) / $units}]
set ram_height [expr {double([$ram_master getHeight]) / $units}]
set north_y [snap [expr {$core_top - $ram_height}] 0.048]
set columns [list \
    [dict get $staging lo] [dict get $staging hi] MY $pin_channel \
    [dict get $banks 3 lo] [dict get $banks 3 hi] R0 0 \
    [dict get $banks 2 lo] [dict get $banks 2 hi] MY $pin_channel \
    [dict get $banks 1 lo] [dict get $banks 1 hi] R0 0 \
    [dict get $banks 0 lo] [dict get $banks 0 hi] MY $pin_channel]
set right $shadow_x
foreach {low high orient gap} $columns {
    if {$gap > 0} {
        set x [expr {$core_left + [snap [expr {$right - $gap - $ram_width - $core_left}] $site_width]}]
    } else {
        set x [expr {$right - $ram_width}]
    }
    place_at $low $x $core_bottom $orient
    place_at $high $x $north_y $orient
    set right $x
}
set west_strip [expr {$right - $core_left}]
puts [format "floorplan: west strip %.2f um, middle band %.2f um" $west_strip [expr {$north_y - $core_bottom - $ram_height}]]

# Tag state in the middle band
# It stands against one side of the M7 band over the join of banks 1 and 2, at
# the band's middle, so that its supply rails reach the straps outside the band.
# On the west side the VSS strap at the band's edge, which a bump column feeds,
# crosses it. On the east side it stands between a VSS and a VDD bump column,
# under the VDD one's straps, and clear of the band by enough for its stacks.
# Like the row macros it stands on the M4 track grid, or the router finds no
# way into its pins.
set tag_master [$tag_state getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $units}]
set tag_height [expr {double([$tag_master getHeight]) / $units}]
set join_x [expr {double([[[dict get $banks 2 lo] getBBox] xMin]) / $units}]
set band_half [expr {$core_width / 18}]
set band_middle [expr {($core_bottom + $ram_height + $north_y) / 2}]
if {$tag_state_side eq "west"} {
    set tag_x [expr {$core_left + [snap [expr {$join_x - $band_half - $tag_width - $core_left}] $site_width]}]
} elseif {$tag_state_side eq "east"} {
    set tag_x [expr {$core_left + $site_width + [snap [expr {$join_x + $band_half + $tag_band_clearance - $core_left}] $site_width]}]
} else {
    error "tag_state_side is $tag_state_side, not west or east"
}
place_at $tag_state $tag_x [expr {$core_bottom + [snap [expr {$band_middle - $tag_height / 2 - $core_bottom}] 0.048]}] R0
puts [format "floorplan: tag state at x %.3f um, %s of the band over banks 1 and 2" $tag_x $tag_state_side]

# Rows beside the tag state
# The rows that the tag state cuts run on under the M7 band beside it, where no
# stack reaches their rails, and they are fed only from the band's far side.
# They are cut back to the band's far edge, so that no cell stands there.
set tag_box [$tag_state getBBox]
if {$tag_state_side eq "west"} {
    set cut_x0 [expr {[$tag_box xMin] - round($macro_halo * $units)}]
    set cut_x1 [expr {round(($join_x + $band_half) * $units)}]
} else {
    set cut_x0 [expr {round(($join_x - $band_half) * $units)}]
    set cut_x1 [expr {[$tag_box xMax] + round($macro_halo * $units)}]
}
set cut_y0 [expr {[$tag_box yMin] - round($macro_halo * $units)}]
set cut_y1 [expr {[$tag_box yMax] + round($macro_halo * $units)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} continue
    set site [$row getSite]
    set site_step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [lindex [$row getOrigin] 1]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x0 - $row_x0) / $site_step}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_step
    }
    set east_x [expr {$row_x0 + $site_step * int(ceil(double($cut_x1 - $row_x0) / $site_step))}]
    set east_sites [expr {($row_x1 - $east_x) / $site_step}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_step
    }
}

# Keep-outs
# A halo around every macro, and the pin channels between macros are left to the
# router: their rows are too narrow to hold a tap and are dropped.
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($macro_halo * $units)}] [expr {[$box yMin] - round($macro_halo * $units)}] \
        [expr {[$box xMax] + round($macro_halo * $units)}] [expr {[$box yMax] + round($macro_halo * $units)}]
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
# West edge: host receive on the south half and host transmit on the north half.
# North edge over the west strip: scan, clocks and resets of the core and fabric,
# then AHB-Lite. East edge above the shadow: the lanes, south to north, with each
# forwarded clock in the middle of its lane's 17 pins and clk_link and link_rst_n
# between lanes 1 and 2.
proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc spread {pins layer edge from to} {
    set step [expr {($to - $from) / [llength $pins]}]
    set at [expr {$from + $step / 2}]
    foreach pin $pins {
        switch $edge {
            west { set location [list 0 $at] }
            east { set location [list $::die_width $at] }
            north { set location [list $at $::die_height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

set host_rx [concat host_rx_valid host_rx_ready host_rx_sop host_rx_eop [bus host_rx_keep 0 7] [bus host_rx_data 0 255]]
set host_tx [concat host_tx_valid host_tx_ready host_tx_sop host_tx_eop [bus host_tx_keep 0 7] [bus host_tx_data 0 255]]
set middle [expr {$core_bottom + $core_height / 2}]
set host_margin [expr {$core_height * (1 - $host_pin_span) / 2}]
spread $host_rx $pin_layer_horizontal west [expr {$core_bottom + $host_margin}] $middle
spread $host_tx $pin_layer_horizontal west $middle [expr {$core_top - $host_margin}]

set north [concat scan_en [bus scan_in 0 15] [bus scan_out 0 15] clk_core core_rst_n hclk hresetn \
    ahb_hsel [bus ahb_haddr 0 13] [bus ahb_htrans 0 1] ahb_hwrite [bus ahb_hsize 0 2] ahb_hready \
    [bus ahb_hwdata 0 31] ahb_hreadyout ahb_hresp [bus ahb_hrdata 0 31]]
spread $north $pin_layer_vertical north $core_left [expr {$core_left + $west_strip}]

set east {}
foreach lane {0 1 2 3} {
    set first [expr {16 * $lane}]
    foreach way {rx tx} {
        lappend east {*}[concat "${way}_frame\[$lane\]" [bus ${way}_data $first [expr {$first + 7}]] \
            "${way}_fclk\[$lane\]" [bus ${way}_data [expr {$first + 8}] [expr {$first + 15}]]]
    }
    if {$lane == 1} {
        lappend east clk_link link_rst_n
    }
}
set shadow_top [expr {double([[$shadow getBBox] yMax]) / $units}]
spread $east $pin_layer_horizontal east [expr {$shadow_top + $macro_halo}] $core_top

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
report_design_area
