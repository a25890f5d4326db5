source [file join [file dirname [info script]] load.tcl]

load_database [setting FLOW_ROUTED 5_route]
set_wire_values
read_constraints 1

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file [file join $reports_dir 6_antenna.rpt]

write_db [file join $results_dir 6_final.odb]
write_def [file join $results_dir 6_final.def]
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] [file join $results_dir 6_final.v]

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results_dir 6_final.spef]
report_stage 6_final
report_clock_skew -digits 1 > [file join $reports_dir 6_final.skew.rpt]
report_design_area

# static drop, fed from the M9 straps, as an estimate ahead of sign-off
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner func_slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner func_slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner func_slow -source_type STRAPS \
    -voltage_file [file join $reports_dir 6_final.$net.voltage.csv]
}
