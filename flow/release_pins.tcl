# Release 1.0's pins are those handed to chip integration, so a new layout of the release
# takes every pin from its list and leaves none to the pin placer.
set channel [open $release_pin_list]
set lines [split [read $channel] "\n"]
close $channel

set tech [[ord::get_db] getTech]
set shapes [dict create]
set scale ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    units {
      set scale [expr {double([$block getDefUnits]) / [lindex $words 1]}]
    }
    die {
      set die [$block getDieArea]
      set listed [lmap value [lrange $words 1 4] { expr {round($value * $scale)} }]
      if {$listed ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        error "release pins: die $listed of $release_pin_list differs from the floorplan's"
      }
    }
    pin {
      dict set shapes [lindex $words 1] [lrange $words 2 6]
    }
  }
}
if {$scale eq "" || [dict size $shapes] == 0} { error "release pins: no units or pins in $release_pin_list" }

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} { error "release pins: port $name is not in $release_pin_list" }
  lassign [dict get $shapes $name] layer x1 y1 x2 y2
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] \
    [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
  $bpin setPlacementStatus PLACED
  dict unset shapes $name
  incr placed
}
if {[dict size $shapes]} { error "release pins: the design lacks listed ports: [lrange [dict keys $shapes] 0 4]" }
puts "release pins: $placed pins placed from $release_pin_list"
