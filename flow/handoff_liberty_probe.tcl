# Port timing at one corner, of the routed netlist or of the hand-off model, for the Liberty read-back
source flow/settings.tcl

# An ECO's final layout stands in its own folder
if {[info exists ::env(FINAL_DIR)]} {
    set final_dir $::env(FINAL_DIR)
}
set corner $::env(CORNER)
set side $::env(SIDE)

if {$side eq "block"} {
    suppress_msg 1212
    foreach file [concat $lib_files($corner) $macro_libs] {
        read_liberty $file
    }
    read_verilog $final_dir/$design.v
    link_design $design
    read_spef $::env(SPEF)
} else {
    # The model alone, in a top with the block's own port declarations
    read_liberty $::env(LIBERTY)
    set netlist [open $final_dir/$design.v]
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(\w+)\s+\S+\s*\(} $line -> word] && $word ne "module"} {
            break
        }
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction $range $name]
        }
    }
    close $netlist
    set top [open $::env(WORK)/model_top_$corner.v w]
    puts $top "module model_top ([join [lmap entry $declarations { lindex $entry 2 }] {, }]);"
    foreach entry $declarations {
        puts $top "  [join $entry { }];"
    }
    puts $top "  $design u_block ([join [lmap entry $declarations { string cat . [lindex $entry 2] ( [lindex $entry 2] ) }] {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $::env(WORK)/model_top_$corner.v
    link_design model_top
}

# Probe constraints
# The same clocks, case, load and derates on both sides, zero port delays and no
# uncertainty. The model's delays carry no derate, as a top would time it. The
# macros' own 10% can only apply to the netlist, where the macros are seen.
create_clock -name clk_core -period 941.2 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name clk_link -period 1250 [get_ports clk_link]
create_clock -name rx_fclk0 -period 1250 [get_ports {rx_fclk[0]}]
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$side eq "block"} {
    set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeregfile_64x64}]
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
}
set inputs {host_rx_valid clk_core host_rx_data[0] clk_core host_rx_data[255] clk_core host_tx_ready clk_core
    ahb_haddr[0] hclk ahb_hwdata[31] hclk rx_data[5] rx_fclk0 rx_frame[0] rx_fclk0}
set outputs {host_rx_ready clk_core host_tx_data[0] clk_core host_tx_valid clk_core ahb_hrdata[17] hclk
    ahb_hreadyout hclk tx_data[3] clk_link tx_fclk[0] clk_link}
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}

# Figures
proc slack_of {paths} {
    if {![llength $paths]} {
        return none
    }
    format %.2f [get_property [lindex $paths 0] slack]
}
set out [open $::env(OUT) w]
foreach {port clock} $inputs {
    foreach {check side_name} {max setup min hold} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $check -sort_by_slack]
        puts $out "$side_name $port $clock [slack_of $paths]"
    }
}
foreach {port clock} $outputs {
    set pin [sta::find_pin $port]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        puts $out "$property $port $clock [expr {$value eq "" ? "none" : [format %.2f $value]}]"
    }
}
puts $out "ports [llength [get_ports *]]"
close $out
