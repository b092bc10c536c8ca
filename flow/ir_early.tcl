source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Power is estimated at the typical corner, as sign-off judges the drop.
set lib_corner TT
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $mesh_resistance
set_layer_rc -layer M9 -resistance $mesh_resistance
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# POWER
# Sign-off takes each macro's own power at the workload and adds the specification's 2 mW on top. There is no
# workload at placement, so a macro gets the timer's estimate plus 2 mW, and a cell the timer's estimate scaled
# by the cells' share of power in the workload. At its default activity the timer reads the cells about seven
# times too high.
set scene [sta::cmd_scene]
set macro_count 0
set cell_power 0.0
set macro_power 0.0
foreach inst [$block getInsts] {
  set power [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 3]
  if {[[$inst getMaster] isBlock]} {
    set power [expr {$power + $macro_power_w}]
    set macro_power [expr {$macro_power + $power}]
    incr macro_count
  } else {
    set power [expr {$power * $cell_activity_scale}]
    set cell_power [expr {$cell_power + $power}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
report_power > $reports/ir_early_power.rpt

# BUMPS
# Each rail has bumps on a 40 um grid, VSS offset by half a pitch in both directions from VDD. A bump feeds the
# M9 straps under its 16 um pad. The same pads, as points every 2 um along those straps, are written for the
# sign-off configuration's power sources.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set sources [open $reports/power_sources.toml w]
foreach {net offset volts} [list VDD [expr {$bump_pitch / 2}] $supply VSS 0.0 0.0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
          [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]
      }
    }
  }
  set file [open $results/bumps_$net.src w]
  set points {}
  for {set x $offset} {$x <= $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y <= $height} {set y [expr {$y + $bump_pitch}]} {
      puts $file "$x, $y, $bump_pad, $volts"
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        set strap_x [expr {($sx1 + $sx2) / 2}]
        if {abs($strap_x - $x) > $bump_pad / 2} {
          continue
        }
        for {set py [expr {$y - $bump_pad / 2 + 1}]} {$py < $y + $bump_pad / 2} {set py [expr {$py + 2}]} {
          if {$py >= $sy1 && $py <= $sy2} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $py]
          }
        }
      }
    }
  }
  close $file
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

# DROP
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results/bumps_$net.src -voltage_file $results/ir_$net.csv
}

# South band: up to the top of the bitmap and count bank macros.
set south_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_(bitmap|count)_bank} [$inst getName]]} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  }
}
set south_top [expr {double($south_top) / $dbu}]

set report [open $reports/ir_early.rpt w]
puts $report [format "%d macros at %.1f mW with %.0f mW added to each, cells at %.1f mW" $macro_count \
  [expr {1000 * $macro_power}] [expr {1000 * $macro_power_w}] [expr {1000 * $cell_power}]]
puts $report [format "south band up to y = %.2f um" $south_top]
foreach net {VDD VSS} {
  set worst 0.0
  set worst_south 0.0
  set file [open $results/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} {
      continue
    }
    lassign [lrange $fields end-2 end] x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    if {$y <= $south_top} {
      set worst_south [expr {max($worst_south, $drop)}]
    }
  }
  close $file
  puts $report [format "%s worst drop %.2f mV (%.2f %%), south band %.2f mV (%.2f %%)" $net \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply}] [expr {1000 * $worst_south}] [expr {100 * $worst_south / $supply}]]
  if {100 * $worst_south / $supply > $south_band_ir_budget_pct} {
    puts $report "$net south band over its budget of $south_band_ir_budget_pct %"
  }
}
close $report
