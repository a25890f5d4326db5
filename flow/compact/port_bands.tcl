# port register bands in segments of ten rows
# The scaled pins bunch up to 80 in 5 um, more than a band over the whole half lane holds, so
# each segment is as deep as the registers of its own pins need.
source [file join $flow_dir compact port_trace.tcl]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
set endcap [um [[[ord::get_db] findMaster $tap_cell] getWidth]]

# pin centres along the edge for each band's group
set extents [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^[we]_(ds|us)_} [$bterm getName]]} continue
  set inst [port_register $bterm]
  if {$inst eq "" || [$inst getGroup] eq "NULL"} { error "port bands: [$bterm getName] has no register in a port band" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  dict lappend extents [[$inst getGroup] getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {name centres} $extents {
  set group [$block findGroup $name]
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  # segments of ten rows along the edge; each is as deep as the registers of its own pins and its
  # neighbours' need at port_band_fill, and a segment with no pin in it or beside it gets no box
  set width [expr {$area / [llength [$group getInsts]] / $row_height}]
  set segment [expr {10 * $row_height}]
  set counts [dict create]
  foreach centre $centres { dict incr counts [expr {int(floor(($centre - $core_lly) / $segment))}] }
  set first [tcl::mathfunc::min {*}[dict keys $counts]]
  set last [tcl::mathfunc::max {*}[dict keys $counts]]
  set boxes {}
  set capacity 0
  for {set k [expr {$first - 1}]} {$k <= $last + 1} {incr k} {
    set need 0
    foreach n [list [expr {$k - 1}] $k [expr {$k + 1}]] {
      if {[dict exists $counts $n]} { set need [expr {max($need, [dict get $counts $n])}] }
    }
    if {!$need} continue
    set low [expr {max($y1, $core_lly + $k * $segment)}]
    set high [expr {min($y2, $core_lly + ($k + 1) * $segment)}]
    if {$high <= $low} continue
    # registers a row, one more for the rounding of their widths, at port_band_fill of the depth
    set depth [expr {$endcap + (ceil($need / 10.0) + 1) * $width / $port_band_fill}]
    set depth [expr {ceil($depth / $site_width) * $site_width}]
    lappend boxes [list $low $high $depth]
    incr capacity [expr {int(($depth - $endcap) * $port_band_fill / $width) * 10}]
  }
  set west [expr {abs($x1 - $core_llx) < 1e-3}]
  # a region's box cannot be changed, so the region and its group are made anew
  set members [$group getInsts]
  set region_name [$region getName]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $region_name]
  set deepest 0.0
  foreach box $boxes {
    lassign $box low high depth
    set deepest [expr {max($deepest, $depth)}]
    if {$west} { set bx1 $x1; set bx2 [expr {$x1 + $depth}] } else { set bx1 [expr {$x2 - $depth}]; set bx2 $x2 }
    odb::dbBox_create $region [ord::microns_to_dbu $bx1] [ord::microns_to_dbu $low] [ord::microns_to_dbu $bx2] [ord::microns_to_dbu $high]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "port bands: %s in %d segments from %.1f to %.1f um, up to %.1f um deep, room for about %d of %d registers (pins %.1f to %.1f um)" \
    $name [llength $boxes] [lindex $boxes 0 0] [lindex $boxes end 1] $deepest $capacity [llength $members] \
    [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]
  if {$capacity < [llength $members]} { error "port bands: $name has room for $capacity of [llength $members] registers" }
}
