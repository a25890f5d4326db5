# bad input for the port register reach
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" || ![string match ports_* [[$inst getGroup] getName]]} continue
  set location [$inst getLocation]
  if {$moved == 0} {
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + [ord::microns_to_dbu 20.25]}]
  } else {
    $inst setLocation [ord::microns_to_dbu 70.0] [lindex $location 1]
  }
  if {[incr moved] == 2} break
}
if {$moved < 2} { error "port register tamper: no port band registers found" }
