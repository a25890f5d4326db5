# patch gates onto spare cells
source [file join [file dirname [file dirname [info script]]] load.tcl]

set patch [setting ECO_GATES ""]
set start [setting ECO_START ""]
read_timing
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

proc origin {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name is not in the database" }
  return $net
}

# a spare is free while every input is still on its cluster's tie net
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match ${::spare_prefix}*_low [$net getName]]} { return 0 }
  }
  return 1
}

# kept nets (the tie nets) are released for the edit and kept again after it
proc rewire {iterm net} {
  set old [$iterm getNet]
  set kept {}
  foreach item [list $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} { $item setDoNotTouch 0; lappend kept $item }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach item $kept { $item setDoNotTouch 1 }
}

set gates {}
set channel [open $patch]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [regexp -all -inline {\S+} $line]
  set inputs {}
  set loads {}
  set output ""
  foreach word [lrange $words 3 end] {
    if {$output eq "" && [regexp {^(\w+)=(\S+)$} $word -> pin net]} {
      lappend inputs $pin $net
    } elseif {$output eq ""} {
      set output $word
    } elseif {[regexp {^(.*)/(\w+)=(\S+)$} $word -> load_inst load_pin old_net]} {
      lappend loads [list $load_inst $load_pin $old_net]
    } else {
      error "eco: cannot read load $word in: $line"
    }
  }
  if {$output eq "" || [llength $inputs] == 0} { error "eco: cannot read patch line: $line" }
  lappend gates [list {*}[lrange $words 0 2] $inputs $output $loads]
}
close $channel

# each changed net is new, lost pins or only gained pins; outputs of earlier gates may be inputs
set used {}
set changed {}
set outputs {}
proc mark {name kind} {
  if {![dict exists $::changed $name] || $kind in {new lost}} { dict set ::changed $name $kind }
}
set spares_out [open [file join $results_dir eco_spares.txt] w]
foreach gate $gates {
  lassign $gate name cell anchor inputs output loads
  set anchor_inst [$block findInst $anchor]
  if {$anchor_inst eq "NULL"} { error "eco: anchor $anchor of $name is not in the database" }
  lassign [origin $anchor_inst] ax ay

  # nearest free spare of the gate's kind, by the distance between the cells' origins
  set best ""
  set best_distance 1e9
  set master_name ${cell}_ASAP7_75t_$spare_vt
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set inst_name [$inst getName]
    if {![string match ${spare_prefix}* $inst_name] || $inst_name in $used || ![is_free $inst]} continue
    lassign [origin $inst] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$distance < $best_distance - 1e-6 || (abs($distance - $best_distance) < 1e-6 && $inst_name < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare $cell for $name" }
  lappend used [$best getName]
  $best setDoNotTouch 0

  foreach {pin net_name} $inputs {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
    mark [[$iterm getNet] getName] lost
    if {$net_name in $outputs} {
      set net [$block findNet $net_name]
    } else {
      set net [find_net $net_name]
      mark $net_name gained
    }
    rewire $iterm $net
  }

  if {[$block findNet $output] ne "NULL"} { error "eco: output net $output of $name is in the database already" }
  set out_net [odb::dbNet_create $block $output]
  rewire [$best findITerm Y] $out_net
  lappend outputs $output
  mark $output new

  foreach load $loads {
    lassign $load load_inst load_pin old_net
    set inst [$block findInst $load_inst]
    if {$inst eq "NULL"} { error "eco: load cell $load_inst is not in the database" }
    set iterm [$inst findITerm $load_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: load pin $load_inst/$load_pin is not connected" }
    if {[[$iterm getNet] getName] ne $old_net} {
      error "eco: load pin $load_inst/$load_pin is on [[$iterm getNet] getName], not $old_net"
    }
    mark $old_net lost
    rewire $iterm $out_net
  }
  $best setDoNotTouch 1

  lassign [origin $best] x y
  puts $spares_out [format "%s %s %s %.3f %.3f %.1f" $name $cell [$best getName] $x $y $best_distance]
  puts [format "eco: %-18s %-8s -> %-12s %5.1f um from %s" $name $cell [$best getName] $best_distance $anchor]
}
close $spares_out

# every net whose pins changed, with one driver and a load, except a tie net left without loads
set nets_out [open [file join $results_dir eco_nets.txt] w]
foreach net_name [lsort [dict keys $changed]] {
  set net [find_net $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match ${spare_prefix}*_low $net_name])} {
    error "eco: net $net_name has $drivers drivers and $loads loads"
  }
  puts $nets_out "$net_name [dict get $changed $net_name]"
}
close $nets_out
puts "eco: [llength $used] spares used, [dict size $changed] nets changed"

write_db [file join $results_dir 1_connect.odb]
write_def [file join $results_dir 1_connect.def]
