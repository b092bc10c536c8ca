lassign $argv build source_list netlist_file top
if {$top eq ""} {
  error "equivalence: no top module given"
}
set root [pwd]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# eqcheck refuses paths through a link and inputs in its working folder, so it works in the real build folder
# with its inputs one level below.
set work [file join [file normalize [exec realpath $build]] eqcheck]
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

# REFERENCE
# The scan outputs exist only once the chains are stitched, so they leave the reference and the netlist.
set sources [lmap line [split [string trim [read [open $source_list]]] "\n"] {file join $root [string trim $line]}]
set lib_words {}
foreach library $libraries {
  lappend lib_words --lib $library
}
exec gatesyn ref --top $top {*}$lib_words --threads 8 --remove-port scan_out --findings $work/in/findings.txt \
  -o $work/in/ref.v {*}$sources >@ stdout 2>@ stderr

# NETLIST
set text [read [open $netlist_file]]
regsub {\s*output\s+\[23:0\]\s+scan_out;} $text "\n  wire \[23:0\] scan_out;" text
regsub {,\s*scan_out\s*\)} $text ")" text
regsub {\(\s*scan_out\s*,} $text "(" text
regsub {,\s*scan_out\s*,} $text "," text
set netlist [open $work/in/net.v w]
puts -nonewline $netlist $text
close $netlist
file copy [file join $build synth stages] $work/in/stages

# FINDINGS
# Where the RTL leaves a value open (a read past the end of an array), the reference holds an x, and the
# netlist may take any value there. Those are counted and named in the log.
set open_values {}
foreach line [split [read [open $work/in/findings.txt]] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    lappend open_values [lrange $line 1 end]
  }
}
if {[llength $open_values]} {
  puts "equivalence: [llength $open_values] open values in the RTL, taken as free: [join $open_values {, }]"
  set golden_x dont_care
} else {
  set golden_x free
}

# JOB
# scan_en is held at 0, the functional mode.
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  puts stderr "equivalence: eqcheck ended with [lindex [dict get $options -errorcode] end]: $message"
  exit 1
}
