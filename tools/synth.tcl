set out $env(SYNTH_OUT)

# libraries in the order of the make include: the first sets the units
read_liberty $env(SYNTH_LIBS)

# The platform bars the x1p and xp sizes, scan flops and clock gates. DFFHQx4 and DFFLQx4 have no
# scan twin, and flops with an asynchronous set or reset have no scan flop at all.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

set_thread_count $env(THREADS)

# registers stay as written, so the equivalence check and signoff pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_link_n rst_fab_n}

set parameters {}
if {$env(SYNTH_RULES) ne ""} { lappend parameters -parameter RULES=$env(SYNTH_RULES) }
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the depth of the tree is
# not charged to the port paths: the clocks are taken as balanced at the registers.
set_clock_latency 0 [all_clocks]

# aim 5% beyond the layout's late derate, since placement and routing lose time to wires
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out/stages
write_netlist $out/1_synth.v
write_reference $out/reference.v

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 4 > $out/synth_paths.txt

# cell count and Vt mix
set total 0
set slvt 0
set flops 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[string match DFF* $master]} { incr flops }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0}]
set handle [open $out/synth_counts.txt w]
puts $handle "cells $total"
puts $handle "flops $flops"
puts $handle "slvt $slvt"
puts $handle [format "slvt_percent %.1f" $share]
puts $handle [format "area_um2 %.1f" $area]
close $handle

# worst slack by the estimate of the layout, which counts buffers and wires that layout adds
set worst 1e30
set estimate [open $out/synth_estimate.txt]
foreach line [split [read $estimate] \n] {
  if {[regexp {, slack (-?[0-9.]+)$} $line -> slack] && $slack < $worst} { set worst $slack }
}
close $estimate
set handle [open $out/synth_counts.txt a]
puts $handle [format "estimated_wns_ps %.1f" $worst]
close $handle
