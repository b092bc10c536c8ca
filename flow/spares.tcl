source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

if {[dict size $spare_regions] == 0} {
  error "spares: the settings of $level ask for no spare cells"
}

source [file join [file dirname [info script]] libraries.tcl]
read_db $results/global.odb
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

proc grown {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PLACES FOR ISLANDS
# Rows by their lower edge, and what an island must keep clear of: macros and hard placement blockages by the
# clearance, other islands by the spacing.
set clearance [expr {round($spare_clearance * $dbu)}]
set spacing [expr {round($spare_island_spacing * $dbu)}]
set rows [dict create]
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x1 y1 x2 y2
  dict lappend rows $y1 [list $x1 $x2 [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [grown [box_of [$inst getBBox]] $clearance]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [grown [box_of [$blockage getBBox]] $clearance]
  }
}

# The row segment at height y that holds x1 to x2, or an empty list.
proc row_segment {y x1 x2} {
  global rows
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach segment [dict get $rows $y] {
    if {[lindex $segment 0] <= $x1 && $x2 <= [lindex $segment 1]} {
      return $segment
    }
  }
  return {}
}

proc fits {x y width} {
  global row_height obstacles
  set box [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]
  foreach row_y [list $y [expr {$y + $row_height}]] {
    if {[row_segment $row_y $x [expr {$x + $width}]] eq ""} {
      return 0
    }
  }
  foreach obstacle $obstacles {
    if {[overlaps $box $obstacle]} {
      return 0
    }
  }
  return 1
}

# The free place of two rows nearest to a target, searched within a window that widens until one is found.
proc nearest_place {target_x target_y width} {
  global rows row_height site_width block dbu
  set core [box_of [$block getCoreArea]]
  set row_ys [lsort -integer [dict keys $rows]]
  set step [expr {10 * $site_width}]
  foreach reach [lmap microns {20 60 250} {expr {$microns * $dbu}}] {
    set candidates {}
    foreach y $row_ys {
      if {abs($y + $row_height - $target_y) > $reach} {
        continue
      }
      set first [expr {max([lindex $core 0], $target_x - $reach)}]
      set last [expr {min([lindex $core 2] - $width, $target_x + $reach)}]
      for {set x [expr {$first - $first % $site_width}]} {$x <= $last} {incr x $step} {
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height - $target_y)}]
        lappend candidates [list $distance $x $y]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y
      if {[fits $x $y $width]} {
        return [list $x $y]
      }
    }
  }
  error "spares: no free place for an island near [microns $target_x] [microns $target_y] um"
}

# REGIONS
# The logic of a region by instance name and position, or its port flip-flops, each as the centre of a cell.
set core_box [box_of [$block getCoreArea]]
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lappend logic_cells [list [string map {\\ {}} [$inst getName]] {*}[center $inst]]
}

proc port_flops {patterns} {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    lappend inputs {*}[get_ports -quiet -filter "direction == input" $pattern]
    lappend outputs {*}[get_ports -quiet -filter "direction == output" $pattern]
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "spares: ports $patterns have no inputs or no outputs"
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  set flops {}
  foreach cell $cells {
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend flops [get_full_name $cell]
    }
  }
  return [lsort -unique $flops]
}

proc region_points {query} {
  global logic_cells core_box block
  set points {}
  if {[dict exists $query ports]} {
    foreach name [port_flops [dict get $query ports]] {
      lappend points [center [$block findInst $name]]
    }
    return $points
  }
  set top [lindex $core_box 3]
  if {[dict exists $query below]} {
    set top [expr {[lindex $core_box 1] + [dict get $query below] * ([lindex $core_box 3] - [lindex $core_box 1])}]
  }
  foreach cell $logic_cells {
    lassign $cell name x y
    if {$y > $top} {
      continue
    }
    foreach pattern [dict get $query names] {
      if {[string match $pattern $name]} {
        lappend points [list $x $y]
        break
      }
    }
  }
  return $points
}

