# pins from the release 1.0 layout
if {$frozen_pin_def eq "" || ![file readable $frozen_pin_def]} {
  error "frozen pins: no release 1.0 layout to take the pins from ('$frozen_pin_def')"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set channel [open $frozen_pin_def]
set text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} { error "frozen pins: no UNITS in $frozen_pin_def" }
set scale [expr {double([$block getDefUnits]) / $def_units}]
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "frozen pins: no PINS in $frozen_pin_def" }

set shapes [dict create]
foreach entry [split [string map {" ;\n" "\x01"} $section] "\x01"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} continue
  if {[regexp {USE (POWER|GROUND)} $entry]} continue
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]} {
    error "frozen pins: cannot read the shape of $name"
  }
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> px py orient]} {
    error "frozen pins: $name is not placed in $frozen_pin_def"
  }
  if {$orient ne "N"} { error "frozen pins: $name has orientation $orient, which this script does not turn" }
  set name [string map {\\ {}} $name]
  dict set shapes $name [list $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} { error "frozen pins: port $name is not in $frozen_pin_def" }
  lassign [dict get $shapes $name] layer x1 y1 x2 y2
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] \
    [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
  $bpin setPlacementStatus PLACED
  dict unset shapes $name
  incr moved
}
if {[dict size $shapes]} { error "frozen pins: the design lacks ports of release 1.0: [lrange [dict keys $shapes] 0 4]" }
puts "frozen pins: $moved pins take their release 1.0 shapes from $frozen_pin_def"
