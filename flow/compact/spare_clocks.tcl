# spare flops on the link clock
# The clock pin moves to the clk_link net ahead of the tree, which then hangs it on an ungated
# leaf. The chains are stitched before the spares are placed, so no spare joins a chain.
set block [ord::get_db_block]
set clock_port [$block findBTerm $link_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "spare clocks: no net on port $link_clock" }
set clock_net [$clock_port getNet]
set clocked 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { error "spare clocks: [$inst getName] has no CLK pin" }
  # the tie net is kept from repair, and must be released for the change
  set tie_net [$pin getNet]
  if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
    $pin disconnect
    $tie_net setDoNotTouch 1
  }
  $pin connect $clock_net
  incr clocked
}
if {!$clocked} { error "spare clocks: no spare flop matches ${spare_prefix}*" }
puts "spare clocks: $clocked spare flops on [$clock_net getName]"
