# bank 0 turned back to R0, its pins facing the west edge
foreach inst [$block getInsts] {
  if {[string match *u_chan_store*banks?0?* [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
