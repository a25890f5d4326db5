set platform [file join $::env(FLOW_HOME) platforms asap7]
set views $::env(MEMORY_VIEWS)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} { read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef] }
foreach lef [glob [file join $views lef *.lef]] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set options {}
foreach hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend options -display_option [list $hidden false]
}
if {[info exists ::env(PICTURE_CELLS_ONLY)]} {
  foreach hidden {Nets/Signal Nets/Clock} {
    lappend options -display_option [list $hidden false]
  }
}

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width {*}$options $::env(PICTURE_FILE)
