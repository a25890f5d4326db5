source [file join [file dirname [info script]] load.tcl]

load_database 2_floorplan
set_wire_values
read_constraints
set_dont_use $dont_use

global_placement -timing_driven -density $place_density
source [file join $flow_dir scan_stitch.tcl]
foreach hook $place_hooks { source $hook }

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
report_design_area
write_db [file join $results_dir 3_place.odb]
write_def [file join $results_dir 3_place.def]
