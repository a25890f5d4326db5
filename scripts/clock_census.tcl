set database $::env(CENSUS_DATABASE)
read_db $database
set block [ord::get_db_block]

proc plain {inst} { string map {\\ {}} [$inst getName] }
proc is_tree_buffer {inst} { regexp {^clk(buf|load|inv)_} [$inst getName] }

proc sink_group {inst} {
  set name [plain $inst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return macros }
  if {[string match spare_* $name]} { return "spare flops" }
  if {[string match ICG* $master]} { return "clock gates" }
  if {[string match scan_lockup_* $name]} { return "lockup latch" }
  foreach prefix {u_ds.s1_ u_ds.out_ u_us.s1_ u_us.out_} {
    if {[string match $prefix* $name]} { return "port registers" }
  }
  return "other flops"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# walk down from a root net, recording each buffer's level and its subtree's sink groups
proc walk {net level clock tree} {
  set groups {}
  incr ::tree_buffers($::root) 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      set below [walk [output_net $inst] [expr {$level + 1}] $clock $tree]
      set ::buffers([$inst getName]) [list $clock $tree [expr {$level + 1}] [lsort -unique $below]]
      incr ::tree_buffers($::root)
      lappend groups {*}$below
    } else {
      set group [sink_group $inst]
      lappend groups $group
      lappend ::tree_sinks($::root) $inst
      if {$group eq "clock gates"} { lappend ::gates [list $inst $clock] }
    }
  }
  lsort -unique $groups
}

array set buffers {}
set gates {}
foreach clock {clk_link clk_fab} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock census: no net on port $clock" }
  set root $clock
  walk [$port getNet] 0 $clock port
}
foreach entry $gates {
  lassign $entry gate clock
  set net [output_net $gate]
  set root [plain $gate]
  if {$net ne "NULL"} { walk $net 0 $clock gate }
}

set total 0
foreach inst [$block getInsts] { if {[is_tree_buffer $inst]} { incr total } }
if {$total != [array size buffers]} {
  error "clock census: [expr {$total - [array size buffers]}] of $total tree buffers hang on no clock tree"
}

# tables
set out [open $::env(CENSUS_OUT) w]
array set by_level {}
array set by_group {}
foreach name [array names buffers] {
  lassign $buffers($name) clock tree level groups
  set key "$clock $tree"
  set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "mixed: [join $groups {, }]"}]
  incr by_level($key,$level)
  incr by_group($key|$group)
}
puts $out "database $database, $total tree buffers"
puts $out "by level: clock, tree, level, buffers"
foreach key [lsort [array names by_level]] { puts $out "level [string map {, { }} $key] $by_level($key)" }
puts $out "by sink group: clock, tree, group, buffers"
foreach key [lsort [array names by_group]] { puts $out "group [string map {| { }} $key]: $by_group($key)" }
puts $out "by tree: root, buffers, sinks, sink box half perimeter in um"
foreach root [lsort [array names tree_buffers]] {
  set xs {}; set ys {}
  foreach inst $tree_sinks($root) {
    lassign [$inst getLocation] x y
    lappend xs [ord::dbu_to_microns $x]; lappend ys [ord::dbu_to_microns $y]
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $out [format "tree %s %d %d %.1f" $root $tree_buffers($root) [llength $tree_sinks($root)] $spread]
}
close $out
puts "clock census: $total tree buffers, table in $::env(CENSUS_OUT)"
