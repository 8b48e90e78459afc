# Synthesis of perentie_psa at the slow corner: gatesyn synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out_dir

# Libraries, macros last
foreach file $lib_files(slow) {
    read_liberty $file
}
foreach file $macro_libs {
    read_liberty $file
}
read_lef -tech $tech_lef
read_lef -library [concat $cell_lefs $macro_lefs]
set_dont_use $dont_use_cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers keep their RTL names and polarity, so that equivalence and sign-off
# can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design $rtl_files
link_design $design
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/$design.v

report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area
report_checks -path_count 20 -format end > $out_dir/timing.rpt
report_checks -path_count 5 >> $out_dir/timing.rpt
report_wns
report_tns
