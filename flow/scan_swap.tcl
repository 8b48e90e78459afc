# Scan flops: every flop but a synchronizer's first stage becomes a mux-D scan flop
source flow/settings.tcl
source flow/read_libraries.tcl
read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Swap by rebuilding
# The scan flop has the plain flop's D, CLK and QN, both with QN = !D in
# functional mode, plus SE and SI. The database swaps masters only between cells
# with the same pins, so each flop is rebuilt under its own name with SE on
# scan_en; SI is joined when the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue
    set name [$inst getName]
    if {[string match $sync_first_stage $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer first stages kept"

global_connect
write_db $build_dir/4_scan.odb
