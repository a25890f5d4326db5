source [file join [file dirname [file dirname [info script]]] load.tcl]

set database [setting TIME_DATABASE ""]
set wires [setting TIME_WIRES extract]
set out [setting TIME_OUT [file join $reports_dir paths_666]]
file mkdir [file dirname $out]

read_timing
read_db $database
set_wire_values
# before the tree the clocks are ideal
read_constraints [expr {$wires eq "extract"}]
if {$wires eq "extract"} {
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

# every endpoint within 40 ps of the worst, or failing
set channel [open $out.endpoints w]
foreach scene {func_slow shift_slow} {
  set worst [lindex [clock_slack $link_clock $scene max] 0]
  set paths [find_timing_paths -path_group $link_clock -path_delay max -scene $scene \
    -group_path_count 200000 -endpoint_path_count 1 -slack_max [expr {max(0.0, $worst + 40.0)}]]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [format "%s %.1f %s %s" $scene [get_property $path slack] $start $end]
  }
}
close $channel
report_checks -path_group $link_clock -path_delay max -scene func_slow -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 -fields {fanout cap slew} -format full_clock_expanded \
  > $out.paths.rpt
set summary [open $out.summary w]
foreach scene [lmap item [sta::scenes] { $item name }] {
  foreach clock [list $link_clock $fabric_clock] {
    foreach side {max min} {
      lassign [clock_slack $clock $scene $side] worst total count
      if {$worst eq ""} { set worst nan }
      puts $summary [format "%-10s %-9s %-4s WNS %8.1f TNS %10.1f failing %d" $scene $clock $side $worst $total $count]
    }
  }
}
# the crossing and reset bounds, which the timer keeps in a group of their own
foreach scene {func_slow func_fast} {
  foreach {label from to} [list fab_to_link [get_clocks $fabric_clock] [get_clocks $link_clock] \
                                link_to_fab [get_clocks $link_clock] [get_clocks $fabric_clock]] {
    set worst nan
    foreach path [find_timing_paths -from $from -to $to -path_delay max -scene $scene] { set worst [get_property $path slack] }
    puts $summary [format "%-10s %-11s max WNS %8.1f" $scene $label $worst]
  }
  foreach port {rst_link_n rst_fab_n} {
    set worst nan
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -scene $scene] { set worst [get_property $path slack] }
    puts $summary [format "%-10s %-11s max WNS %8.1f" $scene $port $worst]
  }
}
close $summary
puts "wrote $out.endpoints"
