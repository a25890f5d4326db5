# The largest slew at every enable pin of the memories, one mode and corner in the session,
# with the budget stage's libraries, parasitics and constraints.
foreach lib $::env(MEMORY_LIBS) { read_liberty $lib }
foreach lef $::env(MEMORY_LEFS) { read_lef $lef }
read_def $::env(MEMORY_DEF)
read_spef $::env(MEMORY_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MEMORY_MODE)
set ::env(SIGNOFF_CORNER) $::env(MEMORY_CORNER)
set here [pwd]
cd $::env(MEMORY_ROOT)
foreach sdc $::env(MEMORY_SDCS) { source $sdc }
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(MEMORY_SPEF)

set out [open $::env(MEMORY_OUT) w]
foreach {cell pins} $::env(MEMORY_ENABLES) {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
  foreach pin [get_pins -of_objects $cells] {
    set name [get_property $pin lib_pin_name]
    if {$name ni [split $pins ,]} continue
    puts $out "slew\t$cell\t$name\t[get_full_name $pin]\t[get_property $pin slew_max]"
  }
}
puts $out end
close $out
