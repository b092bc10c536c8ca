# A placed database whose first spare flip-flop has its clock pin left open, for scripts/check_floorplan.tcl to
# reject.
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    puts "clock pin of [$inst getName] left open"
    break
  }
}
write_db $::env(FAULT_DB)
