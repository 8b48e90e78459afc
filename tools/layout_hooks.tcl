# Options of laypnr's own for the layout stages, read at the end of flow/settings.tcl

# The tree builder spends skew on timing unless -max_skew bounds it.
set tree_options [list -max_skew $clock_max_skew]
