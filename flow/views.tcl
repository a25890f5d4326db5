source [file join [file dirname [info script]] load.tcl]

# one corner in the session, so that no other corner's delays reach the view
set corner $::env(VIEW_CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir
set corner_names [list $corner]
set corner_libs($corner) $corner
read_timing
read_db [file join $results_dir 6_final.odb]
set sdc_file [file normalize $::env(VIEW_SDC)]
read_constraints 1 0
read_spef [file join $results_dir 6_final.spef]

write_timing_model -corner $corner -library_name ${top}_$corner [file join $view_dir ${top}_$corner.lib]
