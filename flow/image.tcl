source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef [lsort [glob $platform_dir/lef/fakeram*.lef $platform_dir/lef/fakeregfile*.lef]] {
  read_lef $macro_lef
}
read_def $::env(IMAGE_DEF)

# Cells are drawn only when a row is a few pixels high, so the picture is rendered large and shrunk afterwards.
save_image -width 1400 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M4 true} \
  $::env(IMAGE_FILE)
