source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir eco_repair.tcl]

load_database 0_release
set_wire_values
read_constraints 1
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# fillers out, each recorded so that those clear of new cells go back as they were
set fillers [open [file join $results_dir eco_fillers.txt] w]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_cells} continue
  puts $fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
  incr removed
}
close $fillers
puts "eco: $removed fillers taken out"

# release cells stay where and as they are
set release_status {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set release_status [$inst getName] $status
  if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set rerouted {}
set new_nets {}
set release_pins [pin_lists]

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_stage 1_eco_release

global_route -start_incremental
set isolation_buffer BUFx2_ASAP7_75t_L
set isolation_slack 250
source [file join $flow_dir eco_logic.tcl]

# Each new cell starts at the mean of the release cells that drive it or that it drives,
# and of its new neighbours, found again a few times over, so the cones settle between
# the registers they join.
set new_names {}
foreach inst $eco_cells { dict set new_names [$inst getName] 1 }
set patch_nets {}
foreach net $eco_nets { dict set patch_nets [$net getName] 1 }
set anchors {}
set neighbours {}
foreach inst $eco_cells {
  set own_anchors {}
  set own_neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $new_names [$other_inst getName]]} {
        lappend own_neighbours $other_inst
      } elseif {[dict exists $patch_nets [$net getName]] || [$other isOutputSignal]} {
        lappend own_anchors [center $other_inst]
      }
    }
  }
  dict set anchors $inst $own_anchors
  dict set neighbours $inst $own_neighbours
}
set all_anchors [concat {*}[dict values $anchors]]
set start [list [expr {[tcl::mathop::+ {*}[lmap point $all_anchors { lindex $point 0 }]] / [llength $all_anchors]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $all_anchors { lindex $point 1 }]] / [llength $all_anchors]}]]

# Isolation buffers are legalized first, next to their drivers, while the other new cells
# wait, so that the release nets they load keep a short branch. A free site on each side
# of a new cell leaves the router room among the release cells.
set_placement_padding -instances [get_cells [lmap inst [dict keys $eco_isolation_driver] { $inst getName }]] -left 1 -right 1
set position {}
foreach inst $eco_cells { dict set position $inst $start }
dict for {buffer driver} $eco_isolation_driver {
  if {$driver eq ""} continue
  dict set position $buffer [center $driver]
  lassign [center $driver] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement
dict for {buffer driver} $eco_isolation_driver {
  if {$driver eq ""} continue
  dict set position $buffer [center $buffer]
  $buffer setPlacementStatus LOCKED
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $eco_cells {
    if {[dict exists $eco_isolation_driver $inst] && [dict get $eco_isolation_driver $inst] ne ""} continue
    set points [concat [dict get $anchors $inst] [lmap other [dict get $neighbours $inst] { dict get $position $other }]]
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set position $inst [list $x $y]
  }
}
foreach inst $eco_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} continue
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# the placer spreads the new cells from there over the free room, around the locked release cells
set eco_density 0.75
global_placement -incremental -routability_driven -density $eco_density
set_placement_padding -instances [get_cells [lmap inst $eco_cells { $inst getName }]] -left 1 -right 1
detailed_placement
foreach inst $eco_cells { $inst setPlacementStatus PLACED }
set moved [lmap inst $eco_cells { distance [dict get $position $inst] [center $inst] }]
puts [format "eco: new cells placed %.1f um from their start on average, %.1f um at most" \
  [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]] \
  [ord::dbu_to_microns [tcl::mathfunc::max {*}$moved]]]

# Leaf nets of a tree from a port through buffers and inverter pairs, as repair builds
# them, each with the places and names of its sinks and the pin of one of them. Leaves
# that carry the port inverted are left out.
proc tree_leaves {port pin masters} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set sinks {}
    set names {}
    set first ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master kind]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue [list $next [expr {$kind eq "INV" ? !$inverted : $inverted}]] }
      } elseif {!$inverted && [[$iterm getMTerm] getName] eq $pin && [regexp $masters $master]} {
        lappend sinks [center $inst]
        lappend names [$inst getName]
        if {$first eq ""} { set first [$iterm getName] }
      }
    }
    if {[llength $sinks]} { lappend leaves [list $net $sinks $names $first] }
  }
  return $leaves
}

