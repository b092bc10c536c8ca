# MODES
# Sign-off times func (scan_en held at 0) at SS and FF, and shift (scan_en timed as data, 5 ns clock) apart.
# The stages that repair after the tree time the same: func in the scenes slow and fast, and shift in a scene of
# its own at FF, where only hold can bind. Repair and reports without -scenes span all three.
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_fast -mode shift -liberty [dict get $liberty_files fast]
read_sdc $::env(SDC_SHIFT_FILE)
set_propagated_clock [all_clocks]

set_mode func
