lassign $argv out_dir sdc file_list top
if {$top eq ""} {
  error "synthesis: no top module given"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# LIBRARIES
# LVT is the main flavour and SLVT serves the late paths. RVT is read for the clock gate that the RTL names and
# for the port driver of the constraints; its other cells are barred below.
foreach vt {L SL R} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro_lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
  read_liberty $macro_lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# CELL CHOICE
# DFFHQx4 has no scan twin, so flip-flops map to DFFHQN, which the floorplan step swaps for SDFH. Scan flops and
# clock gates come only from the RTL's wrappers and the scan swap. Fractional drives crowd the pins.
set_dont_use [list *DFFHQx4* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R]

# REGISTERS
# Registers keep their names and polarity so that the RTL check pairs them; constant and equal ones stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The netlist is flat, but logic is grouped into the modules of the RTL, so that cell names carry their unit.
set_keep_hierarchy -all -across

# DESIGN
set sources {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  lappend sources [string trim $line]
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay as the RTL places them, also those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.rpt

# CELLS BY UNIT
# A unit is an instance at the top, or inside the update path, with generate indexes kept. Cells that belong to
# no unit count under the level that holds them. The derivative's top holds the block as u_l2p, and its units are
# counted below it, so that both levels name the same units.
proc unit_of {name} {
  set parts [split [string trimleft $name \\] .]
  if {[lindex $parts 0] eq "u_l2p"} {
    set parts [lrange $parts 1 end]
  }
  set unit {}
  set depth 0
  foreach part [lrange $parts 0 end-1] {
    lappend unit $part
    if {[string match u_* $part]} {
      incr depth
      if {$part ne "u_update" || $depth > 1} {
        break
      }
    }
  }
  return [expr {[llength $unit] ? [join $unit .] : "(top)"}]
}
set units {}
set kinds {}
set flavours {}
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\S+)\s+\($} $line -> cell name]
      && $cell ni {module input output inout wire assign}} {
    set unit [unit_of $name]
    dict incr units $unit
    dict incr kinds [regsub -all {\[[0-9]+\]} $unit {[*]}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour]} {
      dict incr flavours $flavour
    } else {
      dict incr flavours macro
    }
  }
}
close $netlist
set report [open $out_dir/unit_cells.rpt w]
set total 0
foreach count [dict values $units] {
  incr total $count
}
puts $report [format "%-52s %8s" "unit" "cells"]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-52s %8d" $unit [dict get $units $unit]]
}
puts $report ""
puts $report [format "%-52s %8s" "unit kind, all instances" "cells"]
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "%-52s %8d" $kind [dict get $kinds $kind]]
}
puts $report [format "%-52s %8d" "total" $total]
puts $report ""
foreach flavour [lsort [dict keys $flavours]] {
  puts $report [format "flavour %-44s %8d %5.1f %%" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}
close $report
report_design_area > $out_dir/area.rpt
write_register_record $out_dir/registers.tsv
