source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef [lsort [glob $platform_dir/lef/fakeram*.lef $platform_dir/lef/fakeregfile*.lef]] {
  read_lef $macro_lef
}
read_def $::env(IMAGE_DEF)

# SPARE ISLANDS
# The picture has no highlight without a display, so the islands' boxes go to a file that the marking step draws.
if {[info exists ::env(IMAGE_ISLANDS)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\w+?)_(\d+)_} [$inst getName] -> region island]} {
      set box [$inst getBBox]
      dict lappend boxes "$region $island" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set file [open $::env(IMAGE_ISLANDS) w]
  set die [$block getDieArea]
  puts $file "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  dict for {key corners} $boxes {
    set xs {}
    set ys {}
    foreach {x1 y1 x2 y2} $corners {
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    puts $file [format "%s %.3f %.3f %.3f %.3f" [lindex $key 0] [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
      [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
      [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
  }
  close $file
}

# Cells are drawn only when a row is a few pixels high, so the picture is rendered large and shrunk afterwards.
# With islands the picture holds the die alone, so that their boxes map onto it.
set area {}
if {[info exists ::env(IMAGE_ISLANDS)]} {
  set area [list -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]]
}
save_image {*}$area -width 1400 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M4 true} \
  $::env(IMAGE_FILE)
