source flow/node/open.tcl

open_stage $node_dir/4_1_global.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_wire_rc -clock -layer M5

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legal placement, then setup repair at the slow corner with the derates of the constraints
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -placement
set report_dir $node_dir/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 1

# cells by threshold voltage, and their share of the free rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set total 0
set cell_area 0.0
foreach tag {L R SL} {
  set by_vt($tag) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr total
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    incr by_vt($tag)
  }
}
puts [format "cells %d (no taps or macros), area %.1f um2, %.1f%% of %.1f um2 of rows" \
  $total $cell_area [expr {100.0 * $cell_area / $row_area}] $row_area]
foreach tag {L R SL} {
  puts [format "%sVT %d cells, %.1f%%" $tag $by_vt($tag) [expr {100.0 * $by_vt($tag) / $total}]]
}

write_stage 4_place
write_verilog $node_dir/4_place.v
