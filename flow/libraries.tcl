# LIBERTY
if {![info exists lib_corner]} {
  set lib_corner SS
}
foreach vt $vt_flavours {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${lib_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${lib_corner}_nldm_220123.lib
}

# The SRAM and register-file models come in one typical view, which serves every corner.
foreach macro_lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
  read_liberty $macro_lib
}
