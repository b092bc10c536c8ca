read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

# The scan input of the first flip-flop of chain 3 is left open, behind the port's buffers, which cuts the chain
# before its first stage.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set cut ""
while {$cut eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set cut $iterm
    } elseif {[[$iterm getInst] findITerm Y] ne "NULL"} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {$cut eq ""} {
  error "no scan input found behind scan_in\[3\]"
}
puts "scan input of [[$cut getInst] getName] left open"
$cut disconnect
write_db $::env(FAULT_DB)
