# an M1 supply rail drawn into the keep-out
set die [$block getDieArea]
set net [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
set layer [[[ord::get_db] getTech] findLayer M1]
odb::dbSBox_create $swire $layer [expr {[$die xMax] - 25 * $dbu}] [expr {[$die yMin] + 5 * $dbu}] \
  [$die xMax] [expr {[$die yMin] + 5 * $dbu + 18}] FOLLOWPIN
