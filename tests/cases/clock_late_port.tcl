# deliberate bad input for the clock report: three buffers between the clock and one west input
# port register, which puts it far from the mean arrival
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match {u_ds.s1_flit*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} { set flop $inst; break }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
foreach index {1 2 3} {
  set buffer [odb::dbInst_create $block $master late_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
