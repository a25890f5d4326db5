source [file join [file dirname [info script]] .. flow load.tcl]

set failures 0
proc verdict {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}
# the net that a net carries through buffers and inverter pairs, as repair adds them
proc source_net {net} {
  set inverted 0
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} break
    if {[string match *INV $kind]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  expr {$inverted ? "inverted" : $net}
}

proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

if {[catch {
  read_db $::env(CHECK_DATABASE)
  if {[info exists ::env(CHECK_TAMPER)]} { source $::env(CHECK_TAMPER) }
  set block [ord::get_db_block]
  lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury
  set frozen_width $core_width
  set frozen_height $core_height
  set core_width [expr {$core_urx - $core_llx}]
  set core_height [expr {$core_ury - $core_lly}]
  set core_area [expr {$core_width * $core_height}]
  lassign [box_um [$block getDieArea]] die_llx die_lly die_urx die_ury

  # outline: the frozen core and die
  set die_width [expr {$die_urx - $die_llx}]
  set die_height [expr {$die_ury - $die_lly}]
  verdict outline [expr {abs($core_width - $frozen_width) < 1e-3 && abs($core_height - $frozen_height) < 1e-3
    && abs($die_width - $frozen_width - 2 * $core_margin) < 1e-3 && abs($die_height - $frozen_height - 2 * $core_margin) < 1e-3}] \
    [format "core %.3f x %.3f um (frozen %.3f x %.3f), die %.3f x %.3f um, height / width %.3f" \
      $core_width $core_height $frozen_width $frozen_height $die_width $die_height [expr {$die_height / $die_width}]]

  # starting utilization, from the synthesized netlist
  set netlist_area 0.0
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $line -> cell]} {
      set master [[ord::get_db] findMaster $cell]
      if {$master ne "NULL"} {
        set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $channel
  set start [expr {$netlist_area / $core_area}]
  verdict utilization [expr {abs($start - $target_utilization) < 0.01}] [format "netlist %.1f um2 over core %.1f um2 is %.3f" $netlist_area $core_area $start]

  # macros: grid, orientation, bands
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
  }
  set off_grid {}
  set wrong {}
  set replay_top 0
  set log_bottom $core_ury
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set name [$inst getName]
    set orientation [$inst getOrient]
    set steps_x [expr {($x1 - $core_llx) / $site_width}]
    set steps_y [expr {($y1 - $core_lly) / $row_height}]
    if {abs($steps_x - round($steps_x)) > 1e-3 || abs($steps_y - round($steps_y)) > 1e-3} { lappend off_grid $name }
    if {[string match $replay_pattern $name]} {
      set indices [regexp -all -inline {\d+} [string range $name [string length [string trimright $replay_pattern *]] end]]
      lassign $indices slice bank
      set group_width [expr {$core_width / 5.0}]
      set centre [expr {($x1 + $x2) / 2 - $core_llx}]
      set expected [expr {$bank % 2 ? "R0" : "MY"}]
      if {int($centre / $group_width) != $slice || $orientation ne $expected} { lappend wrong "$name $orientation" }
      set replay_top [expr {max($replay_top, $y2)}]
    } elseif {[string match $log_down_pattern $name] || [string match $log_up_pattern $name]} {
      set west [expr {($x1 + $x2) / 2 < ($core_llx + $core_urx) / 2}]
      if {[string match $log_down_pattern $name] != $west} { lappend wrong "$name on the wrong side" }
      set log_bottom [expr {min($log_bottom, $y1)}]
    }
  }
  verdict macro_grid [expr {![llength $off_grid]}] "[llength $macros] macros, off the placement grid: [lrange $off_grid 0 3]"
  verdict macro_orientation [expr {![llength $wrong]}] "misplaced or turned: [lrange $wrong 0 3]"
  set replay_band [expr {$replay_top - $core_lly}]
  set log_band [expr {$core_ury - $log_bottom}]
  verdict bands [expr {abs($replay_band - $replay_band_height) < 4 && abs($log_band - $log_band_height) < 4}] \
    [format "replay band %.1f um, log band %.1f um" $replay_band $log_band]

  # keep-outs: no cell within the halo of a macro, nor on one
  set boxes [lmap inst $macros { box_um [$inst getBBox] }]
  set intruders {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach box $boxes {
      lassign $box mx1 my1 mx2 my2
      if {$x2 > $mx1 - $macro_halo + 1e-3 && $x1 < $mx2 + $macro_halo - 1e-3 &&
          $y2 > $my1 - $macro_halo + 1e-3 && $y1 < $my2 + $macro_halo - 1e-3} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  verdict keep_out [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro: [lrange $intruders 0 2]"

  # pins: edge, lane and layer
  set lane_bottom [expr {$replay_top + $macro_halo}]
  set lane_top [expr {$log_bottom - $macro_halo}]
  set lane_middle [expr {($lane_bottom + $lane_top) / 2}]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lassign [box_um $box] x1 y1 x2 y2
    set layer [[$box getTechLayer] getName]
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set edge [expr {$x1 <= $die_llx + 1e-3 ? "west" : $x2 >= $die_urx - 1e-3 ? "east" :
                    $y2 >= $die_ury - 1e-3 ? "north" : $y1 <= $die_lly + 1e-3 ? "south" : "inside"}]
    switch -glob -- $name {
      w_ds_* { set want [list west $lane_bottom $lane_middle $flit_layers] }
      w_us_* { set want [list west $lane_middle $lane_top $flit_layers] }
      e_ds_* { set want [list east $lane_bottom $lane_middle $flit_layers] }
      e_us_* { set want [list east $lane_middle $lane_top $flit_layers] }
      ahb_* - irq - clk_fab - rst_fab_n { set want [list north $die_lly $die_ury $edge_layers] }
      default { set want [list south $die_lly $die_ury $edge_layers] }
    }
    lassign $want want_edge low high layers
    if {$edge ne $want_edge || $y < $low - 1e-3 || $y > $high + 1e-3 || $layer ni $layers} {
      lappend misplaced "$name $edge $layer"
    }
  }
  verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge, lane or layers: [lrange $misplaced 0 2]"

  # port registers beside their pins, where the settings give a reach (compact derivative)
  if {[info exists port_register_reach]} {
    source $port_register_trace
    set far {}
    set worst 0.0
    set worst_manhattan 0.0
    set traced 0
    foreach bterm [$block getBTerms] {
      if {![regexp {^[we]_(ds|us)_} [$bterm getName]]} continue
      set inst [port_register $bterm]
      if {$inst eq ""} { lappend far "[$bterm getName] (no register)"; continue }
      lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px1 py1 px2 py2
      lassign [box_um [$inst getBBox]] rx1 ry1 rx2 ry2
      set along [expr {abs(($ry1 + $ry2) / 2 - ($py1 + $py2) / 2)}]
      set px [expr {($px1 + $px2) / 2}]
      set py [expr {($py1 + $py2) / 2}]
      set manhattan [expr {max(0, $rx1 - $px, $px - $rx2) + max(0, $ry1 - $py, $py - $ry2)}]
      set worst [expr {max($worst, $along)}]
      set worst_manhattan [expr {max($worst_manhattan, $manhattan)}]
      incr traced
      if {$along > $port_register_reach + 1e-3} { lappend far [format "%s %.2f um" [$bterm getName] $along] }
      # across the edge the register must lie in its port band, whose depth the settings set
      set inside 0
      if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL"} {
        foreach box [[[$inst getGroup] getRegion] getBoundaries] {
          lassign [box_um $box] bx1 by1 bx2 by2
          if {$rx1 >= $bx1 - 1e-3 && $rx2 <= $bx2 + 1e-3 && $ry1 >= $by1 - 1e-3 && $ry2 <= $by2 + 1e-3} { set inside 1 }
        }
      }
      if {!$inside} { lappend far "[$bterm getName] (register [$inst getName] outside its port band)" }
    }
    verdict port_registers [expr {$traced > 0 && ![llength $far]}] \
      [format "%d flit port registers in their port bands, at most %.2f um from their pins along the edge (reach %.1f um; at most %.2f um Manhattan from pin to register); beyond: %s" \
        $traced $worst $port_register_reach $worst_manhattan [lrange $far 0 2]]
  }

  # routing layers
  set top_layer [[[ord::get_db] getTech] findLayer $max_routing_layer]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high [$bterm getName] }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} { lappend high [$net getName]; break }
    }
  }
  set limit [exec grep -A2 {^\[routing\]} [file join $project_dir signoff fei.limits.toml]]
  regexp {top_layer = "(\w+)"} $limit -> locked_layer
  verdict routing_layers [expr {![llength $high] && $max_routing_layer eq $locked_layer}] \
    "signals up to $max_routing_layer (limit $locked_layer), above it: [lrange $high 0 2]"

  # scan chains
  set chain_file [file join $results_dir scan_chains.txt]
  set channel [open $chain_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set problems {}
  set sizes {}
  set listed {}
  set fabric_chains 0
  set lockup_family [lindex [split $lockup_cell x] 0]
  foreach line $lines {
    set fields [split $line]
    lassign $fields index scan_in scan_out
    set names [lrange $fields 3 end]
    lappend sizes [llength $names]
    set expected [$block findBTerm $scan_in]
    if {$expected eq "NULL"} { lappend problems "chain $index: no port $scan_in"; continue }
    set previous [$expected getNet]
    set fabric 0
    foreach name $names {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} { set inst [$block findInst $name] }
      if {$inst eq "NULL"} { lappend problems "chain $index: no flop $name"; break }
      dict incr listed [$inst getName]
      set si [source_net [[$inst findITerm SI] getNet]]
      if {$si ne $previous} {
        # a lockup latch may stand between the fabric flops and the link flops
        set driver ""
        foreach iterm [$si getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match $lockup_family* [[$driver getMaster] getName]] || [source_net [[$driver findITerm D] getNet]] ne $previous} {
          lappend problems "chain $index: $name does not follow its predecessor"
          break
        }
        incr fabric_chains
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set last [$block findInst [string map {[ \\[ ] \\]} [lindex $names end]]]
    foreach pattern $synchronizer_first_stage {
      if {$last ne "NULL" && [string match $pattern [$last getName]]} { lappend problems "chain $index ends on [$last getName]" }
    }
    if {[source_net [[$block findBTerm $scan_out] getNet]] ne $previous} { lappend problems "chain $index: $scan_out is not driven from its last flop" }
  }
  set scan_flops 0
  foreach inst $cells { if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops } }
  set mean [expr {double([tcl::mathop::+ {*}$sizes]) / [llength $sizes]}]
  set spread [expr {([tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]) / $mean}]
  set lengths [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
  verdict scan_chains [expr {[llength $lines] == $scan_chains && ![llength $problems] && $spread <= 0.01
    && $lengths <= 2 && [dict size $listed] == $scan_flops && $fabric_chains <= 1}] \
    [format "%d chains of %d to %d flops (spread %.2f%%), %d of %d scan flops listed, %d lockup latch; %s" \
      [llength $lines] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [expr {100 * $spread}] \
      [dict size $listed] $scan_flops $fabric_chains [lrange $problems 0 2]]
} message]} {
  puts "FAIL  check could not run: $message"
  exit 1
}

puts "$failures failed"
exit [expr {$failures > 0}]
