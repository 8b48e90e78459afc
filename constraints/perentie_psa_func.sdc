# Perentie-PSA constraints in ps and fF, functional mode unless sdc_mode is shift
if {![info exists sdc_mode]} {
    set sdc_mode func
}

# Periods
if {$sdc_mode eq "shift"} {
    set core_period 10000.0
    set hclk_period 10000.0
    set link_period 10000.0
} else {
    # Speed grades of clk_core: 941.2 ps for 1.0625 GHz, or the grade's period from
    # CORE_PERIOD_PS (842.1 ps for 1.1875 GHz).
    if {[info exists ::env(CORE_PERIOD_PS)]} {
        set core_period $::env(CORE_PERIOD_PS)
    } else {
        set core_period 941.2
    }
    set hclk_period 2500.0
    set link_period 1250.0
}
set lanes {0 1 2 3}

proc lane_ports {bus frame lane} {
    set names [list "$frame\[$lane\]"]
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return [get_ports $names]
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
# The chip holds clk_core's setup uncertainty at 28.2 ps in every grade, which is
# more than 3% of a period shorter than 941.2 ps.
set_clock_uncertainty -setup [expr {max(0.03 * $core_period, 28.2)}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Link clock
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# Receive lane clocks
foreach lane $lanes {
    create_clock -name rx_fclk$lane -period $link_period [get_ports "rx_fclk\[$lane\]"]
    set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks rx_fclk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_fclk$lane]
}

# Forwarded transmit clocks
# Each tx_fclk pin carries clk_link inverted, so lane data launched on the rising
# edge of clk_link changes at the falling edge of tx_fclk.
foreach lane $lanes {
    create_generated_clock -name tx_fclk$lane -source [get_ports clk_link] -divide_by 1 -invert \
        [get_ports "tx_fclk\[$lane\]"]
    set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks tx_fclk$lane]
    set_clock_uncertainty -hold 8 [get_clocks tx_fclk$lane]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeregfile_64x64}]
# The macros have only a typical view, so their own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Scan enable
if {$sdc_mode eq "shift"} {
    # Shift mode holds scan_en high, so the chains from SI to QN are timed and the
    # clock gates stay open.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode holds scan_en low, so only the functional inputs of the scan
    # flops and the clock gates' own enables are timed.
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set hclk_clock [at_mean_arrival hclk]

# Host receive stream
set host_rx_in [get_ports {host_rx_valid host_rx_data[*] host_rx_sop host_rx_eop host_rx_keep[*]}]
set_input_delay {*}$core_clock -max 425 $host_rx_in
set_input_delay {*}$core_clock -min 0 $host_rx_in
set_output_delay {*}$core_clock -max 425 [get_ports host_rx_ready]
set_output_delay {*}$core_clock -min 0 [get_ports host_rx_ready]

# Host transmit stream
set host_tx_out [get_ports {host_tx_valid host_tx_data[*] host_tx_sop host_tx_eop host_tx_keep[*]}]
set_output_delay {*}$core_clock -max 425 $host_tx_out
set_output_delay {*}$core_clock -min 0 $host_tx_out
set_input_delay {*}$core_clock -max 425 [get_ports host_tx_ready]
set_input_delay {*}$core_clock -min 0 [get_ports host_tx_ready]

# AHB-Lite
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_clock -max 1250 $ahb_in
set_input_delay {*}$hclk_clock -min 0 $ahb_in
set_output_delay {*}$hclk_clock -max 1250 $ahb_out
set_output_delay {*}$hclk_clock -min 0 $ahb_out

# Link receive lanes, valid 280 ps either side of the rising edge at the pin
foreach lane $lanes {
    set lane_in [lane_ports rx_data rx_frame $lane]
    if {$sdc_mode eq "shift"} {
        set lane_clock [at_mean_arrival rx_fclk$lane]
        set_input_delay {*}$lane_clock -max [expr {0.25 * $link_period}] $lane_in
        set_input_delay {*}$lane_clock -min 0 $lane_in
        continue
    }
    set_input_delay -clock rx_fclk$lane -max 970 $lane_in
    set_input_delay -clock rx_fclk$lane -min 280 $lane_in
}

# Link transmit lanes
foreach lane $lanes {
    set lane_out [lane_ports tx_data tx_frame $lane]
    if {$sdc_mode eq "shift"} {
        set link_clock [at_mean_arrival clk_link]
        set_output_delay {*}$link_clock -max [expr {0.25 * $link_period}] $lane_out
        set_output_delay {*}$link_clock -min 0 $lane_out
        continue
    }
    set_output_delay -clock tx_fclk$lane -clock_fall -max -40 $lane_out
    set_output_delay -clock tx_fclk$lane -clock_fall -min 40 $lane_out
    # Data and tx_fclk leave on the same clk_link edge, and the pins must agree
    # within 40 ps, so setup and hold are both checked on that one edge.
    set_multicycle_path -setup 0 -to $lane_out
    # Hold moves with setup back onto the launching edge.
    set_multicycle_path -hold -1 -to $lane_out
}

# Scan ports, one chain per scan_in and scan_out bit
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
                  hclk clk_link rx_fclk0 rx_fclk1 rx_fclk2 rx_fclk3}
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set chain_clock [at_mean_arrival $clock]
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$chain_clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
foreach reset {core_rst_n hresetn link_rst_n} {
    # The reset pins are asynchronous and reach every domain through a reset
    # synchronizer. Each also reaches clk_core, whose period bounds it.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports $reset]
    # No hold check on an asynchronous input.
    set_false_path -hold -from [get_ports $reset]
}

# Receive lane FIFOs
foreach lane $lanes {
    # Lane words are read in clk_core only after the synchronized Gray write
    # pointer shows them, so one clk_core period bounds the crossing.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_fclk$lane] -to [get_clocks clk_core]
    # No hold check between unrelated clocks.
    set_false_path -hold -from [get_clocks rx_fclk$lane] -to [get_clocks clk_core]
    # The Gray read pointer returns to the lane through a synchronizer.
    set_max_delay -ignore_clock_latency $link_period -from [get_clocks clk_core] -to [get_clocks rx_fclk$lane]
    # No hold check between unrelated clocks.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_fclk$lane]
}

# Transmit FIFO
# Words are read in clk_link only after the synchronized Gray write pointer shows
# them, so one clk_link period bounds the crossing.
set_max_delay -ignore_clock_latency $link_period -from [get_clocks clk_core] -to [get_clocks clk_link]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# The Gray read pointer returns to clk_core through a synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_link] -to [get_clocks clk_core]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# AHB to shadow handshake
# The request toggle is synchronized and the held address and data are read two
# clk_core edges after it, so one clk_core period bounds the crossing.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk_core]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Acknowledge, read data and status return to hclk through synchronizers or held registers.
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk_core] -to [get_clocks hclk]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Gray pointers
# A Gray pointer stays valid only if its bits land within one source period less
# the clock skew, or a later step can overtake an earlier one. 80% of the clk_core
# period, the shorter side of every pointer crossing, keeps that with room to spare.
set_max_delay -ignore_clock_latency [expr {0.8 * $core_period}] -from [get_cells {*gray_q*}] \
    -to [get_pins {*u_sync*gray*.stage1_q*/D}]
