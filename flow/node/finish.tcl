source flow/node/open.tcl
set ::clock_tree_built 1
# FINISH_FROM names another stage to finish, such as 5_route when the ECO
# has not run to its end
set source_stage 5_6_reroute
if {[info exists ::env(FINISH_FROM)]} {
  set source_stage $::env(FINISH_FROM)
}
puts "finishing $node_dir/$source_stage.odb"
open_stage_corners $node_dir/$source_stage.odb

# fill every row, each threshold voltage with its own fillers (the first
# start, with R fillers alone, stopped on DPL-0050 at the L rows)
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Database, DEF and netlist are written before extraction, which drops the
# router's patches.
write_db $node_dir/final.odb
write_def $node_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $node_dir/final.v
write_sdc $node_dir/final.sdc

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $node_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $node_dir/final.spef
}

set report_dir $node_dir/reports
file mkdir $report_dir

# SRAM outlines for the layout picture (they have no layout in the kit)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing [open $report_dir/6_final.macros w]
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $listing [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $listing

report_clock_skew
report_clock_latency
report_corners
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/6_final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_checks -path_delay max -scenes ss -group_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes ff -group_path_count 1 -format end -digits 1
report_design_area
puts "wrote $node_dir/final.odb"
