source [file join [file dirname [info script]] load.tcl]

# one corner in the session, so that no other corner's delays reach the view
set corner $::env(VIEW_CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $top}]
file mkdir $view_dir
set corner_libs(view) $corner
foreach lib [scene_libs view] { read_liberty $lib }
read_db [file join $results_dir 6_final.odb]
set_wire_values

set ::clock_tree_built 1
read_sdc [file normalize $::env(VIEW_SDC)]
set_propagated_clock [all_clocks]
read_spef [file join $results_dir 6_final.spef]

write_timing_model -library_name ${view_name}_$corner [file join $view_dir ${view_name}_$corner.lib]
