source [file join [file dirname [info script]] .. flow settings.tcl]
set sdc_file $::env(CHECK_SDC)
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures sdc_file
  if {$failures} {
    puts "CHECK FAIL $sdc_file: $failures failed"
    exit 1
  }
  puts "CHECK PASS $sdc_file"
  exit 0
}

set channel [open $sdc_file]
set text [read $channel]
close $channel

# STANDALONE
# Each command of the file runs in an interpreter that knows only SDC's commands and object queries, each doing
# nothing. A source, a variable, a procedure, a loop or a helper's command stops it there.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells get_lib_pins
  get_libs get_nets get_pins get_ports create_clock create_generated_clock group_path set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
  set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
  set_ideal_network set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
  set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock set_sense set_timing_derate
  set_units
}
set probe [interp create -safe]
foreach command [interp eval $probe {info commands}] {
  interp hide $probe $command
}
proc ignore {args} {
  return {}
}
foreach command $sdc_commands {
  interp alias $probe $command {} ignore
}
set stop ""
set command ""
set number 0
foreach line [split $text "\n"] {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[catch {interp eval $probe $command} error]} {
    set stop "$error, line $first"
    break
  }
  set command ""
}
if {$stop eq "" && $command ne ""} {
  set stop "unfinished command from line $first"
}
if {$stop eq ""} {
  result handoff_standalone 1 "SDC commands only"
} else {
  result handoff_standalone 0 $stop
}
interp delete $probe

# MACHINE PATHS
set paths [lmap path [regexp -all -inline -line {(?:^|[\s\{\"\[])(?:/|~/)[A-Za-z0-9_.]\S*} $text] {string trim $path " \t\{\"\["}]
if {[llength $paths]} {
  result handoff_paths 0 "[llength $paths] absolute paths: [join [lrange $paths 0 2] {, }]"
} else {
  result handoff_paths 1 "no absolute path"
}

# TIMER
# The views' netlist and parasitics with the SS Liberty. Any warning while reading the SDC, such as a name that
# matches nothing, fails.
set lib_corner SS
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)
sta::redirect_string_begin
set read [catch {read_sdc $sdc_file} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$read} {
  result handoff_read 0 "read_sdc stopped: $error"
  finish
}
result handoff_read [expr {$warnings == 0}] "read_sdc gave $warnings warnings and errors"

# CLOCK AND PORTS
set clocks [all_clocks]
result handoff_clock [expr {[llength $clocks] > 0}] "[llength $clocks] clocks: [lmap clock $clocks {get_name $clock}]"
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_clock
set unset [sta::redirect_string_end]
puts -nonewline $unset
if {[string trim $unset] eq ""} {
  result handoff_ports 1 "every input has a delay and every register a clock"
} else {
  result handoff_ports 0 "[llength [split [string trim $unset] \n]] lines of inputs without a delay or registers without a clock"
}

puts "INFO handoff worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps at SS"
puts "INFO handoff worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps at SS"
finish
