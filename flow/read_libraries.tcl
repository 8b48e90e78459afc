# Cell and macro views, with the slow and fast corners for timing
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

define_corners slow fast
foreach corner {slow fast} {
    foreach file [concat $lib_files($corner) $macro_libs] {
        read_liberty -corner $corner $file
    }
}
