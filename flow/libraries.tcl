# LIBERTY
# A stage that times both corners sets timing_corners, a list of corner names and Liberty corners, before it
# sources this file. The others read one Liberty corner, SS unless lib_corner names another.
if {[info exists timing_corners]} {
  define_corners {*}[dict keys $timing_corners]
} else {
  if {![info exists lib_corner]} {
    set lib_corner SS
  }
  set timing_corners [list {} $lib_corner]
}

foreach {corner lib_corner} $timing_corners {
  set corner_option {}
  if {$corner ne ""} {
    set corner_option [list -corner $corner]
  }
  foreach vt $vt_flavours {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}VT_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${lib_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}VT_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
  }

  # The SRAM and register-file models come in one typical view, which serves every corner.
  foreach macro_lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
    read_liberty {*}$corner_option $macro_lib
  }
}
