# the instance that drives an input pin, past buffers
proc driver_past_buffers {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $driver }
    set iterm [$driver findITerm A]
  }
  return ""
}

# release chains, and where each chain's link flops begin
set channel [open $::env(ECO_CHAINS)]
set chain_lines [split [string trim [read $channel]] \n]
close $channel
set chains {}
set link_start {}
foreach line $chain_lines {
  set words [split $line]
  lassign $words index scan_in scan_out
  set flops [lmap name [lrange $words 3 end] { find_instance $name }]
  set first 0
  set lockup [$block findInst scan_lockup_$index]
  if {$lockup ne "NULL"} {
    for {set at 0} {$at < [llength $flops]} {incr at} {
      if {[driver_past_buffers [[lindex $flops $at] findITerm SI]] eq $lockup} { set first $at; break }
    }
  }
  lappend chains [list $index $scan_in $scan_out $flops]
  lappend link_start $first
}

# The load pin that follows a place in a chain: the next flop's scan input, or the
# scan output buffer after the last flop.
proc next_pin {flops at index} {
  if {$at + 1 < [llength $flops]} { return [[lindex $flops [expr {$at + 1}]] findITerm SI] }
  set buffer [[ord::get_db_block] findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} { return "" }
  return [$buffer findITerm A]
}

# Each new flop goes where it lengthens a chain least, among the link flops of a chain,
# and only into a chain that stays within two flops of the shortest.
set sizes [lmap chain $chains { llength [lindex $chain 3] }]
set scan_nets {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $eco_flops] {
  set here [center $inst]
  set shortest [tcl::mathfunc::min {*}$sizes]
  set best ""
  set least 1e30
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $sizes $chain] + 1 - $shortest > 2} continue
    lassign [lindex $chains $chain] index scan_in scan_out flops
    set count [llength $flops]
    for {set at [lindex $link_start $chain]} {$at < $count} {incr at} {
      set previous [center [lindex $flops $at]]
      if {$at + 1 < $count} {
        set next [center [lindex $flops [expr {$at + 1}]]]
      } else {
        set buffer [$block findInst scan_out_buffer_$index]
        if {$buffer eq "NULL"} continue
        set next [center $buffer]
      }
      set cost [expr {[distance $previous $here] + [distance $here $next] - [distance $previous $next]}]
      if {$cost < $least} {
        set least $cost
        set best [list $chain $at]
      }
    }
  }
  if {$best eq ""} { error "scan: no chain takes [$inst getName]" }
  lassign $best chain at
  lassign [lindex $chains $chain] index scan_in scan_out flops
  set load [next_pin $flops $at $index]
  set net [$load getNet]
  $load disconnect
  [$inst findITerm SI] connect $net
  set out [$inst findITerm QN]
  if {[$out getNet] eq "NULL"} {
    set out_net [odb::dbNet_create $block "[string map {\\ ""} [$inst getName]]_scan_QN"]
    $out connect $out_net
  }
  $load connect [$out getNet]

  dict set scan_nets [$net getName] 1
  lset chains $chain 3 [linsert $flops [expr {$at + 1}] $inst]
  lset sizes $chain [expr {[lindex $sizes $chain] + 1}]
  puts [format "scan: %s into chain %d after %s, %.1f um longer" [$inst getName] $index \
    [[lindex $flops $at] getName] [ord::dbu_to_microns $least]]
}

set scan_map [open [file join $results_dir scan_chains.txt] w]
foreach chain $chains {
  lassign $chain index scan_in scan_out flops
  set names [lmap inst $flops { string map {\\ ""} [$inst getName] }]
  puts $scan_map [join [concat $index $scan_in $scan_out $names]]
}
close $scan_map
puts "scan: chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops"
