set out [open $::env(MEMORY_OUT) w]
proc emit {args} { puts $::out [join $args \t]; flush $::out }

# libraries and layout
foreach lib $::env(MEMORY_LIBS) { read_liberty $lib }
foreach lef $::env(MEMORY_LEFS) { read_lef $lef }
read_def $::env(MEMORY_DEF)
read_spef $::env(MEMORY_SPEF)

# constraints of the mode, read from the project's root with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MEMORY_MODE)
set ::env(SIGNOFF_CORNER) $::env(MEMORY_CORNER)
set here [pwd]
cd $::env(MEMORY_ROOT)
foreach sdc $::env(MEMORY_SDCS) { source $sdc }
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation

# The SDC asks for clock arrivals before the parasitics are final, so the timer keeps each
# net's reduced model from that point. Reading the parasitics again brings every net back.
read_spef $::env(MEMORY_SPEF)

# memory pins by cell and port, as the view's related pins give them
set pin_file [open $::env(MEMORY_PINS)]
set groups {}
while {[gets $pin_file line] >= 0} {
  lassign [split $line \t] cell pin direction port
  dict lappend groups $cell $pin $direction $port
}
close $pin_file

# memory instances, and their pins by cell, port and direction
set totals {}
set constants {}
set open {}
set instances {}
set class_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![dict exists $groups $master]} { error "memory $master of [$inst getName] has no view" }
}
foreach cell [dict keys $groups] {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
  if {![llength $cells]} continue
  dict set instances $cell $cells
  set names {}
  foreach {pin direction port} [dict get $groups $cell] { dict set names $pin [list $direction $port] }
  foreach pin [get_pins -of_objects $cells] {
    set name [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
    if {![dict exists $names $name]} { error "pin [get_full_name $pin] is not in the view of $cell" }
    lassign [dict get $names $name] direction port
    dict lappend class_pins "$cell $port $direction" $pin
    set key "$cell $port $name $direction"
    dict incr totals $key
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict incr constants $key }
    if {$direction eq "output"} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
      set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
      if {![llength $loads] && ![llength $ports]} { dict incr open $key }
    }
  }
}

# pin groups held constant in this mode, or left without fanout
dict for {key total} $totals {
  set constant [expr {[dict exists $constants $key] ? [dict get $constants $key] : 0}]
  set unloaded [expr {[dict exists $open $key] ? [dict get $open $key] : 0}]
  emit pin_group {*}$key $total $constant $unloaded
}

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

proc kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set cell [get_cells -of_objects $pin]
  if {[dict exists $::groups [get_property $cell ref_name]]} { return memory }
  if {[dict exists $::registers [get_full_name $cell]]} { return register }
  return other
}

proc class_pins {cell port direction} {
  if {![dict exists $::class_pins "$cell $port $direction"]} { return {} }
  return [dict get $::class_pins "$cell $port $direction"]
}

proc worst_of {paths} {
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc path_line {run cell port class delay paths} {
  set counts {}
  set pin_counts {}
  foreach path $paths {
    set start [kind [get_property $path startpoint]]
    set end [kind [get_property $path endpoint]]
    dict incr counts $start-$end
    set memory_pin [get_property $path [expr {$class eq "read" ? "startpoint" : "endpoint"}]]
    dict incr pin_counts [regsub {\[[0-9]+\]$} [get_property $memory_pin lib_pin_name] {}]
  }
  set worst [worst_of $paths]
  if {$worst eq ""} {
    emit class $run $cell $port $class $delay 0 {} {} {} {} {} {}
    return
  }
  emit class $run $cell $port $class $delay [llength $paths] [format %.4f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [format %.4f [expr {[$worst data_arrival_time] * 1e12}]] $counts $pin_counts
  return $worst
}

proc time_classes {run detail} {
  foreach cell [dict keys $::instances] {
    foreach port [lsort -unique [lmap {pin direction port} [dict get $::groups $cell] { set port }]] {
      set outputs [class_pins $cell $port output]
      set inputs [class_pins $cell $port input]
      foreach delay {max min} {
        if {[llength $outputs]} {
          set paths [find_timing_paths -from [dict get $::instances $cell] \
                       -through $outputs -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
          set worst [path_line $run $cell $port read $delay $paths]
          if {$detail} { detail $run $cell $port read $delay $worst $paths }
        }
        if {[llength $inputs]} {
          set paths [find_timing_paths -to $inputs -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                       -unique_paths_to_endpoint]
          set worst [path_line $run $cell $port input $delay $paths]
          if {$detail} { detail $run $cell $port input $delay $worst $paths }
        }
      }
    }
  }
}

# The worst path of a class, reported in full for its clock arrivals, slews and loads, and the
# worst slack at every endpoint that the class reaches, from any startpoint.
proc detail {run cell port class delay worst paths} {
  if {$worst eq ""} return
  # every path end is read before the next search, which frees them
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set ends {}
  foreach path $paths { lappend ends [get_property $path endpoint] }
  set file [file join $::env(MEMORY_DETAIL) "$run.$cell.$port.$class.$delay.json"]
  sta::redirect_file_begin $file
  report_checks -through $start -to $end -path_delay $delay -format json -fields {slew cap input_pins} -digits 4
  sta::redirect_file_end
  emit detail $run $cell $port $class $delay $file
  foreach path [find_timing_paths -to $ends -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    emit endpoint $run $cell $port $class $delay [get_full_name [get_property $path endpoint]] \
      [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
  }
}

# runs: the constraints' own derates, then each set of memory derates
set runs {}
set run_file [open $::env(MEMORY_RUNS)]
while {[gets $run_file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    run { lappend runs [lindex $fields 1] [lindex $fields 2] {} }
    derate {
      lassign [lrange $fields 1 end] cell delay_early delay_late check_early check_late
      foreach value [list $delay_early $delay_late $check_early $check_late] {
        if {![string is double -strict $value] || $value < 0} { error "derate $value of $cell is not a number of 0 or more" }
      }
      lset runs end [concat [lindex $runs end] [list [list $cell $delay_early $delay_late $check_early $check_late]]]
    }
    default { error "runs file: cannot read '$line'" }
  }
}
close $run_file

foreach {run detail derates} $runs {
  # each run starts from the constraints' memory derates
  foreach cell [dict keys $instances] {
    set cells [get_lib_cells */$cell]
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
    set_timing_derate -early -cell_check 1.10 $cells
    set_timing_derate -late -cell_check 1.10 $cells
  }
  foreach derate $derates {
    lassign $derate cell delay_early delay_late check_early check_late
    set cells [get_lib_cells */$cell]
    set_timing_derate -early -cell_delay $delay_early $cells
    set_timing_derate -late -cell_delay $delay_late $cells
    set_timing_derate -early -cell_check $check_early $cells
    set_timing_derate -late -cell_check $check_late $cells
  }
  if {$detail} {
    emit whole $run setup [format %.4f [worst_slack -max]]
    emit whole $run hold [format %.4f [worst_slack -min]]
  }
  time_classes $run $detail
}
emit end
close $out
