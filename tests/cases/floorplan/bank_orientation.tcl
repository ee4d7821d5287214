# bank 0 turned back to R0, its pins facing the west edge
set banks {}
foreach inst [$block getInsts] {
  if {[string match *u_chan_store*bank* [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict set banks [$inst getName] $inst
  }
}
set bank [dict get $banks [lindex [lsort -dictionary [dict keys $banks]] 0]]
$bank setPlacementStatus PLACED
$bank setOrient R0
