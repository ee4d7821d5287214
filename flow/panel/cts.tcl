source flow/panel/open.tcl
source flow/panel/corners.tcl
source flow/panel/report.tcl
open_corners_stage $panel_dir/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are routed on M4 and M5, at about 19 ohm/um against the
# platform's estimate of 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off here and get a buffer of
# their own beside a leaf buffer of the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    dict lappend macro_clocks [list $inst [[$iterm getNet] getName] [[$iterm getMTerm] getName]] $iterm
    $iterm disconnect
  }
}
puts "[dict size $macro_clocks] macro clock loads taken off their trees"

# register trees
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -apply_ndr none

# The tree builder puts its root buffers some 80 um from the core_clk pin,
# and the port's driving cell then gave 88 ps of slew at SS. A buffer at each
# clock pin keeps that net short.
foreach clock {core_clk fh_clk} {
  set bterm [$block findBTerm $clock]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set pin_y [expr {min(max($pin_y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
  insert_buffer -net $clock -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_port_$clock -net_name clknet_port_$clock
}

# The nets that drive flops directly, found by walking down from the clock
# port through the tree buffers, without passing a clock gate. The tree's
# dummy loads are buffers with no output net.
proc leaf_nets {port} {
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set output NULL
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
      }
      if {$output ne "NULL"} {
        lappend pending $output
      } elseif {[string match SDFH* [$master getName]]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A macro clock pin loads a leaf with 25 fF, which took its slew to 97 ps at
# SS. Each macro gets a buffer of its own on the input net of the nearest
# leaf buffer, so that it is clocked at about the leaf arrival.
foreach clock {core_clk fh_clk} {
  set leaves($clock) [leaf_nets $clock]
  puts "$clock: [llength $leaves($clock)] leaf nets"
}
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
dict for {key iterms} $macro_clocks {
  lassign $key inst clock pin
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach net $leaves($clock) {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s beside %s, %.1f um away" [$inst getName] $pin $clock [[$best getInst] getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

# Port budgets count from the mean register arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_clock_latency -scenes ss
write_stage_report 4_cts_before_repair

# Setup and hold repair at both corners. The hold margin covers the few
# picoseconds that the top loses against the panel timed alone.
repair_timing -setup -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 10 -max_utilization 75
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies

report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_clock_latency -scenes ss
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {fanout cap slew}
write_stage_report 4_cts
report_clock_slew 4_cts
write_stage 4_cts
