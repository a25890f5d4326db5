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
save_image -width 1200 {*}$options $::env(PICTURE_FILE)
