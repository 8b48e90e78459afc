# Options of laypnr's own for the layout stages, read at the end of flow/settings.tcl

# The tree builder spends skew on timing unless -max_skew bounds it.
set tree_options [list -max_skew $clock_max_skew]

# Hold repair leaves the ends that already meet the margin as they are.
if {$hold_missed_only} {
    set hold_options [list -hold_missed_only]
}
