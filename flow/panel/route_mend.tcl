source flow/panel/open.tcl
set ::clock_tree_built 1
open_stage $panel_dir/5_route.odb
set report_dir $panel_dir/reports

# The router can end with a few violations that its last iterations no
# longer move, such as one M4 spacing marker beside a register file pin in
# the release run. The nets that each marker names, and the nets of the
# macro pins beside it, lose their wires and are routed again along their
# stored guides.
set report ""
if {[file exists $report_dir/5_route_drc.rpt]} {
  set drc [open $report_dir/5_route_drc.rpt]
  set report [read $drc]
  close $drc
}
set markers [regexp -all -line {^\s*violation type:} $report]
puts "router violations before the mend $markers"
if {$markers == 0} {
  write_stage 5_2_route
  exit
}
if {![grt::have_routes]} {
  error "$panel_dir/5_route.odb holds no global routes"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {$units / 2}]
set names {}
foreach {all sources x0 y0 x1 y1} [regexp -all -inline -line \
    {srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report] {
  set box_x0 [expr {round($x0 * $units) - $margin}]
  set box_y0 [expr {round($y0 * $units) - $margin}]
  set box_x1 [expr {round($x1 * $units) + $margin}]
  set box_y1 [expr {round($y1 * $units) + $margin}]
  foreach source [split [string trim $sources] " "] {
    set name [regsub {^[a-z]+:} $source ""]
    if {[string match net:* $source]} {
      lappend names $name
    } elseif {[string match inst:* $source]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\\" ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "no cell $name in the router's report"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMax] >= $box_x0 && [$pin xMin] <= $box_x1 && [$pin yMax] >= $box_y0 && [$pin yMin] <= $box_y1} {
          lappend names [$net getName]
        }
      }
    }
  }
}
set destroyed 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\\" ""} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the router's report"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
    puts "mend: wire of $name removed"
  }
}
if {$destroyed == 0} {
  error "the router's report names no routed net"
}

# A pin can be left without an access point (DRT-1231) by the kept wires
# around it, on a net that the mend did not touch. The wires of that cell's
# nets and of its neighbours' nets then go too, and the route starts again,
# four times at most.
proc destroy_wires_around {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\" ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $inst_name"
  }
  set box [$inst getBBox]
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set destroyed 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1
        || [[$other getMaster] isBlock]} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  puts "mend: $destroyed wires removed around $inst_name"
}

set_routing_layers -signal M2-M5 -clock M4-M5
for {set attempt 1} {1} {incr attempt} {
  set route_log $report_dir/5_2_route_$attempt.log
  utl::redirectFileBegin $route_log
  set failed [catch {detailed_route -output_drc $report_dir/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
  utl::redirectFileEnd
  set file [open $route_log]
  set log [read $file]
  close $file
  puts -nonewline $log
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    error "detailed route of the mend: $message"
  }
  destroy_wires_around [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

set violations 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
  set drc [open $report_dir/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "router violations $violations"
if {$violations > 0} {
  error "the mend leaves $violations router violations"
}
check_antennas -report_file $report_dir/5_2_route_antennas.txt
if {![design_is_routed]} {
  error "the panel has unrouted nets after the mend"
}
write_stage 5_2_route
