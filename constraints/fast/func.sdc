# times in ps, loads in fF

# 1.5 GHz grade: the release functional constraints at a link period of 666.7 ps, with the
# link-side budgets scaled with the period (west, monitor and scan 40%, east 50%)

# link clock
create_clock -name clk_link -period 666.7 [get_ports clk_link]
set_clock_uncertainty -setup 22 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# fabric clock
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have typical views only, so their arcs carry twice the derate. Their setup and
# hold checks grow by the same 10% on both sides, since a smaller hold check would help.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# host side, west
set link [at_mean_arrival clk_link]
set_input_delay {*}$link -max 266.7 [get_ports {w_ds_valid w_ds_flit[*]}]
set_input_delay {*}$link -min 0 [get_ports {w_ds_valid w_ds_flit[*]}]
set_output_delay {*}$link -max 266.7 [get_ports {w_us_valid w_us_flit[*]}]
set_output_delay {*}$link -min 0 [get_ports {w_us_valid w_us_flit[*]}]

# device side, east
set_input_delay {*}$link -max 333.4 [get_ports {e_us_valid e_us_flit[*]}]
set_input_delay {*}$link -min 0 [get_ports {e_us_valid e_us_flit[*]}]
set_output_delay {*}$link -max 333.4 [get_ports {e_ds_valid e_ds_flit[*]}]
set_output_delay {*}$link -min 0 [get_ports {e_ds_valid e_ds_flit[*]}]

# monitor, to the tester on the south edge
set_output_delay {*}$link -max 266.7 [get_ports {mon_valid mon_code[*] mon_seq[*]}]
set_output_delay {*}$link -min 0 [get_ports {mon_valid mon_code[*] mon_seq[*]}]

# scan chains, idle in this mode but timed as the tester's other south-edge ports
set_input_delay {*}$link -max 266.7 [get_ports {scan_in[*]}]
set_input_delay {*}$link -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$link -max 266.7 [get_ports {scan_out[*]}]
set_output_delay {*}$link -min 0 [get_ports {scan_out[*]}]

# AHB-Lite slave and interrupt
set fabric [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric -max 1375 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1375 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Only toggles and single-bit levels pass through synchronizers between the clocks. The held
# request and response buses are sampled when the synchronized toggle changes, at least one
# receiving period after launch, so each direction is bounded by one receiving period.

# link to fabric: request toggle, response toggle and data, interrupt level, bounded by one fabric period
set_max_delay -ignore_clock_latency 2500 -from [get_clocks clk_link] -to [get_clocks clk_fab]
# link to fabric: the synchronizer, not a hold check, protects the capture
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_fab]
# fabric to link: request toggle, address, write flag and data, bounded by one link period
set_max_delay -ignore_clock_latency 666.7 -from [get_clocks clk_fab] -to [get_clocks clk_link]
# fabric to link: the synchronizer, not a hold check, protects the capture
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_link]

# The resets are asserted asynchronously and enter their own synchronizers only, so each is
# bounded like a crossing into its domain.

# link reset into its synchronizer, bounded by one link period
set_max_delay -ignore_clock_latency 666.7 -from [get_ports rst_link_n]
# link reset has no clock to hold against
set_false_path -hold -from [get_ports rst_link_n]
# fabric reset into its synchronizer, bounded by one fabric period
set_max_delay -ignore_clock_latency 2500 -from [get_ports rst_fab_n]
# fabric reset has no clock to hold against
set_false_path -hold -from [get_ports rst_fab_n]
