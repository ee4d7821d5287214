source flow/panel/open.tcl
source flow/panel/corners.tcl
source flow/panel/report.tcl
set ::clock_tree_built 1
open_corners_stage $panel_dir/4_cts.odb

# The test_mode port sits at the east end of the south edge, and its input
# buffer fed both reset synchronisers' bypass over 170 um of wire, which
# extraction put at 388 ps against the 320 ps limit. The repair passes below
# left it there. Repeaters at most 40 um apart lead to each synchroniser
# before routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[lindex [[[$block findBTerm test_mode] getNet] getITerms] 0] getInst]
lassign [$port_buffer getLocation] from_x from_y
set test_loads {}
foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend test_loads $iterm
  }
}
set index 0
foreach iterm $test_loads {
  lassign [[$iterm getInst] getLocation] to_x to_y
  set steps [expr {int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / (40.0 * $dbu)))}]
  set load $iterm
  for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
    set x [expr {($from_x + ($to_x - $from_x) * $step / double($steps)) / $dbu}]
    set y [expr {($from_y + ($to_y - $from_y) * $step / double($steps)) / $dbu}]
    insert_buffer -load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
      -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
      -buffer_name test_mode_repeater -net_name test_mode_segment
    foreach other [[$load getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set load [[$other getInst] findITerm A]
      }
    }
    incr index
  }
}
puts "$index repeaters on test_mode"
detailed_placement
check_placement -verbose

# The panel routes on M1 to M5 only, so that the top keeps M6 and M7 over
# it. M1 carries the cells' own pins and rails. Clock nets above the leaves
# stay on M4 and M5, whose resistance the tree was built for, and the router
# takes the leaf nets as signals.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

set report_dir $panel_dir/reports
file mkdir $report_dir
pin_access
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -congestion_iterations 50 -verbose

# repair on global-route parasitics
# Extraction after detailed route gave 336 ps on nets that the global routes
# had put under the 320 ps limit, so slew is repaired to 20% under it.
estimate_parasitics -global_routing
write_stage_report 5_1_grt_before_repair
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# The reroute of the repaired nets moves clock and reset wires, and in the
# first pass this left two scan inputs 18 ps short of hold at FF. Slew and
# hold are repaired once more on the new routes.
estimate_parasitics -global_routing
write_stage_report 5_1_grt_first_repair
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -hold -hold_margin 10 -max_utilization 80
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_second.rpt

# ASAP7 has no antenna rules, so this finds nothing by design
check_antennas -report_file $report_dir/5_1_antennas.txt

global_connect
check_supplies
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_check_types -max_slew -max_capacitance -violators
write_stage_report 5_1_grt
report_clock_slew 5_1_grt
write_stage 5_1_grt
