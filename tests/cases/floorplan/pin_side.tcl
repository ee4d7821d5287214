# smp_tvalid moved to the south edge
set bpin [lindex [[$block findBTerm smp_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box dx]
set height [$box dy]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm smp_tvalid]]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
$bpin setPlacementStatus PLACED
