source [file join [file dirname [info script]] load.tcl]

read_views
read_timing
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# frozen outline; report the starting utilization of this netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join $platform_dir openRoad make_tracks.tcl]

source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]
foreach hook $floorplan_hooks { source $hook }

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join $flow_dir pdn.tcl]
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir guides.tcl]
foreach hook $guide_hooks { source $hook }

write_db [file join $results_dir 2_floorplan.odb]
