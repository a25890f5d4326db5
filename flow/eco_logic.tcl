# Reads the logic patch, whose lines are
#   cell NAME MASTER
#   connect CELL PIN NET
#   rewire INSTANCE PIN NET
# where NET is eco:NAME (a net of the patch), pin:INSTANCE:PIN (the net on a release pin),
# port:NAME or clock:PORT (left for the clock tree).

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind name pin
  switch $kind {
    eco {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::eco_nets $net
      }
    }
    pin {
      set driver [find_instance $name]
      set net [[$driver findITerm $pin] getNet]
      if {[dict exists $::isolate $reference]} { set net [isolated $net $driver] }
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]] }
      set net [isolated [$bterm getNet] ""]
    }
    default { error "eco: net reference $reference" }
  }
  return $net
}

# A release net that new logic reads gets a buffer of its own next to its driver, which
# drives the new loads. The release net then carries one more input pin and no new wire,
# so its own paths keep their timing.
proc isolated {net driver} {
  set name [$net getName]
  if {![dict exists $::eco_isolation $name]} {
    set block [ord::get_db_block]
    set index [dict size $::eco_isolation]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::isolation_buffer] eco_isolation_$index]
    set output [odb::dbNet_create $block eco_isolation_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend ::eco_cells $buffer
    lappend ::eco_nets $output
    dict set ::eco_isolation $name $output
    dict set ::eco_isolation_driver $buffer $driver
  }
  return [dict get $::eco_isolation $name]
}

set eco_cells {}
set eco_flops {}
set eco_nets {}
set eco_isolation {}
set eco_isolation_driver {}
set eco_clocks {}
set eco_rewired {}

set channel [open $::env(ECO_PATCH)]
set lines [split [string trim [read $channel]] \n]
close $channel

# Release nets whose paths have less than isolation_slack to spare at the slow corner, or
# that feed more than one new pin, are read through a buffer. The others take the new pin
# directly. Slack is read before any edit.
set readers {}
foreach line $lines {
  set reference [lindex [split $line] 3]
  if {[string match pin:* $reference]} { dict incr readers $reference }
}
set isolate {}
dict for {reference count} $readers {
  lassign [split $reference :] kind name pin
  set slack [get_property [get_pins [[[find_instance $name] findITerm $pin] getName]] slack_max]
  if {$count > 1 || $slack < $isolation_slack} { dict set isolate $reference 1 }
}

foreach line $lines {
  lassign [split $line] command name pin reference
  switch $command {
    cell {
      # new flops are scan flops of the same drive and threshold, as the release swap makes them
      set master_name $pin
      set scan [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]
      if {$scan} { set master_name SDF${edge}x${drive}_ASAP7_75t_$vt }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "eco: no master $master_name" }
      set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
      lappend eco_cells $inst
      if {$scan} { lappend eco_flops $inst }
    }
    connect {
      set inst [find_instance $name]
      if {[string match clock:* $reference]} {
        dict set eco_clocks [$inst getName] [list $pin [string range $reference 6 end]]
        continue
      }
      [$inst findITerm $pin] connect [patch_net $reference]
    }
    rewire {
      set iterm [[find_instance $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [patch_net $reference]
      lappend eco_rewired [find_instance $name]
    }
    default { error "eco: cannot read '$line'" }
  }
}
puts "eco: [llength $eco_cells] cells, [llength $eco_flops] of them flops, [llength $eco_nets] nets,\
  [llength $eco_rewired] release pins rewired, [dict size $eco_isolation] release nets read through a buffer"
