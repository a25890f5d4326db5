# paths
set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set results_dir [file normalize [setting FLOW_RESULTS [file join $project_dir build fei]]]
set reports_dir [file normalize [setting FLOW_REPORTS [file join $results_dir reports]]]
set netlist [setting FLOW_NETLIST [file join $results_dir 1_synth.v]]
set sdc_file [file normalize [setting FLOW_SDC [file join $project_dir constraints func.sdc]]]
set shift_sdc_file [file normalize [setting FLOW_SHIFT_SDC [file join $project_dir constraints shift.sdc]]]
set memory_views [file normalize [setting MEMORY_VIEWS [file join $project_dir build release]]]
set threads [setting THREADS 6]
set top fei
file mkdir $results_dir $reports_dir

# libraries
set vt_flavours {L R SL}
set macro_names {fakeregfile_64x64 fakeram7_128x64}
set corner_names {slow fast}
set corner_libs(slow) SS
set corner_libs(fast) FF
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# floorplan
# frozen outline, core in um
set core_width 147.528
set core_height 185.76
set target_utilization 0.60
set core_margin 2.16
set macro_grid_y 2.16
set macro_halo 1.08
set replay_pattern {u_replay*}
set log_down_pattern {u_log_ds*}
set log_up_pattern {u_log_us*}
set replay_row_gap 4.32
set replay_back_gap 0.54
set log_band_height 25
set replay_band_height 62

# pins
set flit_layers {M4 M6}
set edge_layers {M5 M7}
set pin_spacing_tracks 2
set corner_keepout 4

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 1.6
set mesh_pitch 10.8
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chains 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_cell DLLx1_ASAP7_75t_L
set scan_band_height 5.4
set scan_out_buffer BUFx2_ASAP7_75t_L
set synchronizer_first_stage {*_sync.stage1*}
set fabric_clock clk_fab
set link_clock clk_link

# placement
set place_density 0.66
set port_register_density 0.5
set port_register_groups {
  {u_ds.s1_*    west down}
  {u_ds.out_*   east down}
  {u_us.s1_*    east up}
  {u_us.out_*   west up}
}

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 20
set macro_clock_pins {rclk wclk clk}

# repair
set setup_margin 0
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_L
set max_buffer_percent 20

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set antenna_iterations 3
set fill_cells {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# A grade reads its own settings after these: FLOW_GRADE_SETTINGS names the file. Scripts in
# floorplan_hooks run after the pins are placed; scripts in guide_hooks run after the port register
# bands are made; scripts in place_hooks run after global placement and scan stitching, ahead of repair.
set floorplan_hooks {}
set guide_hooks {}
set place_hooks {}
set grade_settings [setting FLOW_GRADE_SETTINGS ""]
if {$grade_settings ne ""} { source [file normalize $grade_settings] }
