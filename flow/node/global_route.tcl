source flow/node/open.tcl
source flow/node/clock_balance.tcl
source flow/node/clock_trunk.tcl

set ::clock_tree_built 1
open_stage_corners $node_dir/4_cts.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# routing layers: M1 to M7 for the top, M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

set report_dir $node_dir/reports
file mkdir $report_dir
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
write_db $node_dir/5_1_grt_unrepaired.odb

# The trees are levelled again on the global routes. In node-route-1 the
# register tree's trunk read 110 ps slower there than on the placement
# estimate, while the gates' tree moved little, so scan shift paths from
# gated to ungated flops missed hold by up to 174 ps at FF.
detailed_placement
estimate_parasitics -global_routing
set ::clock_parasitics -global_routing
global_route -start_incremental
balance_clocks _grt
detailed_placement
global_route -end_incremental

# The trees' cells stay where they are from here on, because the trees were
# levelled on these routes. Left movable, a trunk repeater was shifted by
# three sites in a later legalization, its net was routed again without
# its detour, and the west half of core_clk came 40 ps early, which broke
# hold from the sequencer into the configuration slave by 28 ps at SS.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# repair with global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
report_corners
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/5_1_hold_before_repair.rpt
repair_timing -setup -setup_margin 0
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt

# antennas ahead of detailed routing
repair_antennas -iterations 5 -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_corners
report_trunk
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_1_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/5_1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_electrical.rpt

write_stage 5_1_grt
