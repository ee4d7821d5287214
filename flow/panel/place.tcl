source flow/panel/open.tcl
open_stage $panel_dir/4_1_global.odb

set block [ord::get_db_block]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair at the slow corner with the derates of the constraints
repair_timing -setup -repair_tns 100 -max_utilization 75
detailed_placement
check_placement -verbose
global_connect
check_supplies

# reports
set report_dir $panel_dir/reports
file mkdir $report_dir
set report [open $report_dir/4_place.txt w]

set total 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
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
puts $report [format "cells %d (no taps or macros), area %.1f um2" $total $cell_area]
foreach tag {L R SL} {
  puts $report [format "%sVT %d cells, %.1f%%" $tag $by_vt($tag) [expr {100.0 * $by_vt($tag) / $total}]]
}
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps (ideal clocks)" [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]]
close $report

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
exec cat $report_dir/4_place.txt

write_stage 4_place
