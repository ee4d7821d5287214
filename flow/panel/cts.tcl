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

# A macro blocks M1 to M4, and the router keeps only the clock nets above
# the leaves on M4 and M5. A leaf net, which drives flops, is routed as a
# signal, so a leaf whose flops lie across a macro from its buffer gets a
# long M2 and M3 wire past the macro (98 ps of clock slew at TT at the
# u_link_tx flops east of the Gram accumulator). Such flops get a buffer of
# their own among them, at the depth of the other leaves, fed by a buffer
# beside the leaf's parent, whose net drives no flop and is routed as a clock.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The detour is counted against the macro's open end. Flops that it
# lengthens by less than 20 um stay on their leaf.
proc open_end {macro} {
  set box [$macro getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
    return [expr {[$box yMax] + 2 * $dbu}]
  }
  return [expr {[$box yMin] - 2 * $dbu}]
}

proc blocked {from_x from_y x y macro} {
  set box [$macro getBBox]
  foreach value [list $from_y $y] {
    if {$value < [$box yMin] || $value > [$box yMax]} {
      return 0
    }
  }
  if {!(($from_x < [$box xMin] && $x > [$box xMax]) || ($from_x > [$box xMax] && $x < [$box xMin]))} {
    return 0
  }
  set end_y [open_end $macro]
  set detour [expr {abs($end_y - $from_y) + abs($end_y - $y) - abs($from_y - $y)}]
  return [expr {$detour >= 20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc far_side_sinks {net macro} {
  lassign [inst_center [[driver_of $net] getInst]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [inst_center [$iterm getInst]] x y
    if {[blocked $driver_x $driver_y $x $y $macro]} {
      lappend far $iterm
    }
  }
  return $far
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# the clock port or gate above a tree buffer
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The tree builder leaves some buffers over the macros, so the sides are
# judged after legalization.
detailed_placement

# tree nets from the clock pins down through buffers and clock gates
set leaves_by_root {}
set pending {}
foreach clock {core_clk fh_clk} {
  lappend pending [[$block findBTerm $clock] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend leaves_by_root [tree_root $net] $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}

# A far flop joins a leaf of its own tree on its side within 15 um. The
# rest of each tree's far flops share a buffer among them.
set sides {}
set rejoined 0
dict for {root nets} $leaves_by_root {
  foreach net $nets {
    set parent [[[[driver_of $net] getInst] findITerm A] getNet]
    foreach macro $macros {
      foreach iterm [far_side_sinks $net $macro] {
        lassign [inst_center [$iterm getInst]] x y
        set best NULL
        set best_distance [expr {15 * $dbu}]
        foreach other $nets {
          lassign [inst_center [[driver_of $other] getInst]] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance < $best_distance && ![blocked $other_x $other_y $x $y $macro]} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best ne "NULL"} {
          $iterm disconnect
          $iterm connect $best
          incr rejoined
        } else {
          dict lappend sides [list $parent $macro] $iterm
        }
      }
    }
  }
}
puts "$rejoined far flops moved to a leaf on their side"

# The feed buffer stands beside the parent buffer, so that the clock gate
# above them drives no long wire. A BUFx16f there loaded the gate's ICGx1
# enough to delay every flop of the gated tree by 17 ps.
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set far_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {key iterms} $sides {
  lassign $key parent macro
  set upper [[driver_of $parent] getInst]
  if {![string match BUF* [[$upper getMaster] getName]]} {
    error "flops across [$macro getName] hang on a leaf below [$upper getName], which is no tree buffer"
  }
  set feed [[$upper findITerm A] getNet]

  set feed_buffer [odb::dbInst_create $block $feed_master clkbuf_feed_$index]
  set feed_net [odb::dbNet_create $block clknet_feed_$index]
  $feed_net setSigType CLOCK
  [$feed_buffer findITerm A] connect $feed
  [$feed_buffer findITerm Y] connect $feed_net
  $feed_buffer setLocation {*}[$upper getLocation]
  $feed_buffer setPlacementStatus PLACED

  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set far_buffer [odb::dbInst_create $block $far_master clkbuf_far_$index]
  set far_net [odb::dbNet_create $block clknet_far_$index]
  $far_net setSigType CLOCK
  [$far_buffer findITerm A] connect $feed_net
  [$far_buffer findITerm Y] connect $far_net
  $far_buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $far_buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $far_net
  }
  puts [format "%d flops across %s from their leaves moved to clkbuf_far_%d, fed beside %s" \
    [llength $iterms] [$macro getName] $index [$upper getName]]
  incr index
}

# leaves left without flops
set empty {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [llength [$net getITerms]] == 1} {
    lappend empty $net
  }
}
foreach net $empty {
  set leaf [[driver_of $net] getInst]
  puts "removed empty leaf [$leaf getName]"
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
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
