source [file join [file dirname [info script]] session.tcl]
read_def $work/edited.def
set block [ord::get_db_block]

set changed [dict create]
set list [open $work/changed_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  dict set changed $name 1
}
close $list

# HELD NETS
# The detailed router moves the regular wires around a changed net, clock trunks too, whatever their wire type or
# dont_touch. Each net that keeps its wiring therefore becomes a special net whose special wires are the shapes of
# its old wire, vias at their origins and rectangles at their drawn size, non-default widths included. A sum of
# each net's shapes goes with the DEF, for the route session to check what it read.
# The router keeps only the LEF's spacing to special wires. A net with a non-default rule therefore has its wire
# shapes grown by what its rule's spacing adds, so that new wires keep the rule's distance to clock trunks.
proc rule_margin {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

set held 0
set unrouted {}
set sums [open $work/held_shapes.txt w]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
    continue
  }
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via $x $y NONE
        lappend shapes "[$via getName] $x $y"
      } else {
        set layer [$shape getTechLayer]
        set grow [rule_margin $net $layer]
        set box [list [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
        odb::dbSBox_create $special_wire $layer {*}$box NONE
        lappend shapes "[$layer getName] $box"
      }
    }
    odb::dbWire_destroy $wire
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  foreach bterm [$net getBTerms] {
    $bterm setSpecial
  }
  puts $sums "$name [llength $shapes] [zlib crc32 [join [lsort $shapes] \n]]"
  incr held
}
close $sums

# A held net with pins but no wire was open in the base already.
if {[llength $unrouted] > 0} {
  puts "ECO-HOLD FAIL [llength $unrouted] held nets have no wire: [lrange $unrouted 0 9]"
  exit 1
}

write_def $work/scratch.def
puts "ECO-HOLD PASS $held held nets made special"
