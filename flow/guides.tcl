# port register bands
set block [ord::get_db_block]
foreach group_setting $port_register_groups {
  lassign $group_setting pattern edge lane
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend members $inst }
  }
  if {![llength $members]} { error "guides: no register matches $pattern" }
  if {$lane eq "down"} {
    set y1 $lane_bottom
    set y2 $lane_middle
  } else {
    set y1 $lane_middle
    set y2 $lane_top
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set depth [expr {ceil($area / $port_register_density / ($y2 - $y1) / $site_width) * $site_width}]
  if {$edge eq "west"} {
    set x1 $core_llx
    set x2 [expr {$core_llx + $depth}]
  } else {
    set x1 [expr {$core_urx - $depth}]
    set x2 $core_urx
  }
  set name "ports_[string map {. _ * {}} $pattern]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "guides: %d registers of %s within %.1f to %.1f um, %.1f to %.1f um" \
    [llength $members] $pattern $x1 $x2 $y1 $y2]
}
