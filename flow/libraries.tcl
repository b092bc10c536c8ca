# LIBERTY
# A stage that times both corners sets timing_corners, a list of corner names and Liberty corners, before it
# sources this file. The others read one Liberty corner, SS unless lib_corner names another. The files of each
# corner stay in liberty_files, keyed by corner name, for the scenes of other modes.
if {[info exists timing_corners]} {
  define_corners {*}[dict keys $timing_corners]
} else {
  if {![info exists lib_corner]} {
    set lib_corner SS
  }
  set timing_corners [list {} $lib_corner]
}

set liberty_files [dict create]
foreach {corner lib_corner} $timing_corners {
  set corner_option {}
  if {$corner ne ""} {
    set corner_option [list -corner $corner]
  }
  set files {}
  foreach vt $vt_flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${lib_corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${lib_corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${lib_corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${lib_corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
  }

  # The SRAM and register-file models come in one typical view, which serves every corner.
  lappend files {*}[lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]]

  foreach file $files {
    read_liberty {*}$corner_option $file
  }
  dict set liberty_files $corner $files
}
