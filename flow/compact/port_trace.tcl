# port register of a flit port
# Hold buffers up to 24 deep and the reset gate on the valid inputs lie between pin and register.
proc port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  if {[$bterm getIoType] eq "INPUT"} {
    set front [list $net]
    set other ""
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
            if {[$inst getGroup] ne "NULL"} { return $inst }
            if {$other eq ""} { set other $inst }
            continue
          }
          if {[regexp {^(BUF|HB)} $master] || ($depth < 2 && ![[$inst getMaster] isBlock])} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
          }
        }
      }
      set front $next
    }
    return $other
  }
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $driver }
    if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
