source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(VIEW_THREADS)
read_db $::env(FINAL_DB)

# Supply straps reach M9 over the whole die, so every layer in use is blocked over it and the top reaches the
# block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
