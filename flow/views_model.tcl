source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(VIEW_THREADS)

# One corner a session. With two loaded, the fast model takes the slow clock-to-output and hides hold at the top.
set lib_corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(FINAL_DB)
read_spef $::env(VIEW_SPEF)

# The SDC has no driving cell, whose delay on the clock port would enter every arc of the model.
read_sdc $::env(MODEL_SDC)

# Each mode and corner has a library name of its own, so that a top can read every model at once.
set mode $::env(VIEW_MODE)
write_timing_model -library_name ${level}_${mode}_$lib_corner -cell_name $level $::env(VIEW_LIB)
