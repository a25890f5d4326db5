source [file join [file dirname [info script]] load.tcl]

load_database 3_place
set_wire_values
read_constraints
set_dont_use $dont_use

# The macros stay on the clock net as sinks. This tree builder balances them with the
# registers of their leaves (within about 25 ps), so they need not be taken off the net
# and hung back on the register tree, which left them at the end of long leaf wires.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > [file join $reports_dir 4_cts.skew.rpt]
source [file join $flow_dir clock_report.tcl]

# port budgets count from the tree's mean arrival, so the constraints are read again
read_constraints 1
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 >> [file join $reports_dir 4_cts.skew.rpt]
source [file join $flow_dir clock_report.tcl]
check_placement -verbose
write_db [file join $results_dir 4_cts.odb]
