# A final DEF in which eco_net_0 has a stray M6 wire 40 nm beside the clk trunk on M6, whose rule asks for 64, for
# the finish session to reject.
lassign $argv good_path bad_path
set good [open $good_path]
set bad [open $bad_path w]
fconfigure $good -translation lf -encoding iso8859-1
fconfigure $bad -translation lf -encoding iso8859-1
set net {}
set added 0
while {[gets $good line] >= 0} {
  regexp {^    - (\S+)} $line -> net
  puts $bad $line
  if {$net eq "eco_net_0" && !$added && [string match "      + ROUTED *" $line]} {
    puts $bad "      NEW M6 ( 110000 2264 ) ( 111000 * )"
    set added 1
  }
}
close $good
close $bad
if {!$added} {
  puts "eco_net_0 has no routed wire"
  exit 1
}
puts "added an M6 wire to eco_net_0 beside clk"
