source flow/node/open.tcl
source flow/node/clock_balance.tcl
source flow/node/clock_trunk.tcl

open_stage_corners $node_dir/4_place.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAMs' timing views carry no insertion delay, so the tree builder would
# give them a macro tree of their own and clock them well before the flops
# that face them. Their clock pins are taken off the net here and put on the
# register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "[llength $sram_clocks] SRAM clock pins held off the tree"

# The panels' clock pins come off the tree as well. The builder reads their
# insertion delay from the timing views as nanoseconds and then strings over a
# thousand delay buffers into the register tree, and its four-sink fh_clk
# tree came out 420 ps apart. Each panel pin gets a buffer chain of its own
# from the clock port below.
set panel_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "epd_panel"} {
    continue
  }
  foreach clock {core_clk fh_clk} {
    set iterm [$inst findITerm $clock]
    if {[[$iterm getNet] getName] ne $clock} {
      error "[$inst getName]/$clock is not on $clock"
    }
    dict lappend panel_clocks $clock $iterm
    $iterm disconnect
  }
}
puts "[llength [dict get $panel_clocks core_clk]] panels held off the trees"

# The gates are clustered by the macro rules, whose defaults hung four gates
# 168 um apart on one leaf, so those rules get the register clusters' size
# and diameter. The SRAMs and panels are off the nets by then, because their
# views' insertion delays are read wrongly.
#
# Clock gate cloning. The flops behind one gate are spread along their data
# path, up to 235 um apart, so the tree that the builder grows behind a gate
# is two levels deep and its flops came out 180 ps after the ungated ones.
# Each gate is copied once for every 20 um square that holds its flops, at
# most 12 flops a copy, and the gate and each copy are placed among their
# flops and drive them directly from a leaf of the tree. Every gate becomes an
# ICGx4, because ICGx1 took 20 to 94 ps at FF with its load and that spread
# went straight into the skew (its clock input is no larger).
set gate_copies 0
set bin [expr {20 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set bins {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
  }
  set groups {}
  dict for {key iterms} $bins {
    for {set start 0} {$start < [llength $iterms]} {incr start 12} {
      lappend groups [lrange $iterms $start [expr {$start + 11}]]
    }
  }
  set index 0
  set first_x 0
  set first_y 0
  foreach iterm [lindex $groups 0] {
    lassign [[$iterm getInst] getLocation] x y
    incr first_x $x
    incr first_y $y
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$first_x / $count}] [expr {$first_y / $count}]
  $gate setPlacementStatus PLACED
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_copy$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "$gate_copies clock gate copies"
global_connect
detailed_placement

# core_clk trunk: 32 columns of about 20 um, a BUFx16f every 60 um at most
set trunk_master BUFx16f_ASAP7_75t_L
set trunk_max_run 60
set tap_nets [build_trunk core_clk 5]
global_connect
detailed_placement

set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 12 -macro_clustering_max_diameter 20 \
  -dont_use_dummy_load -repair_clock_nets -apply_ndr none \
  -clk_nets [concat $tap_nets cfg_clk]

# The tree builder leaves some leaves far from their branch, and one at the
# die's south-west corner hung 318 um from its branch behind two repeaters,
# 230 ps after the mean. A leaf more than 80 um from its branch moves to the
# nearest branch of the same tree when that is at least 40 um nearer, and
# repeaters left without a load are removed. A branch takes at most two moved
# leaves, because one branch took 15 of 19 when it was left open.
proc branch_of {leaf} {
  set branch [driver_inst [[$leaf findITerm A] getNet]]
  while {$branch ne "NULL" && ![string match clkbuf_* [$branch getName]]} {
    set branch [driver_inst [[$branch findITerm A] getNet]]
  }
  return $branch
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
    set branch [branch_of $inst]
    if {$branch ne "NULL"} {
      dict set branches $tree [$branch getName] $branch
    }
  }
}
set moved 0
set taken {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
    continue
  }
  set branch [branch_of $inst]
  if {$branch eq "NULL" || [distance $inst $branch] <= 80 * $dbu} {
    continue
  }
  set best $branch
  dict for {name other} [dict get $branches $tree] {
    if {[dict exists $taken $name] && [dict get $taken $name] >= 2} {
      continue
    }
    if {[distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  if {[distance $inst $best] > [distance $inst $branch] - 40 * $dbu} {
    continue
  }
  dict incr taken [$best getName]
  set input [$inst findITerm A]
  set repeater [driver_inst [$input getNet]]
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  while {$repeater ne "NULL" && ![string match clkbuf_* [$repeater getName]]} {
    set net [[$repeater findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} {
      break
    }
    set above [driver_inst [[$repeater findITerm A] getNet]]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    set repeater $above
  }
  incr moved
  puts [format "%s moved from %s (%.0f um) to %s (%.0f um)" [$inst getName] [$branch getName] \
    [expr {[distance $inst $branch] / double($dbu)}] [$best getName] [expr {[distance $inst $best] / double($dbu)}]]
}
puts "$moved far leaves moved to a nearer branch"

# A buffer at each clock pin keeps the port's net short, because the tree's
# root buffers stand far from the pins and the port's driving cell gave a
# slow edge there.
foreach clock {core_clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set pin_y [expr {min(max($pin_y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
  insert_buffer -net $clock -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_port_$clock -net_name clknet_port_$clock
}
write_db $node_dir/4_cts_tree.odb


# SRAM clock pins on the nearest leaf of their clock's register tree
proc leaf_nets {port} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set flop ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set flop $iterm
      }
    }
    if {$driver eq "" || $flop eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[catch {clock_port $flop} found]} {
      puts "leaf [$net getName]: $found"
      continue
    }
    if {$found eq $port} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# input of the nearest leaf of the register tree, so that it comes out level
# with that leaf. Hung on the leaf itself, two SRAMs' pins slowed one leaf
# to 66 ps at FF and its flops came out 100 ps late.
set leaves [leaf_nets core_clk]
set sram_buffers 0
foreach entry $sram_clocks {
  lassign $entry iterm old_net
  if {$old_net ne "core_clk"} {
    error "[[$iterm getInst] getName] was clocked from $old_net, not core_clk"
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf for [[$iterm getInst] getName]"
  }
  incr sram_buffers
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$sram_buffers]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on clkbuf_sram_%d beside the pin, fed as %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $sram_buffers [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Panel chains: a BUFx12 every 90 um along an L from the clock port to the
# panel's pin, two rows outside the panel's edge.
proc panel_chain {iterm clock root_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $clock]
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set core [$block getCoreArea]
  set panel [[$iterm getInst] getName]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$root_y < [$pin_box yMin]} {
    set pin_y [expr {[$pin_box yMin] - 2 * [$master getHeight]}]
  } else {
    set pin_y [expr {[$pin_box yMax] + [$master getHeight]}]
  }
  set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set run_y [expr {abs($pin_y - $root_y)}]
  set length [expr {abs($pin_x - $root_x) + $run_y}]
  set count [expr {max(2, int(ceil(double($length) / (90 * $dbu))))}]
  set net $root_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($index) / ($count + 1) * $length}]
    if {$along <= $run_y} {
      set x $root_x
      set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($along - $run_y)}]
      set y $pin_y
    }
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master ${panel}_${clock}_chain_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${panel}_${clock}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
  puts [format "%s/%s: %d buffers over %.0f um" $panel $clock $count [expr {double($length) / $dbu}]]
}

