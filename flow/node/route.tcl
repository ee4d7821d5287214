source flow/node/open.tcl
set ::clock_tree_built 1
open_stage $node_dir/5_2_grt.odb

if {![grt::have_routes]} {
  error "$node_dir/5_2_grt.odb holds no global routes"
}

# detailed route along the stored guides, M2 to M7
set report_dir $node_dir/reports
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

set violations 0
if {[file exists $report_dir/5_route_drc.rpt]} {
  set drc [open $report_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "router violations $violations"

check_antennas -report_file $report_dir/5_route_antennas.txt
if {![design_is_routed]} {
  error "the node has unrouted nets"
}
report_design_area
write_stage 5_route
