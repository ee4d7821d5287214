# the east panel moved 3 um further east
set panel [$block findInst u_panel3]
set box [$panel getBBox]
$panel setPlacementStatus PLACED
$panel setLocation [expr {[$box xMin] + 3 * $dbu}] [$box yMin]
