source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(VIEW_THREADS)
read_db $::env(FINAL_DB)

# PARASITICS
# The kit has one set of RC rules, which sign-off applies at SS, FF and TT alike, so one extraction serves every
# corner. The platform's RC script gives the via resistances. Couplings are kept for the SPEF.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
