source [file join [file dirname [file dirname [info script]]] load.tcl]

read_timing
read_views
read_def [file join $results_dir 6_final.def]
set_wire_values
read_constraints 1

check_placement
set antenna_report [file join $reports_dir 6_antenna.rpt]
check_antennas -report_file $antenna_report
if {![file exists $antenna_report] || [file size $antenna_report] > 0} { error "eco: antenna violations, see $antenna_report" }
source [setting FLOW_WIRING_CHECK ""]
write_db [file join $results_dir 6_final.odb]
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] [file join $results_dir 6_final.v]

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results_dir 6_final.spef]
report_stage 6_final
report_clock_skew -digits 1 > [file join $reports_dir 6_final.skew.rpt]
report_design_area

# slew and load limits, which no repair may mend here
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators -digits 1 > [file join $reports_dir 6_final.electrical.rpt]
if {$slew_misses || $load_misses} { error "eco: $slew_misses slew and $load_misses load limits missed, see 6_final.electrical.rpt" }

source [file join [file dirname [info script]] paths.tcl]

# static drop, fed from the M9 straps, as an estimate ahead of sign-off
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner func_slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner func_slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner func_slow -source_type STRAPS \
    -voltage_file [file join $reports_dir 6_final.$net.voltage.csv]
}
