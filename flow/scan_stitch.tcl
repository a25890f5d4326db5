set block [ord::get_db_block]
set db [ord::get_db]

proc clock_source {iterm} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next $input }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# serpentine order over bands of the core, south to north
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# flops by clock domain
set fabric {}
set link {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq $fabric_clock} {
    lappend fabric $inst
  } elseif {$source eq $link_clock} {
    lappend link $inst
  } else {
    error "scan: clock of [$inst getName] does not trace to a clock port"
  }
}
set total [expr {[llength $fabric] + [llength $link]}]
set fabric [serpentine $fabric $scan_band_height]
set link [serpentine $link $scan_band_height]

proc first_stage {inst} {
  foreach pattern $::synchronizer_first_stage {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

proc last_not_first_stage {flops} {
  set at [expr {[llength $flops] - 1}]
  while {$at > 0 && [first_stage [lindex $flops $at]]} { incr at -1 }
  concat [lreplace $flops $at $at] [list [lindex $flops $at]]
}

# The fabric flops end on the lockup latch, which the crossing check takes as
# logic, so they must not end on a synchronizer's first stage either.
set fabric [last_not_first_stage $fabric]

# The fabric flops head the last chain, which lies to the north where they are placed.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {($total * ($chain + 1)) / $scan_chains - ($total * $chain) / $scan_chains}]
  if {$chain == $scan_chains - 1} {
    set size [expr {$size - [llength $fabric]}]
    lappend chains [concat $fabric [lrange $link $start end]]
  } else {
    lappend chains [lrange $link $start [expr {$start + $size - 1}]]
  }
  incr start $size
}

# no chain ends on a synchronizer's first stage
set chains [lmap flops $chains { last_not_first_stage $flops }]

# stitch
set scan_map [open [file join $results_dir scan_chains.txt] w]
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_out_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [port_net "$scan_in_port\[$chain\]"]
  set previous_inst ""
  foreach inst $flops {
    if {$previous_inst ne "" && [lsearch -exact $fabric $previous_inst] >= 0 && [lsearch -exact $fabric $inst] < 0} {
      # lockup latch, open while the fabric clock is low, so the link flop after it
      # holds for half a fabric cycle
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous [output_net $latch Q]
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set previous_inst $inst
  }

  # the port was tied low until now
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set out_net [$out_port getNet]
  if {$out_net ne "NULL" && [llength [$out_net getBTerms]] > 1} {
    $out_port disconnect
    set out_net "NULL"
  }
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $driver }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED

  # plain names, as the netlist spells them once unescaped
  set names [lmap inst $flops { string map {\\ ""} [$inst getName] }]
  puts $scan_map [join [concat $chain "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]" $names]]
  puts [format "scan: chain %2d, %d flops" $chain [llength $flops]]
}
close $scan_map
global_connect
