# an M3 wire added to a signal net across the keep-out
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M3]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    break
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMin] + 10 * $dbu}]
$encoder addPoint [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMin] + 20 * $dbu}]
$encoder end
puts "wire added to [$net getName]"