# The leaf with a sink nearest to a cell, so that the new pin adds a short branch, among
# the leaves that have taken fewer than leaf_new_sinks new sinks and, where given, whose
# latency lies within leaf_window of the aim.
proc nearest_leaf {leaves inst {taken {}} {latencies {}} {aim 0}} {
  set here [center $inst]
  set best ""
  set least 1e30
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {[dict exists $taken $net] && [dict get $taken $net] >= $::leaf_new_sinks} continue
    if {[dict exists $latencies $net] && abs([dict get $latencies $net] - $aim) > $::leaf_window} continue
    foreach sink $sinks {
      set gap [distance $sink $here]
      if {$gap < $least} {
        set least $gap
        set best $net
      }
    }
  }
  return $best
}

# New clock sinks hang on the nearest leaf of the release tree whose latency is within
# 10 ps of the mean of the log registers, which most new paths start or end at. Each new
# sink makes its leaf later for the release flops on it, which costs their hold, so a leaf
# takes three at most.
set leaf_new_sinks 3
set leaf_window 10
set clock_leaves {}
set latencies {}
set aims {}
set taken {}
dict for {name clock} $eco_clocks {
  lassign $clock pin port
  if {![dict exists $clock_leaves $port]} {
    dict set clock_leaves $port [tree_leaves $port CLK {^(SDF|DFF)}]
    set log_latencies {}
    foreach leaf [dict get $clock_leaves $port] {
      lassign $leaf net sinks names first
      set latency [get_property [get_pins $first] arrival_max_rise]
      dict set latencies $net $latency
      foreach sink_name $names {
        if {[string match u_log_* $sink_name]} { lappend log_latencies $latency }
      }
    }
    dict set aims $port [expr {[llength $log_latencies] ? [tcl::mathop::+ {*}$log_latencies] / [llength $log_latencies] : 0}]
    puts [format "eco: %s leaves, log registers at %.1f ps on average" $port [dict get $aims $port]]
  }
  set inst [find_instance $name]
  set leaf [nearest_leaf [dict get $clock_leaves $port] $inst $taken $latencies [dict get $aims $port]]
  if {$leaf eq ""} { set leaf [nearest_leaf [dict get $clock_leaves $port] $inst $taken] }
  [$inst findITerm $pin] connect $leaf
  dict incr taken $leaf
  puts [format "eco: %s clocked from %s, %.1f ps" [$inst getName] [$leaf getName] [dict get $latencies $leaf]]
}
set enable_leaves [tree_leaves $scan_enable_port SE {^SDF}]
foreach inst $eco_flops {
  [$inst findITerm SE] connect [nearest_leaf $enable_leaves $inst]
}

source [file join $flow_dir eco_scan.tcl]

puts "eco: wires of [take_up_wires $release_pins] nets taken up after the edits"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 2_eco_edit

# the release nets into the scan inputs of new flops take hold buffers too
set free_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $release_status [$inst getName]]} { dict set free_cells [$inst getName] 1 }
}
set new_nets {}
foreach net [$block getNets] {
  if {![dict exists $release_pins [$net getName]]} { dict set new_nets [$net getName] 1 }
}
set free_nets [dict merge $new_nets $scan_nets]
repair_new_logic
estimate_parasitics -global_routing
report_stage 2_eco_place

# release cells get their own status back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_status $name]} { $inst setPlacementStatus [dict get $release_status $name] }
}
write_names eco_place_cells.txt [dict keys $free_cells]
write_names eco_place_nets.txt [dict keys $free_nets]
write_names eco_place_new_nets.txt [dict keys $new_nets]
write_names eco_place_rerouted.txt [dict keys $rerouted]
report_counts 2_eco_place "flops added [llength $eco_flops]" "release pins rewired [llength $eco_rewired]"

write_db [file join $results_dir 2_eco_place.odb]
