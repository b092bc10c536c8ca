source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source [file join [file dirname [info script]] libraries.tcl]
# A level with spare cells is stitched after they are placed, so that its spare flip-flops join the chains.
if {[dict size $spare_regions] > 0} {
  read_db $results/spared.odb
} else {
  read_db $results/global.odb
}
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the net on an instance pin, and makes one if the pin is open.
proc pin_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Splits a list of {x y inst} into count parts of equal size, ordered by the coordinate at index.
proc split_by {items index count} {
  set sorted [lsort -real -index $index $items]
  set parts {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {($i * [llength $sorted]) / $count}]
    set last [expr {(($i + 1) * [llength $sorted]) / $count - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}

# CHAINS BY LOCATION
# The scan flip-flops are cut into columns of equal count and each column into rows of equal count, so that all
# chains differ by one flip-flop at most and each covers one patch of the die. Within a patch the chain runs in
# a serpentine over horizontal strips from the bottom up.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x[0-9]_} [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center $inst] $inst]
  }
}
set columns 4
set rows_per_column [expr {$scan_chains / $columns}]
set chains {}
foreach column [split_by $flops 0 $columns] {
  foreach patch [split_by $column 1 $rows_per_column] {
    set strips [expr {max(1, int(round(sqrt([llength $patch] / 16.0))))}]
    set order {}
    set reverse 0
    foreach strip [split_by $patch 1 $strips] {
      set line [lsort -real -index 0 $strip]
      if {$reverse} {
        set line [lreverse $line]
      }
      lappend order {*}[lmap item $line {lindex $item 2}]
      set reverse [expr {!$reverse}]
    }
    lappend chains $order
  }
}

# STITCHING
# SDFH has only QN, so each flip-flop inverts the shifted data; the shift test allows for it. A chain starts at
# scan_in[k] and ends on the buffer that drove scan_out[k] from a tie cell.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $reports/scan_chains.rpt w]
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no port pair for chain $k"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$k"]
    $scan_in connect $previous
  }

  # One enable buffer for each chain, at its middle.
  set x 0
  set y 0
  foreach inst $chain {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set enable_buffer [odb::dbInst_create $block [$db findMaster $scan_enable_buffer] "scan_enable_buffer_$k"]
  $enable_buffer setLocation [expr {int($x / [llength $chain])}] [expr {int($y / [llength $chain])}]
  $enable_buffer setPlacementStatus PLACED
  [$enable_buffer findITerm A] connect $scan_enable
  set chain_enable [odb::dbNet_create $block "scan_enable_$k"]
  [$enable_buffer findITerm Y] connect $chain_enable

  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $chain_enable
    set previous [pin_net $inst QN]
  }

  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isCoreAutoPlaceable] || [$driver findITerm A] eq "NULL"} {
    error "scan stitch: scan_out\[$k\] is not driven by a buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report [format "chain %2d  %6d flip-flops  first %s  last %s" $k [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

global_connect

# BALANCE
set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "chains %d, flip-flops %d, shortest %d, longest %d" [llength $chains] [llength $flops] $shortest $longest]
close $report
if {[llength $chains] != $scan_chains || $longest > (1.0 + $scan_balance) * $shortest} {
  error "scan stitch: chains out of balance"
}

write_db $results/stitched.odb
