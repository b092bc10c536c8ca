# A routed database with the wire of one signal net removed, for scripts/check_routed.tcl to reject.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    odb::dbWire_destroy [$net getWire]
    puts "removed the wire of [$net getName]"
    break
  }
}
write_db $::env(BAD_DB)
