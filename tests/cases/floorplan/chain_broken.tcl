# the scan input of one flop in the middle of a chain left open
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set fed_by_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set fed_by_flop 1
    }
  }
  if {$fed_by_flop} {
    [$inst findITerm SI] disconnect
    puts "opened [$inst getName]/SI"
    break
  }
}
