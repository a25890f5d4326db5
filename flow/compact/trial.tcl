source [file join [file dirname [info script]] .. load.tcl]

read_timing
read_db $::env(TRIAL_DATABASE)
set_wire_values
read_constraints [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
set_dont_use $dont_use
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $reports_dir congestion.rpt]
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage trial

# link-clock endpoints at SS below 40 ps of slack or within 40 ps of the worst, with their start
# points, for scripts/path_classes.py
proc list_endpoints {name} {
  set channel [open [file join $::reports_dir $name.endpoints] w]
  set worst [lindex [clock_slack $::link_clock func_slow max] 0]
  foreach path [find_timing_paths -path_group $::link_clock -path_delay max -scene func_slow \
    -group_path_count 200000 -endpoint_path_count 1 -slack_max [expr {max(40.0, $worst + 40.0)}]] {
    puts $channel [format "func_slow %.1f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
  report_checks -path_group $::link_clock -path_delay max -scene func_slow -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 -fields {fanout cap slew} -format full_clock_expanded > [file join $::reports_dir $name.rpt]
}
list_endpoints paths

# worst setup slack at SS into each register group that trial_stages names (label, pattern of
# the registers' data pins), for a plan's stage budgets
proc stage_slacks {name} {
  if {![info exists ::trial_stages]} return
  set channel [open [file join $::reports_dir $name.txt] w]
  foreach {label pattern} $::trial_stages {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "trial: no pin matches $pattern for $label" }
    set path [lindex [find_timing_paths -to $pins -path_delay max -scene func_slow -group_path_count 1] 0]
    puts $channel [format "%-28s %8.1f ps  %5d endpoints  %s -> %s" $label [get_property $path slack] [llength $pins] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}
stage_slacks stages


proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
lassign [box_um [$block getCoreArea]] cx1 cy1 cx2 cy2

# macros and their halos, and the bands between them
set macros {}
set replay_top $cy1
set log_bottom $cy2
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lappend macros [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
  if {[string match $replay_pattern [$inst getName]]} { set replay_top [expr {max($replay_top, $y2)}] }
  if {[string match $log_down_pattern [$inst getName]] || [string match $log_up_pattern [$inst getName]]} {
    set log_bottom [expr {min($log_bottom, $y1)}]
  }
}
set lane_bottom [expr {$replay_top + $macro_halo}]
set lane_top [expr {$log_bottom - $macro_halo}]
set lane_middle [expr {($lane_bottom + $lane_top) / 2}]
# port register bands, from the regions that guides.tcl made
set band_west $cx1
set band_east $cx2
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lassign [box_um $box] x1 y1 x2 y2
    if {abs($x1 - $cx1) < 1e-3} { set band_west [expr {max($band_west, $x2)}] }
    if {abs($x2 - $cx2) < 1e-3} { set band_east [expr {min($band_east, $x1)}] }
  }
}
set regions [list \
  [list replay_band $cx1 $cy1 $cx2 $lane_bottom] \
  [list west_ports $cx1 $lane_bottom $band_west $lane_top] \
  [list east_ports $band_east $lane_bottom $cx2 $lane_top] \
  [list lane_down $band_west $lane_bottom $band_east $lane_middle] \
  [list lane_up $band_west $lane_middle $band_east $lane_top] \
  [list log_band $cx1 $lane_top $cx2 $cy2]]

# bins of 2.16 um: free area, cell area and overflow
set bin 2.16
set columns [expr {int(ceil(($cx2 - $cx1) / $bin))}]
set rows [expr {int(ceil(($cy2 - $cy1) / $bin))}]
proc overlap {a1 a2 b1 b2} { expr {max(0.0, min($a2, $b2) - max($a1, $b1))} }
array set free {}
array set used {}
array set over {}
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    set x1 [expr {$cx1 + $c * $bin}]; set y1 [expr {$cy1 + $r * $bin}]
    set x2 [expr {min($cx2, $x1 + $bin)}]; set y2 [expr {min($cy2, $y1 + $bin)}]
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    foreach m $macros {
      lassign $m mx1 my1 mx2 my2
      set area [expr {$area - [overlap $x1 $x2 $mx1 $mx2] * [overlap $y1 $y2 $my1 $my2]}]
    }
    set free($c,$r) [expr {max(0.0, $area)}]
    set used($c,$r) 0.0
    set over($c,$r) 0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  for {set c [expr {int(($x1 - $cx1) / $bin)}]} {$c <= int(($x2 - $cx1 - 1e-6) / $bin) && $c < $columns} {incr c} {
    for {set r [expr {int(($y1 - $cy1) / $bin)}]} {$r <= int(($y2 - $cy1 - 1e-6) / $bin) && $r < $rows} {incr r} {
      if {$c < 0 || $r < 0} continue
      set bx1 [expr {$cx1 + $c * $bin}]; set by1 [expr {$cy1 + $r * $bin}]
      set used($c,$r) [expr {$used($c,$r) + [overlap $x1 $x2 $bx1 [expr {$bx1 + $bin}]] * [overlap $y1 $y2 $by1 [expr {$by1 + $bin}]]}]
    }
  }
}

