# an M2 wire that ends 0.5 um west of the keep-out, with a router patch that
# reaches 1 um into it
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M2]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    break
  }
}
set edge_x [expr {[$die xMax] - 30 * $dbu}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$edge_x - 5 * $dbu}] [expr {[$die yMin] + 10 * $dbu}]
$encoder addPoint [expr {$edge_x - $dbu / 2}] [expr {[$die yMin] + 10 * $dbu}]
$encoder addRect 0 [expr {-$dbu / 20}] [expr {3 * $dbu / 2}] [expr {$dbu / 20}]
$encoder end
puts "wire with a patch added to [$net getName]"
