source [file join [file dirname [info script]] .. flow settings.tcl]
set model_file $::env(CHECK_MODEL)
set mode $::env(CHECK_MODE)
set lib_corner $::env(CHECK_CORNER)
set library ${level}_${mode}_$lib_corner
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
  global failures model_file
  if {$failures} {
    puts "CHECK FAIL $model_file: $failures failed"
    exit 1
  }
  puts "CHECK PASS $model_file"
  exit 0
}

# MODEL
# Any warning while reading fails, since the timer at the top would read the model the same way.
sta::redirect_string_begin
set read [catch {read_liberty $model_file} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$read} {
  result model_read 0 "read_liberty stopped: $error"
  finish
}
result model_read [expr {$warnings == 0}] "read_liberty gave $warnings warnings and errors"

set cell [get_lib_cells -quiet $library/$level]
if {[llength $cell] != 1} {
  result model_cell 0 "no cell $level in a library $library"
  finish
}
result model_cell 1 "cell $level in library $library"

# PINS
# Bit by bit against the abstract LEF, which the top places with this model.
set lef_pins [dict create]
set channel [open $::env(CHECK_LEF)]
set name ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    dict set lef_pins $name [dict create direction "" use SIGNAL]
  } elseif {$name ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
    dict set lef_pins $name direction [string tolower $direction]
  } elseif {$name ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    dict set lef_pins $name use $use
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
    set name ""
  }
}
close $channel

set block_pins [dict create]
dict for {name pin} $lef_pins {
  switch [dict get $pin use] {
    POWER {set direction power}
    GROUND {set direction ground}
    default {set direction [string map {inout bidirect} [dict get $pin direction]]}
  }
  dict set block_pins $name $direction
}

set model_pins [dict create]
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set model_pins [get_name $member] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set model_pins [get_name $port] [sta::liberty_port_direction $port]
  }
}
$ports finish

set differences {}
dict for {name direction} $block_pins {
  if {![dict exists $model_pins $name]} {
    lappend differences "$name missing"
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend differences "$name [dict get $model_pins $name], $direction in the LEF"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $block_pins $name]} {
    lappend differences "$name not in the LEF"
  }
}
if {[dict size $block_pins] == 0} {
  result model_pins 0 "no pin read from $::env(CHECK_LEF)"
} elseif {[llength $differences]} {
  result model_pins 0 "[llength $differences] differences: [join [lrange $differences 0 4] {, }]"
} else {
  result model_pins 1 "[dict size $model_pins] pins as in the LEF, directions and supplies alike"
}

# CORNER
# The model's nominal voltage and temperature against the kit's cells of its corner. A model written with another
# corner loaded takes that corner's.
source [file join [file dirname [info script]] .. flow libraries.tcl]
set conditions NULL
foreach kit_library [get_libs asap7sc7p5t_*] {
  set conditions [[sta::find_liberty [get_name $kit_library]] default_operating_conditions]
  if {$conditions ne "NULL"} {
    break
  }
}
set channel [open $model_file]
set header [read $channel 20000]
close $channel
if {$conditions eq "NULL"} {
  result model_corner 0 "no operating conditions in the kit's $lib_corner cells"
} elseif {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]
          || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature]} {
  result model_corner 0 "no nominal voltage and temperature in the model"
} else {
  set kit_voltage [$conditions voltage]
  set kit_temperature [$conditions temperature]
  set ok [expr {abs($voltage - $kit_voltage) < 0.001 && abs($temperature - $kit_temperature) < 0.1}]
  set nominal [format "%.2f V and %.0f C" $voltage $temperature]
  set kit [format "%.2f V and %.0f C" $kit_voltage $kit_temperature]
  result model_corner $ok "$nominal, the kit's $lib_corner cells $kit"
}

# ARCS
set roles [dict create]
set clock_roles [dict create]
set pin_roles [dict create]
set foreign {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  set from [$arc_set from]
  set to [get_name [$arc_set to]]
  if {$from eq "NULL"} {
    dict incr clock_roles $role
  } elseif {[get_name $from] ne "clk"} {
    lappend foreign "[get_name $from] to $to"
  } elseif {$to eq "clk"} {
    dict incr clock_roles $role
  } else {
    dict lappend pin_roles $to $role
  }
}
puts "INFO model_arcs: [llength [$cell timing_arc_sets]] arc sets, [join [lmap {role count} $roles {string cat "$count $role"}] {, }]"
if {[llength $foreign]} {
  result model_single_clock 0 "[llength $foreign] arcs from a pin other than clk: [join [lrange $foreign 0 4] {, }]"
} else {
  result model_single_clock 1 "every arc starts at clk"
}

set missing {}
foreach role {width period {min clock tree path} {max clock tree path}} {
  if {![dict exists $clock_roles $role]} {
    lappend missing $role
  }
}
result model_clock [expr {[llength $missing] == 0}] \
  "clk has pulse width, period and insertion delay arcs[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"

# OUTPUTS
set untimed {}
set outputs 0
dict for {name direction} $block_pins {
  if {$direction ne "output"} {
    continue
  }
  incr outputs
  if {![dict exists $pin_roles $name] || "Reg Clk to Q" ni [dict get $pin_roles $name]} {
    lappend untimed $name
  }
}
result model_outputs [expr {$outputs > 0 && [llength $untimed] == 0}] \
  "[expr {$outputs - [llength $untimed]}] of $outputs outputs have a clock-to-output arc[expr {[llength $untimed] ? ", not [join [lrange $untimed 0 4] {, }]" : ""}]"

# INPUTS
# An input that drives a cell of the routed netlist and is not held constant by the mode's hand-off SDC needs a
# setup and a hold arc. An input that drives nothing, or is held constant, has none.
read_verilog $::env(CHECK_NETLIST)
link_design $level
sta::redirect_string_begin
set read [catch {read_sdc $::env(CHECK_SDC)} error]
sta::redirect_string_end
if {$read} {
  result model_inputs 0 "cannot read $::env(CHECK_SDC): $error"
  finish
}

set wrong {}
set timed 0
set free {}
dict for {name direction} $block_pins {
  if {$direction ne "input" || $name eq "clk"} {
    continue
  }
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    lappend wrong "$name has no net in the netlist"
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $nets -filter direction==input]]
  set constant [expr {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}}]
  set expected [expr {$loads > 0 && !$constant}]
  set input_roles [expr {[dict exists $pin_roles $name] ? [dict get $pin_roles $name] : {}}]
  set checked [expr {"setup" in $input_roles && "hold" in $input_roles}]
  if {$expected && !$checked} {
    lappend wrong "$name lacks setup or hold"
  } elseif {!$expected && [llength $input_roles]} {
    lappend wrong "$name has arcs but [expr {$constant ? {is held constant} : {drives nothing}}]"
  } elseif {$expected} {
    incr timed
  } else {
    lappend free $name
  }
}
puts "INFO model_inputs: without arcs [join $free { }]"
result model_inputs [expr {$timed > 0 && [llength $wrong] == 0}] \
  "$timed inputs with setup and hold, [llength $free] that drive nothing or are held constant[expr {[llength $wrong] ? ", [llength $wrong] wrong: [join [lrange $wrong 0 4] {, }]" : ""}]"
finish
