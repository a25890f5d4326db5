foreach lef $::env(MEMORY_LEFS) { read_lef $lef }
read_def $::env(MEMORY_DEF)

# The kit's via resistances come with its wire values, in kilohms. The extractor takes
# them from the technology, whose LEF gives none.
set rc [open $::env(MEMORY_RC)]
set vias 0
while {[gets $rc line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc
if {!$vias} { error "no via resistance in $::env(MEMORY_RC)" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(MEMORY_RULES)
write_spef $::env(MEMORY_SPEF)
