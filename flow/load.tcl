source [file join [file dirname [info script]] settings.tcl]

proc macro_lef {name} { file join $::memory_views lef $name.lef }
proc macro_lib {name} { file join $::memory_views lib $name.lib }

proc cell_libs {corner} {
  set found {}
  set code $::corner_libs($corner)
  foreach vt $::vt_flavours {
    set tag [string map {L LVT R RVT SL SLVT} $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend found {*}[glob [file join $::platform_dir lib NLDM asap7sc7p5t_${group}_${tag}_${code}_nldm_${date}.lib*]]
    }
  }
  return $found
}

proc read_views {} {
  read_lef [file join $::platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt $::vt_flavours {
    read_lef [file join $::platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach name $::macro_names { read_lef [macro_lef $name] }
}

# Each mode is timed at both corners. The macros have one typical view, which serves both.
proc scene_libs {corner} {
  concat [cell_libs $corner] [lmap name $::macro_names { macro_lib $name }]
}

proc read_timing {} {
  foreach corner $::corner_names {
    foreach lib [cell_libs $corner] { read_liberty $lib }
  }
  foreach name $::macro_names { read_liberty [macro_lib $name] }
}

proc load_database {stage} {
  read_timing
  read_db [file join $::results_dir $stage.odb]
}

proc set_wire_values {} {
  source [file join $::platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Shift mode times the paths between the two clocks, which functional mode bounds by
# set_max_delay alone, so both modes are repaired together. In functional mode scan_en is
# left free, so that shift paths also get hold repair at the functional period.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc -mode func $::sdc_file
  unset_case_analysis [get_ports $::scan_enable_port]
  read_sdc -mode shift $::shift_sdc_file
  if {![info exists ::scenes_defined]} {
    foreach mode {func shift} {
      foreach corner $::corner_names {
        define_scene ${mode}_$corner -mode $mode -liberty [scene_libs $corner]
      }
    }
    set ::scenes_defined 1
  }
  if {$tree_built} { set_propagated_clock [all_clocks] }
}

proc clock_slack {clock scene side} {
  set worst ""
  foreach path [find_timing_paths -path_group $clock -path_delay $side -scene $scene -group_path_count 1] {
    set worst [get_property $path slack]
  }
  set paths [find_timing_paths -path_group $clock -path_delay $side -scene $scene \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths { set total [expr {$total + [get_property $path slack]}] }
  list $worst $total [llength $paths]
}

proc report_stage {stage} {
  set file [file join $::reports_dir $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  set channel [open [file join $::reports_dir $stage.summary.rpt] w]
  foreach scene [lmap item [sta::scenes] { $item name }] {
    foreach clock [list $::link_clock $::fabric_clock] {
      foreach side {max min} {
        lassign [clock_slack $clock $scene $side] worst total count
        if {$worst eq ""} { set worst nan }
        set line [format "%-10s %-9s %-4s WNS %8.1f TNS %10.1f failing %d" $scene $clock $side $worst $total $count]
        puts $channel $line
        puts $line
      }
    }
  }
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set line [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
  puts $channel $line
  puts $line
  close $channel
}
