read_db $::env(TREE_DB)
set block [ord::get_db_block]

# SCAN ENABLE TREE
# Walks from the scan_en port through buffers and inverters, and counts them by depth and the SE pins reached.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL scan_enable_tree: no net on scan_en"
  exit 1
}
set frontier [list [$port getNet]]
set depth 0
set repeaters 0
set enable_pins 0
set other_pins 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SE"} {
        incr enable_pins
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr repeaters
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr other_pins
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set frontier $next
}
puts "INFO scan_enable_tree: $repeaters repeaters, $depth levels, $enable_pins SE pins, $other_pins other pins"
if {$enable_pins == 0} {
  puts "FAIL scan_enable_tree: no SE pin reached"
  exit 1
}
puts "PASS scan_enable_tree"
