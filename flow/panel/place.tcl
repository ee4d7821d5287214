source flow/panel/open.tcl
open_stage $panel_dir/4_1_global.odb

set block [ord::get_db_block]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair at the slow corner with the derates of the constraints
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 75
detailed_placement
check_placement -verbose
estimate_parasitics -placement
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
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $report [format "die %.3f x %.3f um, core %.1f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
puts $report [format "utilization %.1f%% (cells and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "cells %d (no taps or macros), area %.1f um2" $total $cell_area]
foreach tag {L R SL} {
  puts $report [format "%sVT %d cells, %.1f%%" $tag $by_vt($tag) [expr {100.0 * $by_vt($tag) / $total}]]
}
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps at SS with derates" $setup_wns $setup_tns]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps, ideal clocks before the tree" $hold_wns $hold_tns]
close $report

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 -format end
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout cap slew}
exec cat $report_dir/4_place.txt

# outline, cells, macros, straps and pins for the layout picture
set listing [open $report_dir/4_place.boxes w]
set die [$block getDieArea]
puts $listing "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $listing "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        puts $listing "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $listing "pin [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
    }
  }
}
close $listing
write_stage 4_place
