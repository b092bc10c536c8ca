# A scratch DEF with one special wire of one held net moved up by an M4 pitch, for the route session to reject.
lassign $argv good_path bad_path
set good [open $good_path]
set bad [open $bad_path w]
fconfigure $good -translation lf -encoding iso8859-1
fconfigure $bad -translation lf -encoding iso8859-1
set moved {}
set net {}
while {[gets $good line] >= 0} {
  regexp {^    - (\S+)} $line -> net
  if {$moved eq "" && $net ne "" && ![string match V* $net] \
    && [regexp {^(\s+NEW M4 24 \( \d+ )(\d+)( \) \( \d+ )(\d+)( \).*)$} $line -> a y1 b y2 c]} {
    set line "$a[expr {$y1 + 48}]$b[expr {$y2 + 48}]$c"
    set moved $net
  }
  puts $bad $line
}
close $good
close $bad
if {$moved eq ""} {
  puts "no M4 special wire found"
  exit 1
}
puts "moved one M4 wire of $moved"
