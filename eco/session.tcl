source [file join [file dirname [info script]] .. flow settings.tcl]
set thread_count $::env(ECO_THREADS)
set_thread_count $thread_count
set work $::env(ECO_DIR)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef [lsort [glob $platform_dir/lef/fakeram*.lef $platform_dir/lef/fakeregfile*.lef]] {
  read_lef $macro_lef
}
