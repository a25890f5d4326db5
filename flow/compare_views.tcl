source [file join [file dirname [info script]] load.tcl]

# one corner and one side in the session: the flat layout or its timing model
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set view_dir [file normalize $::env(VIEW_DIR)]
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $top}]

if {$side eq "flat"} {
  set corner_libs(view) $corner
  foreach lib [scene_libs view] { read_liberty $lib }
  read_db [file join $results_dir 6_final.odb]
  set_wire_values
} else {
  read_liberty [file join $view_dir ${view_name}_$corner.lib]

  # the model as the one instance of a top with the block's own ports
  set declarations {}
  set channel [open [file join $view_dir $view_name.v]]
  while {[gets $channel line] >= 0 && ![regexp {^\s*wire\s} $line]} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations $name $line
    }
  }
  close $channel
  set wrapper [file join $view_dir compare_model.v]
  set channel [open $wrapper w]
  puts $channel "module ${top}_model ([join [dict keys $declarations] {, }]);"
  puts $channel [join [dict values $declarations] \n]
  puts $channel "  $top u_$top ([join [lmap name [dict keys $declarations] { string cat . $name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_model
}

# Both sides get the same bare constraints: ideal input slew, zero port delays and no
# uncertainty, so that each slack reads as a setup, hold or clock to output figure. The
# clocks, derates and port exceptions are the block's own, and a top applies the derates
# to the model's arcs as well.
set channel [open $sdc_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^create_clock |^set_timing_derate -(early|late) -(cell|net)_delay [0-9.]+$|^set_false_path -hold -from \[get_ports} $line]} {
    eval $line
  }
}
close $channel
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $scan_enable_port]
set_load 4 [all_outputs]

set clock_ports [list $link_clock $fabric_clock]
set signal_ports [lmap port [get_ports *] {
  if {[get_full_name $port] in [concat $clock_ports $scan_enable_port]} continue
  if {[get_property $port direction] ni {input output}} continue
  set port
}]
foreach port $signal_ports {
  set clock [expr {[string match {ahb_*} [get_full_name $port]] || [get_full_name $port] in {irq rst_fab_n scan_in[15]} ?
                   $fabric_clock : $link_clock}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}
if {$side eq "flat"} { read_spef [file join $results_dir 6_final.spef] }

# setup and hold at each input, latest and earliest clock to output at each output
set figures [file join $view_dir compare_${corner}_$side.txt]
set channel [open $figures w]
foreach port $signal_ports {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set late [find_timing_paths -from $port -path_delay max]
    set early [find_timing_paths -from $port -path_delay min]
  } else {
    set late [find_timing_paths -to $port -path_delay max]
    set early [find_timing_paths -to $port -path_delay min]
  }
  set values {}
  foreach path [list $late $early] kind {late early} {
    if {$path eq ""} {
      lappend values -
      continue
    }
    set slack [get_property $path slack]
    set period [get_property [get_property $path endpoint_clock] period]
    if {$kind eq "late"} {
      lappend values [format %.1f [expr {$period - $slack}]]
    } else {
      lappend values [format %.1f [expr {$direction eq "input" ? -$slack : $slack}]]
    }
  }
  puts $channel [join [list [get_full_name $port] $direction {*}$values]]
}
close $channel
puts "wrote $figures"

# model against the flat layout, by port group, once both sides are measured
if {$side eq "model"} {
  set flat {}
  set channel [open [file join $view_dir compare_${corner}_flat.txt]]
  foreach line [split [string trim [read $channel]] \n] { dict set flat [lindex $line 0] [lrange $line 1 end] }
  close $channel
  set model {}
  set channel [open $figures]
  foreach line [split [string trim [read $channel]] \n] { dict set model [lindex $line 0] [lrange $line 1 end] }
  close $channel
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} { error "the flat layout and the model have other ports" }

  set lines [list [format "%-9s %-6s %-10s %8s %8s %10s  %s" group ports figure flat model difference "largest at"]]
  foreach {group patterns} {
    w_ds_in {w_ds_*} e_us_in {e_us_*} w_us_out {w_us_*} e_ds_out {e_ds_*} mon_out {mon_*}
    ahb_in {ahb_haddr* ahb_hs* ahb_ht* ahb_hw* ahb_hready} ahb_out {ahb_hrdata* ahb_hreadyout ahb_hresp irq}
    scan_in {scan_in*} scan_out {scan_out*} resets {rst_*}
  } {
    set names [concat {*}[lmap pattern $patterns { lsearch -all -inline -glob [dict keys $flat] $pattern }]]
    set direction [lindex [dict get $flat [lindex $names 0]] 0]
    foreach index {1 2} label [expr {$direction eq "input" ? {setup hold} : {output_max output_min}}] {
      set pick [expr {$label eq "output_min" ? "min" : "max"}]
      set worst_flat -
      set worst_model -
      set largest 0.0
      set where -
      foreach name $names {
        set a [lindex [dict get $flat $name] $index]
        set b [lindex [dict get $model $name] $index]
        if {$a eq "-" && $b eq "-"} continue
        if {$a eq "-" || $b eq "-"} {
          set largest missing
          set where "$name only in the [expr {$a eq "-" ? "model" : "flat layout"}]"
          continue
        }
        set worst_flat [expr {$worst_flat eq "-" ? $a : [tcl::mathfunc::$pick $worst_flat $a]}]
        set worst_model [expr {$worst_model eq "-" ? $b : [tcl::mathfunc::$pick $worst_model $b]}]
        if {$largest ne "missing" && abs($b - $a) > abs($largest)} {
          set largest [format %.1f [expr {$b - $a}]]
          set where $name
        }
      }
      lappend lines [format "%-9s %-6d %-10s %8s %8s %10s  %s" $group [llength $names] $label $worst_flat $worst_model $largest $where]
    }
  }
  set channel [open [file join $view_dir compare_$corner.rpt] w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
