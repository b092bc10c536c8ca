source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
set_thread_count $::env(CHECK_THREADS)
set database $::env(FINAL_DB)
read_db $database
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir [file join $::env(CHECK_DIR) layout]
file mkdir $output_dir
set figures [open [file join $output_dir figures.txt] w]
puts $figures "database $database"
set failures 0
set items 0

proc result {name ok detail} {
  global failures items
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  incr items
  if {!$ok} {
    incr failures
  }
}

proc figure {name value} {
  global figures
  puts $figures "$name $value"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# UTILIZATION
# Cells, taps and macros over the core, without fillers and decaps. The outline is fixed at 57% starting
# utilization, and we allow the clock tree, port buffers and timing and hold repair eight points on top before the
# outline has to grow.
set utilization_limit 65.0
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set used_area [expr {$used_area + [area_um2 $master]}]
  if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]
figure utilization_pct [format %.2f $utilization]
result utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.2f %% of a %.0f um2 core, limit %.1f %%" $utilization $core_area $utilization_limit]

# THRESHOLD FLAVOURS
set slvt_limit 25.0
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
figure slvt_share_pct [format %.2f $slvt_share]
result slvt_share [expr {$logic_cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "%d of %d cells SLVT (%.2f %%), limit %.0f %%" $slvt_cells $logic_cells $slvt_share $slvt_limit]

# SCAN CHAINS
# Each chain is traced from scan_in[k] through SI and QN to scan_out[k], with buffers and inverters counted as
# wire. Every scan flip-flop inverts, and so does every inverter on the way. The shift simulation takes the
# polarity from these counts.
# Setup repair may also pick the clock inverters (CKINVDC), as on R13's scan_in[2].
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINVDC)[x0-9]} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(CK)?INV} [[$inst getMaster] getName]]
}

# Input pins and ports that a net reaches through repeaters, each with the count of inverters on its way.
proc fanout {net inversions} {
  set pins {}
  set ports {}
  set pending [list $net $inversions]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName] $inversions
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet] [expr {$inversions + [is_inverter $inst]}]
      } else {
        lappend pins $iterm $inversions
      }
    }
  }
  return [list $pins $ports]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_file [open [file join $output_dir scan_chains.txt] w]
puts $chain_file "database $database"
set lengths {}
set broken {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set inversions 0
  set end none
  while {$net ne "NULL"} {
    lassign [fanout $net $inversions] pins ports
    set next {}
    foreach {iterm count} $pins {
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [[$iterm getInst] getName]]} {
        lappend next [$iterm getInst] $count
      }
    }
    if {[llength $next] != 2} {
      if {[dict exists $ports "scan_out\[$k\]"]} {
        set end scan_out
        set inversions [dict get $ports "scan_out\[$k\]"]
      } elseif {[llength $next] > 2} {
        set end fork
      }
      break
    }
    lassign $next flop inversions
    if {[dict get $scan_flops [$flop getName]]} {
      set end loop
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    incr inversions
    set net [[$flop findITerm QN] getNet]
  }
  puts $chain_file "chain $k length $length inversions $inversions end $end"
  lappend lengths $length
  if {$end ne "scan_out"} {
    lappend broken "chain $k ends at $end after $length flip-flops"
  }
}
close $chain_file

set unchained 0
dict for {name chained} $scan_flops {
  if {!$chained} {
    incr unchained
  }
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
figure scan_chains [llength $lengths]
figure scan_shortest $shortest
figure scan_longest $longest
set chains_ok [expr {[llength $lengths] == $scan_chains && [llength $broken] == 0 && $unchained == 0}]
set flop_count [dict size $scan_flops]
result scan_chains $chains_ok \
  "[llength $lengths] chains of $scan_chains, $flop_count scan flip-flops, $unchained on no chain [lrange $broken 0 2]"
set balance_limit [expr {100.0 * $scan_balance}]
result scan_balance [expr {$shortest > 0 && $spread <= $balance_limit}] \
  [format "shortest %d, longest %d, %.2f %% apart, limit %.0f %%" $shortest $longest $spread $balance_limit]

# CLOCK TREE
# A built tree leaves the clock port driving buffers only. Before the tree the port's net reaches the registers
# and gates directly, and no skew or insertion delay can be read.
set clock_net [[$block findBTerm clk] getNet]
set direct_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
    incr direct_sinks
  }
}
figure clock_port_direct_sinks $direct_sinks
if {$direct_sinks > 0} {
  result clock_tree 0 \
    "no clock tree: the clk port drives $direct_sinks clock pins directly, so skew and insertion delay are not measured"
} else {
  set_propagated_clock [all_clocks]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # Latest rising arrival at each clock pin, at SS with the late derate, split into macros and registers.
  set register_arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set reference [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $reference]} {
      lappend macro_arrivals $arrival
    } else {
      lappend register_arrivals $arrival
    }
  }
  set earliest [tcl::mathfunc::min {*}$register_arrivals]
  set latest [tcl::mathfunc::max {*}$register_arrivals]
  set register_mean [mean $register_arrivals]
  set macro_mean [mean $macro_arrivals]
  set macro_lead [expr {$register_mean - $macro_mean}]
  figure insertion_delay_min_ps [format %.1f $earliest]
  figure insertion_delay_mean_ps [format %.1f $register_mean]
  figure insertion_delay_max_ps [format %.1f $latest]
  figure register_skew_ps [format %.1f [expr {$latest - $earliest}]]
  figure macro_lead_ps [format %.1f $macro_lead]
  puts [format "INFO clock at SS (%s): insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers" \
    $parasitics $earliest $latest $register_mean [expr {$latest - $earliest}] [llength $register_arrivals]]
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1

  # The macros are clocked about 30 ps ahead of the registers, which gives their inputs hold margin and takes the
  # same from the read path's spare.
  set lead_low 20.0
  set lead_high 40.0
  result macro_clock_lead [expr {$macro_lead >= $lead_low && $macro_lead <= $lead_high}] \
    [format "macros %.1f ps ahead of the registers' mean over %d macros, plan about 30 ps (%.0f to %.0f)" \
      $macro_lead [llength $macro_arrivals] $lead_low $lead_high]
}

close $figures
puts "[expr {$failures ? "FAIL" : "PASS"}] layout_figures: $failures of $items items failed on $database"
exit [expr {$failures ? 1 : 0}]
