# the scan input of the tenth flop on chain 0 left open
set net [[$block findBTerm {scan_in[0]}] getNet]
for {set count 0} {$count < 10} {incr count} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
