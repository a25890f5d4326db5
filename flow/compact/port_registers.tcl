# port registers beside their pins
source [file join $flow_dir compact port_trace.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
set endcap [um [[$db findMaster $tap_cell] getWidth]]
set core_llx [um [[$block getCoreArea] xMin]]
set core_lly [um [[$block getCoreArea] yMin]]

# registers by band region, with their pins' centres along the edge
set bands [dict create]
set untraced {}
foreach bterm [$block getBTerms] {
  if {![regexp {^[we]_(ds|us)_} [$bterm getName]]} continue
  set inst [port_register $bterm]
  if {$inst eq "" || [$inst getGroup] eq "NULL"} { lappend untraced [$bterm getName]; continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  dict lappend bands [[$inst getGroup] getName] [list [um [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
}
if {[llength $untraced]} { error "port registers: no register in a port band for [lrange $untraced 0 3]" }

set moved 0
set worst 0.0
dict for {name members} $bands {
  set region [[$block findGroup $name] getRegion]
  # the rows of the band's boxes, each with its edge and the depth left after the row-end cell
  array unset fill
  array unset edge_x
  array unset row_depth
  set west 0
  foreach boundary [$region getBoundaries] {
    set x1 [um [$boundary xMin]]; set x2 [um [$boundary xMax]]
    if {abs($x1 - $core_llx) < 1e-3} { set west 1 }
    set first [expr {int(ceil(([um [$boundary yMin]] - $core_lly) / $row_height - 1e-6))}]
    set last [expr {int(floor(([um [$boundary yMax]] - $core_lly) / $row_height + 1e-6)) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
      set fill($row) 0.0
      set edge_x($row) [expr {abs($x1 - $core_llx) < 1e-3 ? $x1 : $x2}]
      set row_depth($row) [expr {$x2 - $x1 - $endcap}]
    }
  }
  set rows [lsort -integer [array names fill]]
  set first_row [lindex $rows 0]
  set last_row [lindex $rows end]
  # pins in order along the edge; unique instances (two ports never share a register)
  set seen [dict create]
  foreach member [lsort -real -index 0 $members] {
    lassign $member pin_y inst
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set width [um [[$inst getMaster] getWidth]]
    set target [expr {int(floor(($pin_y - $core_lly) / $row_height))}]
    set chosen ""
    for {set step 0} {$step <= $last_row - $first_row} {incr step} {
      foreach row [list [expr {$target - $step}] [expr {$target + $step}]] {
        if {![info exists fill($row)]} continue
        if {$fill($row) + $width <= $row_depth($row) * $port_band_fill + 1e-6} { set chosen $row; break }
      }
      if {$chosen ne ""} break
    }
    if {$chosen eq ""} { error "port registers: band $name is full" }
    set offset [expr {ceil(($endcap + $fill($chosen)) / $site_width - 1e-6) * $site_width}]
    set x [expr {$west ? $edge_x($chosen) + $offset : $edge_x($chosen) - $offset - $width}]
    set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
    set y [expr {$core_lly + $chosen * $row_height}]
    set fill($chosen) [expr {$offset - $endcap + $width}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setOrient [expr {$chosen % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    set worst [expr {max($worst, abs($y + $row_height / 2 - $pin_y))}]
    incr moved
  }
}
puts [format "port registers: %d registers beside their pins, at most %.2f um from the pin along the edge" $moved $worst]
