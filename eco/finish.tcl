source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_def $work/final.def
set block [ord::get_db_block]

# ROUTER CHECKS
# The router's checker on the whole spliced layout, and a trace of the wiring for opens.
detailed_route -check_only -output_drc $work/final_drc.rpt -verbose 1
set violations 0
set drc [open $work/final_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
set wiring_faults [check_wiring]

# Every changed net with more than one pin carries wire.
set list [open $work/changed_nets.txt]
set unrouted {}
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
close $list

# NETLIST
# Fill and taps are left out, as the flow's own netlist does.
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $work/final.v

set report [open $work/finish.rpt w]
puts $report "checker violations on the final DEF $violations"
puts $report "wiring faults $wiring_faults"
puts $report "changed nets unrouted [llength $unrouted]"
close $report
if {$violations > 0 || $wiring_faults > 0 || [llength $unrouted] > 0} {
  puts "ECO-FINISH FAIL $violations router violations, $wiring_faults wiring faults, [llength $unrouted] unrouted"
  exit 1
}
puts "ECO-FINISH PASS no router violation, no wiring fault"
