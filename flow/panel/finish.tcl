source flow/panel/open.tcl
source flow/panel/corners.tcl
source flow/panel/report.tcl
set ::clock_tree_built 1
open_corners_stage $panel_dir/5_2_route.odb

set block [ord::get_db_block]

# fill every row, each threshold voltage with its own fillers
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# Database, DEF and netlist are written before extraction, which drops the
# router's patches.
write_db $panel_dir/final.odb
write_def $panel_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $panel_dir/final.v
write_sdc $panel_dir/final.sdc

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $panel_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $panel_dir/final.spef
}

report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage_report 6_final
report_clock_slew 6_final

# macro outlines for the layout picture
set dbu [$block getDbUnitsPerMicron]
set listing [open $panel_dir/reports/6_final.macros w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $listing [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $listing
