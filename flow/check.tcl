# Placed design against its constraints, macro rules and supplies; exits 1 on a fault
source flow/settings.tcl
source flow/read_libraries.tcl
read_db $build_dir/5_place.odb
source $platform_dir/setRC.tcl

set faults 0
proc fault {text} {
    global faults
    puts "check: FAIL $text"
    incr faults
}

# Constraints that match nothing
set sdc_file $::env(SDC)
tee -variable sdc_output -quiet "read_sdc $sdc_file"
foreach line [split $sdc_output \n] {
    if {[regexp {STA-0101|not found|matches nothing|no matches} $line]} {
        fault "constraint matches nothing: $line"
    }
}

# Unconstrained endpoints and ports
# Clock pins of generated clocks and paths bounded only by set_max_delay (the
# reset pins into their synchronizers) are constrained, though the timer's own
# check lists them.
estimate_parasitics -placement
tee -variable setup_output -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks}
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_property $source full_name]
    }
}
set section ""
foreach line [split $setup_output \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {$name in $clock_sources} continue
    set object [get_ports -quiet $name]
    if {[string match *input* $section]} {
        if {[llength [find_timing_paths -from $object -path_delay max]]} continue
    } elseif {[string match *endpoint* $section]} {
        if {![llength $object]} {
            set object [get_pins -quiet $name]
        }
        if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} continue
    }
    fault "$section: $name"
}

# Macros
# Placed and fixed, in R0 or MY only, inside the core, on the manufacturing grid,
# and clear of each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fault "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros"
tee -variable placement_output -quiet {check_placement -verbose}
if {[regexp {(\d+) (failures|violations)} $placement_output -> count] && $count > 0} {
    fault "check_placement: $count failures"
}

# Supplies
# Every supply pin of every instance is on VDD or VSS, and both nets are whole.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open_pins
            if {$open_pins <= 10} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
if {$open_pins > 10} {
    fault "[expr {$open_pins - 10}] more supply pins are not on their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "$net is not one connected grid: $message"
    }
}

if {$faults} {
    puts "check: $faults faults with $sdc_file"
    exit 1
}
puts "check: clean with $sdc_file"
