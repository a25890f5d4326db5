# D flops to scan flops of the same drive and threshold
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx} $master_name] || [regexp {^DFFASR} $master_name]} {
    error "scan: [$inst getName] is a $master_name, which has no scan equivalent"
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name]} { lappend flops $inst }
}

foreach inst $flops {
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt
  set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect
puts "scan: [llength $flops] flops swapped for scan flops"
