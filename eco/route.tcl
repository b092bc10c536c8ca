source [file join [file dirname [info script]] session.tcl]
read_def $work/scratch.def
set block [ord::get_db_block]

# HELD SHAPES
# Every held net must come back from the DEF as the special net that was written, shape for shape.
set sums [open $work/held_shapes.txt]
set checked 0
set differing {}
while {[gets $sums line] >= 0} {
  lassign [regexp -all -inline {\S+} $line] name count sum
  set net [$block findNet $name]
  set shapes {}
  if {$net ne "NULL" && [$net isSpecial]} {
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          lappend shapes "[$via getName] $x $y"
        } else {
          lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  if {$net eq "NULL" || ![$net isSpecial] || [llength $shapes] != $count \
    || [zlib crc32 [join [lsort $shapes] \n]] != $sum} {
    lappend differing $name
  }
  incr checked
}
close $sums
if {[llength $differing] > 0} {
  puts "ECO-ROUTE FAIL [llength $differing] of $checked held nets read back other shapes: [lrange $differing 0 9]"
  exit 1
}
puts "ECO-ROUTE held nets read back: $checked"

# ROUTE
# Only the changed nets are regular nets here, so the global and the detailed route see them alone.
set_routing_layers -signal $signal_layers
set start [clock seconds]
global_route -critical_nets_percentage 0
set global_seconds [expr {[clock seconds] - $start}]
# The seed comes from the make line when a route is tried again.
if {[info exists ::env(ECO_ROUTE_SEED)] && $::env(ECO_ROUTE_SEED) ne ""} {
  set route_seed $::env(ECO_ROUTE_SEED)
}
set start [clock seconds]
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -or_seed $route_seed -no_timing -verbose 1
set detail_seconds [expr {[clock seconds] - $start}]
set violations 0
set drc [open $work/route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc

write_def $work/routed_scratch.def
set report [open $work/route.rpt w]
puts $report "global route $global_seconds s"
puts $report "detailed route $detail_seconds s"
puts $report "violations after the route $violations"
close $report
puts "ECO-ROUTE global $global_seconds s, detailed $detail_seconds s, $violations violations"
