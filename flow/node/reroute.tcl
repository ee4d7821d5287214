source flow/node/open.tcl

# The ECO's router keeps every wire that it did not remove, and on
# node-route-5 it stopped at 2,047 violations (1,033 shorts, 654 end-of-line
# keep-outs) in the EP core lanes and over the combiner, where its 91 clock
# leaf twins and 46 hold buffers went, for its last 61 iterations, after
# 1 h 40 min. The first ECO pass therefore ends at global routes, and every
# signal wire goes here: the whole node is routed again along the ECO's
# global routes, as the first detailed route was. The second and third
# passes' global routes go the same way (5_5_eco to 5_5_reroute, 5_6_eco to
# 5_6_reroute).
set reroute_from 5_3_eco
set reroute_to 5_4_reroute
if {[info exists ::env(REROUTE_FROM)]} {
  set reroute_from $::env(REROUTE_FROM)
  set reroute_to $::env(REROUTE_TO)
}
read_db $node_dir/$reroute_from.odb
set report_dir $node_dir/reports

# an ECO with nothing to repair changes nothing
set log [open $node_dir/logs/$reroute_from.log]
set eco_log [read $log]
close $log
if {![regexp -line {^ECO: (\d+) kinds of miss} $eco_log -> eco_misses]} {
  error "$node_dir/logs/$reroute_from.log names no count of misses"
}
puts "ECO misses $eco_misses"
if {$eco_misses == 0} {
  write_stage $reroute_to
  exit
}

if {![grt::have_routes]} {
  error "$node_dir/$reroute_from.odb holds no global routes"
}
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$destroyed signal wires removed"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/${reroute_to}_drc.rpt -drc_report_iter_step 10 -verbose 1

set violations 0
if {[file exists $report_dir/${reroute_to}_drc.rpt]} {
  set drc [open $report_dir/${reroute_to}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "router violations $violations"
if {$violations > 0} {
  error "the reroute leaves $violations router violations"
}
check_antennas -report_file $report_dir/${reroute_to}_antennas.txt
if {![design_is_routed]} {
  error "the node has unrouted nets after the reroute"
}
write_stage $reroute_to
