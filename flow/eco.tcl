source [file join [file dirname [info script]] load.tcl]

load_database 5_route
set_wire_values
read_constraints 1
set_dont_use $dont_use
set block [ord::get_db_block]
set rules [file join $platform_dir rcx_patterns.rules]

proc net_shapes {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pins [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_eco_before
set before [net_shapes]

# repair on the routed wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
detailed_placement

# wires of every net whose pins changed or moved are taken up and routed again
set touched 0
dict for {name pins} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set now [lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
  }]]
  if {$now ne $pins} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires of $touched nets taken up"
global_route -end_incremental
detailed_route -output_drc [file join $reports_dir 5_eco_drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_eco
write_db [file join $results_dir 5_eco.odb]
