# one gate moved onto channel bank 2
foreach inst [$block getInsts] {
  if {[string match *u_chan_store*banks?2?* [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMin] + 2700}]
    break
  }
}
