source [file join [file dirname [info script]] load.tcl]

load_database 3_place
set_wire_values
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked well before the
# registers that they talk to. Their clock pins are taken off before the tree is built
# and hung on the leaf net of the nearest register that shared their clock net.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set partners {}
    foreach other [$net getITerms] {
      if {[string match SDF* [[[$other getInst] getMaster] getName]]} { lappend partners [$other getInst] }
    }
    lappend macro_pins [list $iterm $partners]
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
foreach item $macro_pins {
  lassign $item iterm partners
  set macro [$iterm getInst]
  set nearest ""
  foreach flop $partners {
    if {$nearest eq "" || [distance $macro $flop] < [distance $macro $nearest]} { set nearest $flop }
  }
  if {$nearest eq ""} { error "cts: [$macro getName] shares its clock net with no register" }
  $iterm connect [[$nearest findITerm CLK] getNet]
}
puts "cts: [llength $macro_pins] macro clock pins on the register tree"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > [file join $reports_dir 4_cts.skew.rpt]

# port budgets count from the tree's mean arrival, so the constraints are read again
read_constraints 1
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 >> [file join $reports_dir 4_cts.skew.rpt]
write_db [file join $results_dir 4_cts.odb]
