set block [ord::get_db_block]
set chain_file [file join $results_dir scan_chains.txt]

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan restitch: no port $name" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains as scan_chains.txt lists them: chain, scan input, scan output, flops
proc read_chains {path} {
  set chains {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    lappend chains $line
  }
  close $channel
  return $chains
}

# instances by their plain names, as scan_chains.txt spells them
proc plain_instances {} {
  array set found {}
  foreach inst [[ord::get_db_block] getInsts] { set found([string map {\\ ""} [$inst getName]]) $inst }
  array get found
}

proc scan_wire_length {chains} {
  array set instances [plain_instances]
  set total 0.0
  foreach line $chains {
    set points [list [pin_centre [lindex $line 1]]]
    foreach name [lrange $line 3 end] {
      if {![info exists instances($name)]} { error "scan restitch: no flop $name" }
      set inst $instances($name)
      lappend points [centre $inst]
    }
    lappend points [pin_centre [lindex $line 2]]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x1 y1
      lassign [lindex $points $i] x2 y2
      set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
  }
  return $total
}

set chains [read_chains $chain_file]
if {[llength $chains] != $scan_chains} { error "scan restitch: $chain_file lists [llength $chains] chains, $scan_chains expected" }
set before [scan_wire_length $chains]

# take the chains apart
array set instances [plain_instances]
set restitched 0
foreach line $chains {
  foreach name [lrange $line 3 end] {
    set inst $instances($name)
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} { $si disconnect }
    incr restitched
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^scan_(lockup|out_buffer)_\d+$} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp {_scan_Q$} [$net getName]]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
  }
}
set removed 0
foreach net [$block getNets] {
  if {![regexp {_scan_QN$} [$net getName]]} continue
  set readers 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr readers } }
  if {$readers || [llength [$net getBTerms]]} { error "scan restitch: [$net getName] still has readers" }
  odb::dbNet_destroy $net
  incr removed
}

source [file join $flow_dir scan_stitch.tcl]
set after [scan_wire_length [read_chains $chain_file]]
puts [format "scan restitch: %d flops, %d stitching nets rebuilt; scan wire length %.0f um before, %.0f um after" \
  $restitched $removed $before $after]
