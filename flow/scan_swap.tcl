source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source [file join [file dirname [info script]] libraries.tcl]
read_db $results/floorplan.odb
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLIP-FLOPS
# Each DFFHQN or DFFLQN is replaced by the SDFH or SDFL of its drive and flavour under the same name. Both have
# only QN, so the data keeps its polarity. The scan enable is joined now and the scan input at stitching.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: $master_name has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> [$twin getName]"
}

set report [open $reports/scan_swap.rpt w]
dict for {change count} $swapped {
  puts $report [format "%-48s %8d" $change $count]
}
close $report

write_db $results/scan.odb
