# Every net but the changed ones is made special, so that the router sees it as fixed. On a
# routed database it would move neighbours and clock trunks to make way. Nets that already have
# wiring above ECO_NET_LAYERS are routed in a pass of their own over every signal layer, since a
# net bound below its own wiring is routed anew.
source [file join [file dirname [file dirname [info script]]] load.tcl]

set pass [setting ECO_PASS ""]
set net_layers [setting ECO_NET_LAYERS M2-M4]
if {$pass eq "high"} {
  set layers $min_routing_layer-$max_routing_layer
  set source_def [file join $results_dir 1_connect.def]
} elseif {$pass eq "low"} {
  set layers $net_layers
  set source_def [file join $results_dir 2_connect_high.def]
} else {
  error "eco: ECO_PASS must be high or low"
}
read_views
read_def $source_def
set block [ord::get_db_block]
set net_top [[[ord::get_db_tech] findLayer [lindex [split $net_layers -] 1]] getRoutingLevel]

set changed {}
set channel [open [file join $results_dir eco_nets.txt]]
while {[gets $channel line] >= 0} { dict set changed [lindex $line 0] [lindex $line 1] }
close $channel

# highest routing level of a net's wiring, 0 for none
set shape [odb::dbShape]
proc top_level {wire} {
  set top 0
  if {$wire eq "NULL"} { return 0 }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { set via [$::shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$::shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# the nets of this pass; the other nets are held as special shapes of the same net
set routed {}
set held 0
set boxes 0
set bare 0
set channel [open [file join $results_dir eco_${pass}_nets.txt] w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  set name [$net getName]
  if {[dict exists $changed $name]} {
    set high [expr {[top_level $wire] > $net_top}]
    if {($pass eq "high") == $high} {
      lappend routed $name
      puts $channel $name
      continue
    }
    # a net that lost pins still ends on them, which are another net's now; the low pass cuts
    # that back, so in the high pass it has no wiring
    if {$pass eq "high" && [dict get $changed $name] eq "lost" && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      set wire NULL
    }
  }
  if {$wire eq "NULL"} {
    if {![dict exists $changed $name]} { incr bare }
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set bbox [$via getBBox]
      set x [expr {[$shape xMin] - [$bbox xMin]}]
      set y [expr {[$shape yMin] - [$bbox yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
close $channel
puts "eco: $pass pass routes [llength $routed] nets within $layers; $held nets held as $boxes special shapes, $bare unchanged nets without wiring"

set drc_report [file join $reports_dir 2_eco_route_${pass}_drc.rpt]
file delete $drc_report
if {[llength $routed]} {
  set_routing_layers -signal $layers
  global_route -verbose
  lassign [split $layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1 \
    {*}[setting ECO_ROUTE_OPTIONS ""]
  # any violation left stops the stage, since only a moved cell or new fill could clear it here
  if {![file exists $drc_report]} { error "eco: the router wrote no violation report" }
  if {[file size $drc_report] > 0} { error "eco: the router left violations, see $drc_report" }
} else {
  close [open $drc_report w]
}
write_def [file join $results_dir 2_route_${pass}.def]
