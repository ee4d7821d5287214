# one gate moved onto channel bank 2
set banks {}
foreach inst [$block getInsts] {
  if {[string match *u_chan_store*bank* [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict set banks [$inst getName] $inst
  }
}
set box [[dict get $banks [lindex [lsort -dictionary [dict keys $banks]] 2]] getBBox]
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMin] + 2700}]
    break
  }
}