# overflow markers of the congestion report: each names a box in um and its layers' overflow
set channel [open $congestion]
set text [read $channel]
close $channel
set markers 0
set marker_total 0
foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $text] {
  incr markers
  set c [expr {int((($x1 + $x2) / 2 - $cx1) / $bin)}]
  set r [expr {int((($y1 + $y2) / 2 - $cy1) / $bin)}]
  if {$c >= 0 && $c < $columns && $r >= 0 && $r < $rows} { incr over($c,$r) }
}

set out [open [file join $reports_dir regions.txt] w]
puts $out [format "# trial of %s: density is the placed cell area over the area free of macros and halos; overflow counts the congestion report's markers" $::env(TRIAL_DATABASE)]
puts $out [format "%-12s %8s %8s %8s %9s %8s %9s" region x1-x2 y1-y2 free_um2 cells_um2 density overflow]
set total_free 0.0
set total_used 0.0
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  set f 0.0; set u 0.0; set o 0; set peak 0.0
  for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
      set bx [expr {$cx1 + ($c + 0.5) * $bin}]; set by [expr {$cy1 + ($r + 0.5) * $bin}]
      if {$bx < $x1 || $bx >= $x2 || $by < $y1 || $by >= $y2} continue
      set f [expr {$f + $free($c,$r)}]
      set u [expr {$u + $used($c,$r)}]
      incr o $over($c,$r)
    }
  }
  set total_free [expr {$total_free + $f}]
  set total_used [expr {$total_used + $u}]
  puts $out [format "%-12s %4.0f-%-3.0f %4.0f-%-3.0f %8.0f %9.0f %7.1f%% %9d" $name $x1 $x2 $y1 $y2 $f $u \
    [expr {$f > 0 ? 100 * $u / $f : 0}] $o]
}
puts $out [format "%-12s %17s %8.0f %9.0f %7.1f%% %9d" core "" $total_free $total_used [expr {100 * $total_used / $total_free}] $markers]
close $out

set out [open [file join $reports_dir bins.txt] w]
puts $out "bin $bin columns $columns rows $rows"
for {set r 0} {$r < $rows} {incr r} {
  for {set c 0} {$c < $columns} {incr c} {
    puts $out [format "%d %d %.3f %.3f %d" $c $r $free($c,$r) $used($c,$r) $over($c,$r)]
  }
}
close $out
puts "trial: $markers overflow markers; regions in [file join $reports_dir regions.txt]"

# TRIAL_REPAIR: the flow's repair after global route follows, with the slack after it; the
# regions and bins above stand for the global route before it
if {[setting TRIAL_REPAIR 0]} {
  file copy -force $congestion [file join $reports_dir congestion_before_repair.rpt]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage trial_repair
  list_endpoints paths_repair
  stage_slacks stages_repair
}
