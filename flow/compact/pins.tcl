# release 1.0 pin places scaled to the derivative outline
# A port that the DEF lacks, a pin that the DEF does not give placed, or a pin that leaves its
# span stops the floorplan.
if {$frozen_pin_def eq "" || ![file readable $frozen_pin_def]} {
  error "compact pins: no release 1.0 layout to take the pins from ('$frozen_pin_def')"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set channel [open $frozen_pin_def]
set text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} { error "compact pins: no UNITS in $frozen_pin_def" }
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> old_die_llx old_die_lly old_die_urx old_die_ury]} {
  error "compact pins: no DIEAREA in $frozen_pin_def"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "compact pins: no PINS in $frozen_pin_def" }
set dbu [$block getDefUnits]
if {$dbu != $def_units} { error "compact pins: the layout has $dbu units to the micron and $frozen_pin_def $def_units" }
proc to_dbu {um} { expr {round($um * $::dbu)} }

# release 1.0's outline and bands, by the same rules as macros.tcl on release 1.0's core
set old_core_width [expr {($old_die_urx - $old_die_llx) / double($dbu) - 2 * $core_margin}]
set old_core_height [expr {($old_die_ury - $old_die_lly) / double($dbu) - 2 * $core_margin}]
set old_core_urx [expr {$core_llx + $old_core_width}]
set old_core_ury [expr {$core_lly + $old_core_height}]
set old_log_y [snap [expr {$old_core_ury - $log_height}] $macro_grid_y 0 floor]
set old_lane_top [expr {$old_log_y - $macro_halo}]
set old_group_width [expr {$old_core_width / 5.0}]
set old_log_channel [expr {max(14.04, $old_group_width - 2 * $replay_width)}]
set old_log_west_end [expr {[snap [expr {$core_llx + $log_width + $old_log_channel}] $site_width $core_llx ceil] + $log_width}]
set old_log_east_start [snap [expr {$old_core_urx - 2 * $log_width - $old_log_channel}] $site_width $core_llx floor]
# the replay band keeps its height, so the lanes start where they did
set lane_scale [expr {($lane_top - $lane_bottom) / ($old_lane_top - $lane_bottom)}]
set north_scale [expr {($log_east_start - $log_west_end) / ($old_log_east_start - $old_log_west_end)}]
set south_scale [expr {$core_width / $old_core_width}]
puts [format "compact pins: lanes %.2f to %.2f um (release 1.0 %.2f to %.2f, scale %.4f); north span %.2f to %.2f um (release 1.0 %.2f to %.2f, scale %.4f); south scale %.4f" \
  $lane_bottom $lane_top $lane_bottom $old_lane_top $lane_scale $log_west_end $log_east_start \
  $old_log_west_end $old_log_east_start $north_scale $south_scale]

lassign [list [ord::dbu_to_microns [[$block getDieArea] xMin]] [ord::dbu_to_microns [[$block getDieArea] yMin]] \
  [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns [[$block getDieArea] yMax]]] die_llx die_lly die_urx die_ury
lassign [dict get $replay_channels 2] clock_left clock_right

# pins of release 1.0 by edge: name layer low high along the edge, and the depth into the die
set edges [dict create west {} east {} north {} south {}]
foreach entry [split [string map {" ;\n" "\x01"} $section] "\x01"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} continue
  if {[regexp {USE (POWER|GROUND)} $entry]} continue
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]} {
    error "compact pins: cannot read the shape of $name"
  }
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> px py orient]} {
    error "compact pins: $name is not placed in $frozen_pin_def"
  }
  if {$orient ne "N"} { error "compact pins: $name has orientation $orient, which this script does not turn" }
  set name [string map {\\ {}} $name]
  set x1 [expr {$px + $x1}]; set x2 [expr {$px + $x2}]
  set y1 [expr {$py + $y1}]; set y2 [expr {$py + $y2}]
  if {$x1 == $old_die_llx} {
    set edge west; set low $y1; set high $y2; set depth [expr {$x2 - $x1}]
  } elseif {$x2 == $old_die_urx} {
    set edge east; set low $y1; set high $y2; set depth [expr {$x2 - $x1}]
  } elseif {$y2 == $old_die_ury} {
    set edge north; set low $x1; set high $x2; set depth [expr {$y2 - $y1}]
  } elseif {$y1 == $old_die_lly} {
    set edge south; set low $x1; set high $x2; set depth [expr {$y2 - $y1}]
  } else {
    error "compact pins: $name is on no edge of the release 1.0 die"
  }
  dict lappend edges $edge [list $name $layer $low $high $depth]
}

