source [file join [file dirname [info script]] load.tcl]

load_database 3_eco_route
set_wire_values
read_constraints 1
set block [ord::get_db_block]
set db [ord::get_db]

# the rows that new cells took, as spans of each row
set channel [open [file join $results_dir eco_place_cells.txt]]
set new_cells [split [string trim [read $channel]] \n]
close $channel
set taken {}
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# release fillers go back where no new cell stands, under their own names
set channel [open [file join $results_dir eco_fillers.txt]]
set restored 0
set dropped 0
while {[gets $channel line] >= 0} {
  lassign $line name master x y orient
  set master [$db findMaster $master]
  set width [$master getWidth]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0; break }
    }
  }
  if {!$clear} { incr dropped; continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $channel
puts "eco: $restored release fillers put back, $dropped gave way to new cells"

filler_placement -prefix FILLER_ECO_ $fill_cells
global_connect
check_placement
check_antennas -report_file [file join $reports_dir 6_antenna.rpt]

write_db [file join $results_dir 6_final.odb]
write_def [file join $results_dir 6_final.def]
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] [file join $results_dir 6_final.v]

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results_dir 6_final.spef]
report_stage 6_final
report_clock_skew -digits 1 > [file join $reports_dir 6_final.skew.rpt]
report_design_area

# new clock sinks against the log registers, at the slow corner of functional mode
set new_plain {}
foreach name $new_cells { dict set new_plain [string map {\\ ""} $name] 1 }
set log_latencies {}
set new_latencies {}
foreach pin [get_pins -of_objects [all_registers -clock $link_clock -edge_triggered] -filter "is_register_clock == 1"] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set latency [get_property $pin arrival_max_rise]
  if {[dict exists $new_plain [string map {\\ ""} $name]]} {
    dict set new_latencies $name $latency
  } elseif {[string match u_log_* $name]} {
    lappend log_latencies $latency
  }
}
set log_mean [expr {[tcl::mathop::+ {*}$log_latencies] / [llength $log_latencies]}]
set log_low [tcl::mathfunc::min {*}$log_latencies]
set log_high [tcl::mathfunc::max {*}$log_latencies]
set channel [open [file join $reports_dir 6_final.eco_clock.rpt] w]
set line [format "log registers: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" \
  [llength $log_latencies] $log_low $log_high $log_mean]
puts $channel $line
puts $line
set worst 0.0
dict for {name latency} $new_latencies {
  set skew [expr {max(abs($latency - $log_low), abs($latency - $log_high))}]
  set worst [expr {max($worst, $skew)}]
  puts $channel [format "%-48s arrival %7.1f ps, %+6.1f ps from the log mean, skew to the log registers at most %.1f ps" \
    $name $latency [expr {$latency - $log_mean}] $skew]
}
set line [format "new sinks: %d, skew to the log registers at most %.1f ps" [dict size $new_latencies] $worst]
puts $channel $line
puts $line
close $channel

# the release's report, with the log registers and the new registers as groups of their own
set new_groups [lsort -unique [lmap name [dict keys $new_latencies] { regsub {\\?\[.*$} $name * }]]
set port_register_groups [concat $port_register_groups [list u_log_*] $new_groups]
source [file join $flow_dir clock_report.tcl]
