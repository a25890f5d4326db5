source [file join [file dirname [info script]] load.tcl]

set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir
read_db [file join $results_dir 6_final.odb]
write_abstract_lef -bloat_occupied_layers [file join $view_dir $top.lef]
