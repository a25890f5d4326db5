source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir eco_repair.tcl]

load_database 2_eco_place
set_wire_values
read_constraints 1
set_dont_use $dont_use
set drc_report [file join $reports_dir 3_eco_route_drc.rpt]

detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file [file join $reports_dir 3_eco_antenna.rpt]

set free_cells [read_names eco_place_cells.txt]
set new_nets [read_names eco_place_new_nets.txt]
set rerouted [read_names eco_place_rerouted.txt]
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
report_counts 3_eco_route "router violations $violations"

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage 3_eco_route
write_db [file join $results_dir 3_eco_route.odb]
