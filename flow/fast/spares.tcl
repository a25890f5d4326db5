# spare cell clusters on a square grid
# The flop is left free of dont_touch, since a kept flop stops the clock tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc box_um {box} {
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
       [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}
lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury

set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set margin [expr {$macro_halo + 1.0}]
  lappend blocked [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
# a layout that sets spare_avoid_regions keeps the clusters out of its placement regions too
if {[info exists spare_avoid_regions] && $spare_avoid_regions} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend blocked [box_um $box] }
  }
}
proc is_blocked {x1 y1 x2 y2} {
  foreach box $::blocked {
    lassign $box bx1 by1 bx2 by2
    if {$x2 > $bx1 && $x1 < $bx2 && $y2 > $by1 && $y1 < $by2} { return 1 }
  }
  return 0
}

set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_vt]
set masters [lmap kind $spare_kinds { $db findMaster ${kind}_ASAP7_75t_$spare_vt }]
if {$tie_master eq "NULL" || "NULL" in $masters} { error "spares: a spare cell kind is missing from the library" }
set width [ord::dbu_to_microns [$tie_master getWidth]]
foreach master $masters { set width [expr {$width + [ord::dbu_to_microns [$master getWidth]]}] }

set clusters {}
set cells 0
set index 0
# a grid point under a macro or its halo moves to the nearest clear place within half a pitch,
# so that the channels between the macros get clusters too; a layout whose port bands are wider
# than that sets spare_reach, so that the clusters of a band move to its inner edge
set offsets {}
set reach [expr {[info exists spare_reach] ? $spare_reach : $spare_pitch / 2}]
for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + 2 * $row_height}]} {
  for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + 1.08}]} {
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set offsets [lsort -real -index 0 $offsets]
for {set gy [expr {$core_lly + $spare_pitch / 2}]} {$gy < $core_ury} {set gy [expr {$gy + $spare_pitch}]} {
  for {set gx [expr {$core_llx + $spare_pitch / 2}]} {$gx < $core_urx} {set gx [expr {$gx + $spare_pitch}]} {
    set found 0
    foreach offset $offsets {
      lassign $offset - dx dy
      set x [expr {$gx + $dx - $width / 2}]
      set y [expr {$core_lly + round(($gy + $dy - $core_lly) / $row_height) * $row_height}]
      if {$x < $core_llx || $x + $width > $core_urx || $y < $core_lly || $y + $row_height > $core_ury} continue
      if {![is_blocked $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} { set found 1; break }
    }
    if {!$found} continue
    set name ${spare_prefix}$index
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $net
    set at $x
    set insts [list $tie]
    set number 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master ${name}_[incr number]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
      lappend insts $inst
    }
    foreach inst $insts {
      $inst setLocation [expr {round($at * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set at [expr {$at + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
      if {![string match DFF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
      incr cells
    }
    $net setDoNotTouch 1
    lappend clusters [list $name [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
    incr index
  }
}

# the farthest free point of the core from the nearest cluster, on a 1 um raster
set farthest 0.0
for {set y $core_lly} {$y <= $core_ury} {set y [expr {$y + 1.0}]} {
  for {set x $core_llx} {$x <= $core_urx} {set x [expr {$x + 1.0}]} {
    if {[is_blocked $x $y $x $y]} continue
    set nearest 1e9
    foreach cluster $clusters {
      lassign $cluster - cx cy
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
set channel [open [file join $results_dir spares.txt] w]
puts $channel [format "spares: %d clusters of %d cells (%s, inputs tied low by %s), %d cells; farthest free point %.1f um from a cluster (Manhattan)" \
  [llength $clusters] [expr {[llength $spare_kinds] + 1}] [join $spare_kinds " "] $spare_tie $cells $farthest]
foreach cluster $clusters { puts $channel $cluster }
close $channel
puts [format "spares: %d clusters, %d cells, farthest free point %.1f um from a cluster" [llength $clusters] $cells $farthest]
