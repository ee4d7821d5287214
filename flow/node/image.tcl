set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
source flow/node/open.tcl
read_db $node_dir/$stage.odb

# outline, cells, macros and pins for the layout picture
set block [ord::get_db_block]
set listing [open $node_dir/reports/$stage.boxes w]
set die [$block getDieArea]
puts $listing "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  puts $listing "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $listing "pin [expr {[$box xMin] - 600}] [expr {[$box yMin] - 600}] [expr {[$box xMax] + 600}] [expr {[$box yMax] + 600}]"
    }
  }
}
close $listing
