lassign $argv work golden candidate
if {$candidate eq ""} {
  error "netlist equivalence: give a work folder, the golden netlist and the candidate"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Two gate netlists of l2p, register by register, in the functional mode. The report's witnesses of a
# difference become patterns of the patch search. Exit 0 equal, 1 different, 2 no answer.
set work [file normalize [exec realpath -m $work]]
file delete -force $work
file mkdir $work/in

# LIBRARIES
set libraries {}
foreach vt {L SL R} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend libraries {*}[lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]]

# NETLISTS
# The scan outputs are tied low in synthesis and driven by the chains after layout, so both netlists lose them.
foreach {source target} [list $golden $work/in/golden.v $candidate $work/in/candidate.v] {
  set text [read [open $source]]
  regsub {\s*output\s+\[23:0\]\s+scan_out;} $text "\n  wire \[23:0\] scan_out;" text
  regsub {,\s*scan_out\s*\)} $text ")" text
  regsub {\(\s*scan_out\s*,} $text "(" text
  regsub {,\s*scan_out\s*,} $text "," text
  set file [open $target w]
  puts -nonewline $file $text
  close $file
}

# JOB
set job [open $work/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $job "verilog_design1_top: 'l2p'"
puts $job "verilog_design2_top: 'l2p'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "registers: paired"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
# Function alone is compared here. Pulses on clock-gate enables are left to the sign-off run of the result.
puts $job "control_rule: off"
puts $job "threads: 4"
puts $job "budget_wall_s: 1200"
puts $job "max_reported_differences: 200"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

cd $work
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
puts [exec tail -2 run.log]
if {$code ni {0 1}} {
  puts stderr "netlist equivalence: no answer, exit $code"
  exit 2
}
exit $code