# The core_clk chains start from a buffer of their own beside the port, so
# that the port drives two buffer inputs at its pin. Fed from the port
# itself, the four chains' first buffers, 42 to 67 um away, hung 17.6 fF of
# wire on the port net in node-route-6; the node's timing model lumps that
# into its core_clk pin, and a chip driver read about 7.5 ps more delay into
# the model than into the routed net (make check-views). fh_clk has no
# register at the top, and its panel inputs are timed from the panels' own
# fh_clk pins.
proc panel_root {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $clock]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master clkbuf_panels_$clock]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$bterm getNet]
  set net [odb::dbNet_create $block clknet_panels_$clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

dict for {clock iterms} $panel_clocks {
  if {$clock eq "core_clk"} {
    set root_net [panel_root $clock]
  } else {
    set root_net [[$block findBTerm $clock] getNet]
  }
  foreach iterm $iterms {
    panel_chain $iterm $clock $root_net
  }
}
set port_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
puts "core_clk port net: $port_loads loads"
if {$port_loads != 2} {
  error "the core_clk port drives $port_loads pins, not its register tree's and its panel chains' root buffers"
}
global_connect
detailed_placement

# constraints again with the tree in place
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

balance_clocks
detailed_placement
estimate_parasitics -placement

# The panels' fh_clk inputs come straight from the north ports, timed from
# each panel's fh_clk pin, while the panel's hold check sits behind its
# internal latency and the 60 ps hold uncertainty. The resizer's hold repair
# stops after two buffers on these nets, so each such pin gets a chain of
# hold cells here, sized from its measured hold slack at 36 ps a cell (an
# HB4 at FF) and held within its setup slack at 113 ps a cell (at SS). The
# pin is earlier than the panel's registers (134 ps flat at SS) and the
# view's setup arc read 37 ps short of flat timing, so 190 ps of setup stays
# back. The chain is placed in the rows just outside the panel's edge at the
# pin, because cells inserted at the pin itself all land in the panel's halo.
proc hold_chains {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set added 0
  foreach panel {u_panel0 u_panel1 u_panel2 u_panel3} {
    set inst [$block findInst $panel]
    set panel_box [$inst getBBox]
    foreach pin [get_pins -quiet $panel/* -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[regexp {/(core_clk|fh_clk)$} $name]} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold eq "INF" || $hold >= $margin} {
        continue
      }
      set setup [get_property $pin slack_max]
      set count [expr {int(ceil(($margin - $hold) / 36.0))}]
      if {$setup ne "" && $setup ne "INF"} {
        set count [expr {min($count, max(0, int(($setup - 190) / 113.0)))}]
      }
      set pin_box [[$inst findITerm [lindex [split $name /] end]] getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      if {[$pin_box yMin] > ([$panel_box yMin] + [$panel_box yMax]) / 2} {
        set y [expr {([$panel_box yMax] + 8 * [$master getHeight]) / double($dbu)}]
      } else {
        set y [expr {([$panel_box yMin] - 8 * [$master getHeight]) / double($dbu)}]
      }
      for {set index 0} {$index < $count} {incr index} {
        incr added
        insert_buffer -load_pins [list $name] -buffer_cell HB4xp67_ASAP7_75t_R -location [list $x $y] \
          -buffer_name hold_chain_$added -net_name hold_chain_net_$added
      }
    }
  }
  return $added
}

set added [hold_chains 20]
detailed_placement
estimate_parasitics -placement
set added [expr {$added + [hold_chains 20]}]
detailed_placement
estimate_parasitics -placement
puts "$added hold chain buffers at the panels' inputs"

# leaves whose register clock pins read over the clock slew limit at SS
puts "[split_clock_leaves $clock_pin_slew_limit cts_clock_leaf] clock leaves split for register clock pin slew"
detailed_placement
estimate_parasitics -placement

# repair: slew on the tree and the nets, then setup, then hold at SS and FF
repair_clock_nets
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
# Hold repair may use the two smaller hold cells in RVT and LVT. HB4 took
# 104 to 140 ps a cell at SS and broke the setup of the soft_tready input.
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
estimate_parasitics -placement
check_placement -verbose
global_connect
check_supplies

# reports
set report_dir $node_dir/reports
file mkdir $report_dir
report_trunk
report_clock_skew
report_clock_latency
report_corners
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_electrical.rpt
report_checks -path_delay max -scenes ss -group_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes ff -group_path_count 1 -format end -digits 1

write_stage 4_cts
