source [file join [file dirname [info script]] load.tcl]

load_database 4_cts
set_wire_values
read_constraints 1
set_dont_use $dont_use

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $reports_dir 5_congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_global_route

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_repair

# detailed route
detailed_route -output_drc [file join $reports_dir 5_route_drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file [file join $reports_dir 5_antenna.rpt]

write_db [file join $results_dir 5_route.odb]
