proc snap {value grid origin how} {
  set steps [tcl::mathfunc::$how [expr {($value - $origin) / $grid + ($how eq "floor" ? 1e-6 : -1e-6)}]]
  expr {$origin + $steps * $grid}
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# replay field
# The slice and bank of each macro come from the generate indices in its name. A single
# index is read as slice * 4 + bank.
set replay [macros_matching $replay_pattern]
if {[llength $replay] != 20} { error "floorplan: [llength $replay] replay macros match $replay_pattern, 20 expected" }
set replay_width [ord::dbu_to_microns [[[lindex $replay 0] getMaster] getWidth]]
set replay_height [ord::dbu_to_microns [[[lindex $replay 0] getMaster] getHeight]]
set group_width [expr {$core_width / 5.0}]
set replay_rows [list $core_lly \
  [snap [expr {$core_lly + $replay_height + $replay_row_gap}] $macro_grid_y 0 ceil]]
set replay_top [expr {[lindex $replay_rows 1] + $replay_height}]
set replay_channels {}

foreach inst $replay {
  set indices [regexp -all -inline {\d+} [string range [$inst getName] [string length [string trimright $replay_pattern *]] end]]
  if {[llength $indices] >= 2} {
    lassign $indices slice bank
  } else {
    set slice [expr {[lindex $indices 0] / 4}]
    set bank [expr {[lindex $indices 0] % 4}]
  }
  set group_left [snap [expr {$core_llx + $slice * $group_width}] $site_width $core_llx floor]
  set group_right [snap [expr {$core_llx + ($slice + 1) * $group_width}] $site_width $core_llx floor]
  if {$slice == 4} { set group_right $core_urx }
  # backs of neighbouring groups keep a gap, since their obstructions must not nearly touch
  if {$slice > 0} { set group_left [snap [expr {$group_left + $replay_back_gap / 2}] $site_width $core_llx ceil] }
  if {$slice < 4} { set group_right [expr {$group_right - $replay_back_gap / 2}] }
  set left_x $group_left
  set right_x [snap [expr {$group_right - $replay_width}] $site_width $core_llx floor]
  set y [lindex $replay_rows [expr {$bank / 2}]]
  if {$bank % 2 == 0} {
    put_macro $inst $left_x $y MY
  } else {
    put_macro $inst $right_x $y R0
  }
  dict set replay_channels $slice [list [expr {$left_x + $replay_width}] $right_x]
}

# log band
set log_down [macros_matching $log_down_pattern]
set log_up [macros_matching $log_up_pattern]
if {[llength $log_down] != 2 || [llength $log_up] != 2} { error "floorplan: log macros do not match $log_down_pattern and $log_up_pattern in pairs" }
set log_width [ord::dbu_to_microns [[[lindex $log_down 0] getMaster] getWidth]]
set log_height [ord::dbu_to_microns [[[lindex $log_down 0] getMaster] getHeight]]
set log_y [snap [expr {$core_ury - $log_height}] $macro_grid_y 0 floor]
set log_channel [expr {max(14.04, $group_width - 2 * $replay_width)}]

put_macro [lindex $log_down 0] $core_llx $log_y MY
set x [snap [expr {$core_llx + $log_width + $log_channel}] $site_width $core_llx ceil]
put_macro [lindex $log_down 1] $x $log_y R0
set log_west_end [expr {$x + $log_width}]

put_macro [lindex $log_up 1] [snap [expr {$core_urx - $log_width}] $site_width $core_llx floor] $log_y R0
set x [snap [expr {$core_urx - 2 * $log_width - $log_channel}] $site_width $core_llx floor]
put_macro [lindex $log_up 0] $x $log_y MY
set log_east_start $x

set lane_bottom [expr {$replay_top + $macro_halo}]
set lane_top [expr {$log_y - $macro_halo}]
set lane_middle [expr {($lane_bottom + $lane_top) / 2}]
puts [format "floorplan: replay band %.2f um, log band %.2f um, lanes %.2f to %.2f um" \
  [expr {$replay_top - $core_lly}] [expr {$core_ury - $log_y}] $lane_bottom $lane_top]