# the new lower end of a pin along its edge, in um, before snapping; and the span it must keep to
proc scaled_low {edge name low} {
  global lane_bottom lane_top lane_scale log_west_end log_east_start old_log_west_end north_scale
  global core_llx core_urx south_scale clock_left clock_right die_llx die_urx
  set um [expr {$low / double($::dbu)}]
  switch -- $edge {
    west - east {
      if {![regexp {^[we]_(ds|us)_} $name -> direction]} { error "compact pins: $name on the $edge edge is no flit port" }
      set middle [expr {($lane_bottom + $lane_top) / 2}]
      if {$direction eq "ds"} { set span [list $lane_bottom $middle] } else { set span [list $middle $lane_top] }
      return [list [expr {$lane_bottom + ($um - $lane_bottom) * $lane_scale}] {*}$span]
    }
    north { return [list [expr {$log_west_end + ($um - $old_log_west_end) * $north_scale}] $log_west_end $log_east_start] }
    south {
      if {$name eq $::link_clock} { return [list [expr {($clock_left + $clock_right) / 2}] $clock_left $clock_right] }
      return [list [expr {$core_llx + ($um - $core_llx) * $south_scale}] \
        [expr {$die_llx + $::corner_keepout}] [expr {$die_urx - $::corner_keepout}]]
    }
  }
}

proc grid_up {value pitch} { expr {int(ceil($value / double($pitch))) * $pitch} }
proc grid_down {value pitch} { expr {int(floor($value / double($pitch))) * $pitch} }

set placed 0
set done [dict create]
set moved_max 0.0
foreach edge {west east north south} {
  # name layer pitch width depth wanted low, span low, span high, in database units
  set pins {}
  set by_centre [lmap pin [dict get $edges $edge] { list [expr {[lindex $pin 2] + [lindex $pin 3]}] {*}$pin }]
  foreach pin [lsort -integer -index 0 $by_centre] {
    lassign $pin - name layer low high depth
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "compact pins: no layer $layer for $name" }
    lassign [scaled_low $edge $name $low] want span_low span_high
    lappend pins [list $name $layer [$tech_layer getPitch] [expr {$high - $low}] $depth [to_dbu $want] \
      [to_dbu $span_low] [to_dbu $span_high]]
  }
  set count [llength $pins]
  set at {}
  foreach pin $pins {
    lassign $pin - - pitch - - want
    lappend at [expr {int(round($want / double($pitch))) * $pitch}]
  }
  # forward: inside the span's lower end, two tracks above the last pin on the layer, and the
  # centre above the last pin's
  set last_on [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pins $i] - layer pitch width - - span_low
    set low [expr {max([lindex $at $i], [grid_up $span_low $pitch])}]
    if {[dict exists $last_on $layer]} { set low [expr {max($low, [dict get $last_on $layer] + 2 * $pitch)}] }
    if {$i > 0} {
      lassign [lindex $pins [expr {$i - 1}]] - - - previous_width
      set low [expr {max($low, [grid_up [expr {[lindex $at [expr {$i - 1}]] + ($previous_width - $width) / 2.0 + 1}] $pitch])}]
    }
    lset at $i $low
    dict set last_on $layer $low
  }
  # backward: the same rules from the span's upper end down
  set next_on [dict create]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $pins $i] - layer pitch width - - - span_high
    set low [expr {min([lindex $at $i], [grid_down [expr {$span_high - $width}] $pitch])}]
    if {[dict exists $next_on $layer]} { set low [expr {min($low, [dict get $next_on $layer] - 2 * $pitch)}] }
    if {$i < $count - 1} {
      lassign [lindex $pins [expr {$i + 1}]] - - - next_width
      set low [expr {min($low, [grid_down [expr {[lindex $at [expr {$i + 1}]] + ($next_width - $width) / 2.0 - 1}] $pitch])}]
    }
    lset at $i $low
    dict set next_on $layer $low
  }
  # every rule must hold after both passes
  set last_on [dict create]
  set last_centre -1
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pins $i] name layer pitch width depth want span_low span_high
    set new_low [lindex $at $i]
    set new_high [expr {$new_low + $width}]
    if {$new_low < $span_low || $new_high > $span_high} {
      error [format "compact pins: %s at %.3f um leaves its span %.3f to %.3f um on the %s edge" \
        $name [expr {$new_low / double($dbu)}] [expr {$span_low / double($dbu)}] [expr {$span_high / double($dbu)}] $edge]
    }
    if {([dict exists $last_on $layer] && $new_low < [dict get $last_on $layer] + 2 * $pitch)
        || $new_low + $width / 2.0 <= $last_centre} {
      error "compact pins: no room for $name in release 1.0's order on the $edge edge"
    }
    dict set last_on $layer $new_low
    set last_centre [expr {$new_low + $width / 2.0}]
    set moved_max [expr {max($moved_max, abs($new_low - $want) / double($dbu))}]

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "compact pins: the design lacks port $name of release 1.0" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    switch -- $edge {
      west  { set box [list [to_dbu $die_llx] $new_low [expr {[to_dbu $die_llx] + $depth}] $new_high] }
      east  { set box [list [expr {[to_dbu $die_urx] - $depth}] $new_low [to_dbu $die_urx] $new_high] }
      north { set box [list $new_low [expr {[to_dbu $die_ury] - $depth}] $new_high [to_dbu $die_ury]] }
      south { set box [list $new_low [to_dbu $die_lly] $new_high [expr {[to_dbu $die_lly] + $depth}]] }
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus PLACED
    dict set done $name 1
    incr placed
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $done [$bterm getName]]} { error "compact pins: port [$bterm getName] is not in $frozen_pin_def" }
}
puts [format "compact pins: %d pins placed in release 1.0's order, at most %.3f um from their scaled places" $placed $moved_max]
