if {![info exists results_dir]} { source [file join [file dirname [file dirname [info script]]] load.tcl] }

set before [setting ECO_PATHS_BEFORE ""]
if {$before ne ""} {
  read_timing
  read_db $before
  set_wire_values
  read_constraints 1
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
}

set through {}
if {$before eq ""} {
  set channel [open [file join $results_dir eco_spares.txt]]
  while {[gets $channel line] >= 0} { lappend through [lindex $line 2] [get_pins [lindex $line 2]/Y] }
  close $channel
}
set channel [open [file join $results_dir eco_nets.txt]]
while {[gets $channel line] >= 0} {
  lassign $line name kind
  if {$kind eq "new" || [string match ${spare_prefix}*_low $name]} continue
  lappend through $name [get_nets $name]
}
close $channel

set report [open [file join $reports_dir [expr {$before eq "" ? "6_final.eco_paths.rpt" : "6_final.eco_paths_before.rpt"}]] w]
set failed 0
foreach {name object} $through {
  foreach scene {func_slow func_fast} {
    foreach side {max min} {
      set paths [find_timing_paths -through $object -path_delay $side -scene $scene -group_path_count 1]
      if {![llength $paths]} {
        puts $report "$name $scene $side no path"
        incr failed
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set line [format "%-18s %-10s %-3s slack %7.1f ps  %s -> %s" $name $scene $side $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $report $line
      puts $line
      if {$slack < 0} { incr failed }
    }
  }
}
close $report
if {$failed} { error "eco: $failed paths through the change fail or are missing, see the paths report" }
