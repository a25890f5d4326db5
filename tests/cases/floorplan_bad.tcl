# Turns one replay bank away from its channel and moves a west flit pin to the east edge.
# The floorplan check must fail on both.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_replay*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    break
  }
}
set die [$block getDieArea]
place_pin -pin_name {w_ds_flit[0]} -layer M4 -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yCenter]]]
