proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

set release_pin_list [setting FLOW_PIN_LIST ""]
if {$release_pin_list ne ""} {
  source [file join $flow_dir release_pins.tcl]
  return
}

# flit buses beside their own lanes
set_io_pin_constraint -pin_names [port_names {w_ds_valid w_ds_flit*}] -region left:$lane_bottom-$lane_middle
set_io_pin_constraint -pin_names [port_names {w_us_valid w_us_flit*}] -region left:$lane_middle-$lane_top
set_io_pin_constraint -pin_names [port_names {e_ds_valid e_ds_flit*}] -region right:$lane_bottom-$lane_middle
set_io_pin_constraint -pin_names [port_names {e_us_valid e_us_flit*}] -region right:$lane_middle-$lane_top

# fabric side over the register file
set_io_pin_constraint -pin_names [port_names {ahb_* irq clk_fab rst_fab_n}] -region top:$log_west_end-$log_east_start

# tester side
set_io_pin_constraint -pin_names [port_names {mon_* scan_* rst_link_n}] -region bottom:*

# The link clock enters in the middle of the replay field, in slice 2's channel, so that
# the tree starts at the centre of its registers.
lassign [dict get $replay_channels 2] channel_left channel_right
place_pin -pin_name $link_clock -layer M5 -location [list [expr {($channel_left + $channel_right) / 2}] 0] \
  -force_to_die_boundary

place_pins -hor_layers $flit_layers -ver_layers $edge_layers -corner_avoidance $corner_keepout \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
