# one gate moved into the middle of the keep-out
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 15 * $dbu}] [expr {[$die yMin] + 15 * $dbu}]
    break
  }
}
