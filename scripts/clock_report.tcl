source [file join [file dirname [file dirname [info script]]] flow load.tcl]

set corner [setting CLOCK_CORNER slow]
set corner_names [list $corner]
set port_skew_limit 30.0
set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr ::failures }
}

if {[catch {
  read_timing
  read_db $::env(CLOCK_DATABASE)
  if {[info exists ::env(CHECK_TAMPER)]} { source $::env(CHECK_TAMPER) }
  set_wire_values
  read_constraints 1
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set code $corner_libs($corner)
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[lindex [split [get_full_name $pin] /] end] in $macro_clock_pins} { lappend macro_pins $pin }
    }
  }

  foreach clock [list $link_clock $fabric_clock] {
    set registers {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
      dict set registers [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
    }
    set macros {}
    if {$clock eq $link_clock} {
      foreach pin $macro_pins { lappend macros [get_property $pin arrival_max_rise] }
      if {![llength $macros]} { error "no macro clock pins on $clock" }
    }
    if {![dict size $registers]} { error "no registers on $clock" }
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock %s %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $clock $code [llength $values] $low $high $mean [expr {$high - $low}]]
    if {[llength $macros]} {
      set far [tcl::mathfunc::max {*}[lmap value $macros { expr {abs($value - $mean)} }]]
      puts [format "clock %s %s: %d macro clock pins, %.1f to %.1f ps, farthest %.1f ps from the register mean" \
        $clock $code [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] $far]
    }
    if {$clock ne $link_clock} continue

    # port registers of the four flit buses
    foreach group $port_register_groups {
      set pattern [lindex $group 0]
      set offsets {}
      dict for {name arrival} $registers {
        if {[string match $pattern $name]} { lappend offsets [expr {$arrival - $mean}] }
      }
      if {![llength $offsets]} { error "no port registers match $pattern" }
      set far [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
      verdict [expr {$far <= $port_skew_limit}] [format "port registers %-10s %s: %d, %.1f to %+.1f ps from the mean, farthest %.1f ps (limit %.0f)" \
        $pattern $code [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $far $port_skew_limit]
    }
  }
} message]} {
  puts "FAIL clock report could not run: $message"
  exit 1
}
puts "$failures failed"
exit [expr {$failures > 0}]
