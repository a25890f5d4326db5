# bad input for the floorplan check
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
# drives scan_out[0] from the first flop's output net instead of the last one's
set first [lindex [split [lindex [split [string trim [exec cat [file join $results_dir scan_chains.txt]]] "\n"] 0]] 3]
set first_inst [$block findInst $first]
set port [$block findBTerm {scan_out[0]}]
$port disconnect
$port connect [[$first_inst findITerm QN] getNet]
