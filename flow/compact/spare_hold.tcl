# spare clusters held where they were put
# The legaliser otherwise moves spares by a micron or more and splits clusters over rows, which
# takes their centres away from the free points that they serve. Each cluster goes to the site
# grid, is shifted along its row clear of fixed cells and the port bands, and is set FIRM.
set block [ord::get_db_block]
set core_left [[$block getCoreArea] xMin]
set site_dbu [expr {round($site_width * [$block getDefUnits])}]

set fixed_by_row [dict create]
proc add_fixed {y x1 x2} {
  dict lappend ::fixed_by_row $y [list $x1 $x2]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  add_fixed [$box yMin] [$box xMin] [$box xMax]
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc is_clear {y x1 x2 height} {
  if {[dict exists $::fixed_by_row $y]} {
    foreach span [dict get $::fixed_by_row $y] {
      if {$x2 > [lindex $span 0] && $x1 < [lindex $span 1]} { return 0 }
    }
  }
  foreach fence $::fences {
    lassign $fence fx1 fy1 fx2 fy2
    if {$x2 > $fx1 && $x1 < $fx2 && $y + $height > $fy1 && $y < $fy2} { return 0 }
  }
  return 1
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\\d+)_" [$inst getName]  -> cluster]} { dict lappend clusters $cluster $inst }
}

set held 0
set left {}
dict for {cluster insts} $clusters {
  set x1 1e12
  set x2 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y [$box yMin]
    set height [expr {[$box yMax] - [$box yMin]}]
  }
  set snap [expr {$core_left + round(double($x1 - $core_left) / $site_dbu) * $site_dbu - $x1}]
  set shift ""
  for {set step 0} {$step <= 40} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$snap + $sign * $step * $site_dbu}]
      if {[is_clear $y [expr {$x1 + $candidate}] [expr {$x2 + $candidate}] $height]} {
        set shift $candidate
        break
      }
    }
    if {$shift ne ""} break
  }
  if {$shift eq ""} {
    lappend left $cluster
    continue
  }
  foreach inst $insts {
    lassign [$inst getLocation] x yy
    $inst setLocation [expr {$x + $shift}] $yy
    $inst setPlacementStatus FIRM
  }
  add_fixed $y [expr {$x1 + $shift}] [expr {$x2 + $shift}]
  incr held
}
if {[llength $left]} { error "spare hold: no clear place near [llength $left] clusters: [lrange $left 0 4]" }
puts "spare hold: $held spare clusters on the site grid and held"
