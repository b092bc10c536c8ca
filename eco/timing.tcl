source [file join [file dirname [info script]] session.tcl]
set timing_corners $corner_libraries
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_def $work/final.def
set block [ord::get_db_block]

# TIMING OF THE CHANGED DESIGN
# Both modes on the extracted wiring, as sign-off times them. The paths that the change made are those through a
# changed net, and each is reported with its slack so that hold or setup on them can be mended with spares.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow modes.tcl]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set report [open $work/timing.rpt w]
foreach {label option} {setup -max hold -min} {
  with_output_to_variable text [list report_worst_slack $option -digits 1]
  puts $report "worst $label [string trim $text]"
}

set list [open $work/changed_nets.txt]
set changed [split [string trim [read $list]] \n]
close $list
set worst_setup 1e9
set worst_hold 1e9
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set pins [get_pins -of_objects [get_nets $name]]
  foreach {label option} {setup max hold min} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $option -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts $report [format "%-6s %9.1f  %-28s %s" $label $slack $name $endpoint]
    if {$label eq "setup" && $slack < $worst_setup} {
      set worst_setup $slack
    }
    if {$label eq "hold" && $slack < $worst_hold} {
      set worst_hold $slack
    }
  }
}
puts $report [format "changed paths: worst setup %.1f, worst hold %.1f" $worst_setup $worst_hold]

# The spare cells on failing setup paths, for the next placement of the patch to serve first.
set critical [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 4 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set instance [get_property $pin instance]
    if {$instance ne "" && [string match spare_* [get_full_name $instance]]} {
      dict incr critical [get_full_name $instance]
    }
  }
}
set file [open $work/critical.txt w]
dict for {name count} $critical {
  puts $file "$name $count"
}
close $file
close $report
puts [format "ECO-TIMING changed paths: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  exit 1
}
