source [file join [file dirname [info script]] load.tcl]

set view_dir [file normalize $::env(VIEW_DIR)]
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $top}]
file mkdir $view_dir
read_db [file join $results_dir 6_final.odb]
set lef [file join $view_dir $view_name.lef]
write_abstract_lef -bloat_occupied_layers $lef

# M9 holds nothing but the supply straps, which are the VDD and VSS pins. The obstruction
# over the whole die on M9 is taken out, so that the top's M9 straps can land on the pins.
set channel [open $lef]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} { error "no obstruction in $lef" }
set obstruction [string range $text $start $end]
if {![regsub {\n\s*LAYER M9 ;(\n\s*RECT [^;]*;)+} $obstruction "" obstruction]} { error "no M9 obstruction in $lef" }
set channel [open $lef w]
puts -nonewline $channel [string replace $text $start $end $obstruction]
close $channel
