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

# cells named in a file, one a line, drawn highlighted; highlights need the GUI's display
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  if {![gui::enabled]} { error "highlighted cells need the GUI, under a virtual display" }
  set block [ord::get_db_block]
  set channel [open $::env(PICTURE_HIGHLIGHT)]
  while {[gets $channel name] >= 0} {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst ne "NULL"} { gui::highlight_inst [$inst getName] 0 }
  }
  close $channel
}

# nets named in a file, one a line, drawn highlighted in a second colour
if {[info exists ::env(PICTURE_NETS)]} {
  if {![gui::enabled]} { error "highlighted nets need the GUI, under a virtual display" }
  set block [ord::get_db_block]
  set channel [open $::env(PICTURE_NETS)]
  while {[gets $channel line] >= 0} {
    set net [$block findNet [lindex $line 0]]
    if {$net ne "NULL"} { gui::highlight_net [$net getName] 1 }
  }
  close $channel
}

# a window of the die, x1 y1 x2 y2 in um
if {[info exists ::env(PICTURE_AREA)]} { lappend options -area $::env(PICTURE_AREA) }

set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width {*}$options $::env(PICTURE_FILE)

# the GUI stays open after its script unless told
if {[gui::enabled]} { exit }
