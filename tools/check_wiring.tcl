# opens, dead ends, rings and joints by metal alone, on the loaded layout
set faults [check_wiring -verbose]
if {$faults != 0} { error "wiring: $faults faults" }
puts "wiring: 0 faults"
