source [file join [file dirname [info script]] def_sections.tcl]
lassign $argv reference_path candidate_path changed_path

set changed [dict create]
set list [open $changed_path]
foreach name [split [string trim [read $list]] \n] {
  dict set changed $name 1
}
close $list

set reference [read_def_sections $reference_path]
set candidate [read_def_sections $candidate_path]

# HELD NETS
# Every net off the changed list keeps its lines exactly, in the same order, and no other net appears or goes.
proc held_nets {sections changed} {
  set names {}
  foreach name [dict get $sections order] {
    if {![dict exists $changed $name]} {
      lappend names $name
    }
  }
  return $names
}
set held_reference [held_nets $reference $changed]
set held_candidate [held_nets $candidate $changed]
set faults {}
if {$held_reference ne $held_candidate} {
  lappend faults "held nets differ in name or order"
}
set differing {}
foreach name $held_reference {
  if {![dict exists [dict get $candidate blocks] $name] \
    || [dict get $reference blocks $name] ne [dict get $candidate blocks $name]} {
    lappend differing $name
  }
}
if {[llength $differing] > 0} {
  lappend faults "[llength $differing] held nets differ, first [lrange $differing 0 4]"
}
if {[dict get $reference special] ne [dict get $candidate special]} {
  lappend faults "SPECIALNETS differ"
}

# OTHER SECTIONS
# Components, pins, blockages and the rest stay as they were too, apart from the writer's comment lines.
proc without_comments {text} {
  regsub -all -line {^#.*\n} $text {} text
  return $text
}
if {[without_comments [dict get $reference head]] ne [without_comments [dict get $candidate head]] \
  || [dict get $reference tail] ne [dict get $candidate tail]} {
  lappend faults "sections outside NETS and SPECIALNETS differ"
}

set held [llength $held_reference]
if {[llength $faults] == 0} {
  puts "UNCHANGED WIRING PASS: $held held nets, SPECIALNETS and all other sections identical to $reference_path"
  exit 0
}
puts "UNCHANGED WIRING FAIL: [join $faults {, }] ($held held nets against $reference_path)"
exit 1
