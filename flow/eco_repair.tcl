# pins of every net with their places, to find the nets whose wires an edit spoils
proc pin_lists {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# nets whose pins changed or moved lose their wires
proc take_up_wires {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} [pin_lists] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    if {![dict exists $::new_nets $name]} { dict set ::rerouted $name 1 }
    incr count
  }
  return $count
}

# Repair works on the cells and nets in free_cells and free_nets alone. The others are
# release cells and nets, locked in place and left as they are.
proc repair_new_logic {} {
  upvar #0 free_cells free_cells free_nets free_nets
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $free_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]]} { $net setDoNotTouch 1 }
  }
  set before_cells [lmap inst [$block getInsts] { $inst getName }]
  set before_nets [lmap net [$block getNets] { $net getName }]
  set before [pin_lists]

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_placing_again
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::max_buffer_percent -skip_placing_again
  detailed_placement
  puts "eco: wires of [take_up_wires $before] nets taken up after repair"
  global_route -end_incremental

  # what repair added is free in later rounds too
  set old_cells {}
  foreach name $before_cells { dict set old_cells $name 1 }
  set old_nets {}
  foreach name $before_nets { dict set old_nets $name 1 }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {![dict exists $old_cells [$inst getName]]} { dict set free_cells [$inst getName] 1 }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
    if {![dict exists $old_nets [$net getName]]} {
      dict set free_nets [$net getName] 1
      dict set ::new_nets [$net getName] 1
    }
  }
  foreach name [dict keys $free_cells] {
    if {[$block findInst $name] eq "NULL"} { dict unset free_cells $name }
  }
}

# new paths keep 35 ps in hand at global route for what detailed routing takes from them
set eco_setup_margin 35

proc write_names {file names} {
  set channel [open [file join $::results_dir $file] w]
  puts $channel [join $names \n]
  close $channel
}

proc read_names {file} {
  set channel [open [file join $::results_dir $file]]
  set names {}
  foreach name [split [string trim [read $channel]] \n] { dict set names $name 1 }
  close $channel
  return $names
}

proc report_counts {stage args} {
  set channel [open [file join $::reports_dir $stage.cells.rpt] w]
  foreach line [concat [list "cells added [dict size $::free_cells]" \
                             "release nets routed again [dict size $::rerouted]" \
                             "new nets routed [dict size $::new_nets]"] $args] {
    puts $channel $line
    puts "eco: $line"
  }
  close $channel
}
