source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(VIEW_THREADS)

set timing_corners $corner_libraries
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FINAL_DB)

# PARASITICS
# The project SDC takes its port delays from the mean clock arrival of the routed tree, so the wires come first.
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# With SS and FF both loaded, the reference register is the one nearest the mean arrival at both corners.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set written $::env(VIEW_SDC).written
write_sdc -digits 6 $written

# PORTABLE COPY
# The writer's stamp and its list of Liberty files are left out, a driving cell names no corner's library, and
# derates stay only on the macros that the block holds. Each macro library is read once a corner, which repeats
# its derate lines.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set used [[$inst getMaster] getName] 1
}

set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set seen {}
foreach line $lines {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  regsub { -library \S+} $line {} line
  if {[regexp {get_lib_cells \{[^/\}]+/([^\}]+)\}} $line -> cell] && ![dict exists $used $cell]} {
    continue
  }
  if {[dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  lappend kept $line
}

set channel [open $::env(VIEW_SDC) w]
puts $channel "# Mode $mode of $level for hand-off, written by flow/views_sdc.tcl from $::env(MODE_SDC) on the"
puts $channel "# routed layout. Port delays count from the clock pin of a register near the tree's mean arrival."
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $kept "\n"]
close $channel
file delete $written
puts "hand-off SDC: [llength $kept] constraints of [llength $lines] lines written"
