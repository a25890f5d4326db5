# offsets from the mean link latency, at SS where the port budgets are tightest
set latencies {}
foreach pin [get_pins -of_objects [all_registers -clock $link_clock -edge_triggered] -filter "is_register_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  dict set latencies [get_full_name $cell] [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set channel [open [file join $reports_dir clock_latency.rpt] a]
foreach group [concat [lmap item $port_register_groups { lindex $item 0 }] [list *u_macro]] {
  set worst 0.0
  set count 0
  dict for {name latency} $latencies {
    if {![string match $group $name]} continue
    set worst [expr {max($worst, abs($latency - $mean))}]
    incr count
  }
  set line [format "clock: %-12s %5d registers, mean of all %.1f ps, farthest %.1f ps from it" $group $count $mean $worst]
  puts $line
  puts $channel $line
}
close $channel