# Splits the points into count parts of about equal size by cuts across the longer side, and returns for each part
# the point nearest its mean, so that the islands follow the density of the logic.
proc island_targets {points count} {
  if {$count == 1} {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set best [lindex $points 0]
    set best_distance inf
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
      if {$distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    return [list $best]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first_count / $count}]
  return [concat [island_targets [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [island_targets [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# ISLAND CONTENT
# The cells of an island go into two rows, widest first, each into the row that is shorter so far. Every gate
# input and every flip-flop's data input is tied low.
set cells {}
set tied_inputs 0
dict for {kind plan} $spare_island_cells {
  lassign $plan master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set n 0} {$n < $count} {incr n} {
    lappend cells [list $kind $n $master [$master getWidth]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {SI SE}} {
        incr tied_inputs
      }
    }
  }
}
set tie_master [$db findMaster $spare_tie_cell]
set tie_count [expr {($tied_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set n 0} {$n < $tie_count} {incr n} {
  lappend cells [list tie $n $tie_master [$tie_master getWidth]]
}
set row_cells {{} {}}
set row_widths {0 0}
foreach cell [lsort -integer -decreasing -index 3 $cells] {
  set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
  lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]

# ISLANDS
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set island_report {}
set region_report {}
set kind_counts [dict create]
set spare_total 0
dict for {region query} $spare_regions {
  set points [region_points $query]
  set count [dict get $query islands]
  if {[llength $points] < $count} {
    error "spares: region $region has [llength $points] cells for $count islands"
  }
  set island 0
  foreach target [island_targets $points $count] {
    lassign $target target_x target_y
    lassign [nearest_place $target_x $target_y $island_width] x y
    lappend obstacles [grown [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}]] $spacing]
    set prefix [format "spare_%s_%02d" $region $island]

    set tie_nets {}
    for {set n 0} {$n < $tie_count} {incr n} {
      lappend tie_nets [odb::dbNet_create $block "${prefix}_low_$n"]
    }

    set tied 0
    foreach row {0 1} {
      set row_y [expr {$y + $row * $row_height}]
      lassign [row_segment $row_y $x [expr {$x + $island_width}]] row_x1 row_x2 orient
      set cell_x $x
      foreach cell [lindex $row_cells $row] {
        lassign $cell kind n master width
        set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$n"]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        incr cell_x $width
        dict incr kind_counts $kind
        incr spare_total
        if {$kind eq "tie"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              $iterm connect [lindex $tie_nets $n]
            }
          }
          $inst setDoNotTouch 1
          continue
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          switch -- [$mterm getName] {
            CLK {$iterm connect $clock_net}
            SE {$iterm connect $scan_enable}
            SI {}
            default {
              $iterm connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
              incr tied
            }
          }
        }
        # A dont_touch flip-flop stops the clock tree builder, and repair leaves gates on tied inputs alone.
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
      }
    }
    # A dont_touch net takes no new pin, so the tie nets are marked once they are complete.
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    set moved [expr {abs($target_x - $x - $island_width / 2) + abs($target_y - $y - $row_height)}]
    lappend island_report [list $region $island [microns $x] [microns $y] [microns $moved]]
    incr island
  }
  lappend region_report [list $region [llength $points] $count [expr {$count * [llength $cells]}]]
}
global_connect

# REPORT
set report [open $reports/spares.rpt w]
puts $report [format "%-8s %12s %8s %12s" region logic_cells islands spare_cells]
foreach line $region_report {
  puts $report [format "%-8s %12d %8d %12d" {*}$line]
}
puts $report ""
puts $report [format "%-8s %6s %9s %9s %9s" region island x_um y_um moved_um]
foreach line $island_report {
  puts $report [format "%-8s %6d %9.2f %9.2f %9.1f" {*}$line]
}
puts $report ""
puts $report [format "%-8s %8s" kind cells]
foreach kind [concat [dict keys $spare_island_cells] tie] {
  puts $report [format "%-8s %8d" $kind [dict get $kind_counts $kind]]
}
puts $report ""
puts $report [format "islands %d of %.2f x %.2f um, spare cells %d with ties, %d tied inputs an island, ties of %d" \
  [llength $island_report] [microns $island_width] [microns [expr {2 * $row_height}]] $spare_total $tied_inputs \
  $spare_tie_fanout]
close $report

write_db $results/spared.odb
