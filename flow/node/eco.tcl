source flow/node/open.tcl

# ECO on the routed top, with parasitics extracted from its wires. Slew,
# setup and hold misses are repaired. Each of the three passes (5_3_eco from
# the first detailed route, 5_5_eco and 5_6_eco from the first and second
# reroutes) ends at new global routes, and a reroute stage routes the whole
# node again along them. With nothing to repair the database passes on
# unchanged.
set eco_from 5_route
set eco_to 5_3_eco
if {[info exists ::env(ECO_FROM)]} {
  set eco_from $::env(ECO_FROM)
}
if {[info exists ::env(ECO_TO)]} {
  set eco_to $::env(ECO_TO)
}
set ::clock_tree_built 1
open_stage_corners $node_dir/$eco_from.odb

# each pass names its cells apart from the others'
set name_prefix [dict get {5_route eco 5_4_reroute eco2 5_5_reroute eco3} $eco_from]
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

set report_dir $node_dir/reports
file mkdir $report_dir

# The routed wires are extracted in a session of their own (extract.tcl),
# since extraction drops the router's patches from the database in memory.
# The repair reads the extracted parasitics of every net that it keeps. New
# nets have none until they are routed, and the resizer takes wire load
# models for them (EST-0027), which for ASAP7 carry no wire: node-route-5's
# first ECO passed a clock-gate enable net of 8 loads that then read 300 ps
# of slew, hence the margins below. A placement estimate under the
# extraction was tried in ae0ef26: the database edits before the repair then
# stop it (EST-0104) unless every net is estimated and the extraction read
# again, which leaves the edited nets with their old wires.
proc read_spef_corners {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc write_reports {tag} {
  global report_dir
  report_corners
  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${::eco_to}_setup_$tag.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $report_dir/${::eco_to}_hold_$tag.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${::eco_to}_electrical_$tag.rpt
}

# misses: setup at SS, hold at SS and FF, every slew, load and fanout limit,
# and register clock pins over the clock slew limit
proc count_misses {} {
  set misses 0
  if {[sta::worst_slack_scene [sta::find_scene ss] max] < 0} {
    incr misses
  }
  foreach corner {ss ff} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
      incr misses
    }
  }
  set file [open $::report_dir/${::eco_to}_electrical_before.rpt]
  incr misses [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  incr misses [llength [slow_clock_pins $::clock_pin_slew_limit]]
  return $misses
}

read_spef_corners $node_dir/$eco_from.spef
write_reports before
set misses [count_misses]
puts "ECO: $misses kinds of miss and limit violations on the extracted routes"
if {$misses == 0} {
  write_stage $eco_to
  exit
}

# what each cell and each signal net is before the repair
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# Hold buffers on paths that miss setup come out where every hold path
# through them keeps 30 ps after their delay is gone, at SS and FF. The
# repair on the global routes gave the link slices 80 ps of extra hold
# uncertainty for the panels' views, whose earliest arcs are annotated since;
# in node-route-5 the core reset's path to a link slice enable then ran
# through two such buffers (136 ps) and missed setup by 53.7 ps. The margin
# covers the 5% derate that the annotated arcs leave out.
global_route -start_incremental
set hold_buffer_margin 30.0
set candidates {}
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match HB* [get_property $cell ref_name]] && [get_property $pin direction] eq "output"
        && [get_full_name $cell] ni $candidates} {
      lappend candidates [get_full_name $cell]
    }
  }
}
set removed 0
foreach name $candidates {
  set spare ""
  foreach scene {ss ff} {
    set hold_path [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/Y]]
    if {$hold_path eq ""} {
      continue
    }
    set arrivals [dict create]
    foreach point [get_property $hold_path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set left [expr {[get_property $hold_path slack] - ([dict get $arrivals $name/Y] - [dict get $arrivals $name/A])}]
    if {$spare eq "" || $left < $spare} {
      set spare $left
    }
  }
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$spare eq "" || $spare < $hold_buffer_margin || [llength [$output_net getBTerms]]} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
  puts [format "ECO: %s removed, %.1f ps of hold left" $name $spare]
}
puts "ECO: $removed of [llength $candidates] hold buffers on setup misses removed"

# Clock leaves are split ahead of the slew repair, because each twin of a
# clock gate adds a load to its enable and scan-enable nets. Split after it
# in node-route-5, they left 118 clock-gate SE pins at up to 457 ps on the
# ECO's routes.
puts "ECO: [split_clock_leaves $clock_pin_slew_limit ${name_prefix}_clock_leaf] clock leaves split for register clock pin slew"

# The slew margin reaches load pins just over the limit at the end of long
# wires, which repair_design passed by on node-route-2's global routes
# (u_gram_store, 324 ps against 320).
repair_design -slew_margin 5

# Loads that repair_design leaves over the slew limit (RSZ-0075 on their
# drivers) get buffers and nets of their own. In node-route-3 these were eleven clock-gate SE pins on one
# scan-enable net of 53 loads, and one segment of the panel 3 core_clk
# chain with four times the wire of its neighbours.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Loads are buffered in groups of at most 16, in strips along the longer
# side of their box, each group behind its own buffer at its centre.
set group_loads 16
proc buffer_load_groups {net loads master tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    lappend points [list $x $y $load]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set count [llength $points]
  set groups [expr {($count + $::group_loads - 1) / $::group_loads}]
  set size [expr {($count + $groups - 1) / $groups}]
  set added 0
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $points $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    # a single load is split at the middle of its wire
    if {$count == 1} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found driver_x driver_y
          set x [expr {($x + $driver_x) / 2}]
          set y [expr {($y + $driver_y) / 2}]
        }
      }
    }
    incr ::slew_buffers
    incr added
    set name ${::name_prefix}_${tag}_$::slew_buffers
    insert_buffer -buffer_cell [$master getName] -load_pins [lmap point $group {lindex $point 2}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "ECO: %d loads of %s behind %s (%s) at %.1f, %.1f um" [llength $group] [$net getName] $name \
      [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $added
}
set slew_buffers 0

# Nets that repair_design created have no parasitics until they are routed,
# so their fanout is judged without wire. In node-eco-3 one such BUFx16f
# took 88 scan-enable loads across an EP core lane, which read 381 ps of
# slew once routed; its loads are now grouped as above.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend loads $pin
    }
  }
  return $loads
}

proc split_wide_new_nets {} {
  set block [ord::get_db_block]
  set added 0
  set new_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $::nets [$net getName]]} {
      lappend new_nets $net
    }
  }
  foreach net $new_nets {
    set loads [net_loads $net]
    if {[llength $loads] > $::group_loads && ![llength [$net getBTerms]]} {
      incr added [buffer_load_groups $net $loads [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] fanout]
    }
  }
  return $added
}
puts "ECO: [split_wide_new_nets] buffers for new nets of more than $group_loads loads"

proc split_slow_loads {} {
  set by_net [dict create]
  set net_of [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set net_of [get_full_name $net] $net
    dict lappend by_net [get_full_name $net] $pin
  }
  set added 0
  dict for {net_name loads} $by_net {
    set net [sta::sta_to_db_net [dict get $net_of $net_name]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "ECO: no driver on $net_name, left as it is"
      continue
    }
    # The clock chain keeps its own buffer type, data nets get a BUFx4. A
    # data net of more than 16 loads has all of them grouped: node-route-6's
    # third pass found 15 SE pins up to 333 ps on one BUFx16f net of 96
    # scan-enable loads within 33 x 18 um.
    if {[$net getSigType] eq "CLOCK"} {
      set master [[$driver getInst] getMaster]
    } else {
      set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
      set all [net_loads $net]
      if {[llength $all] > $::group_loads} {
        set loads $all
      }
    }
    incr added [buffer_load_groups $net $loads $master slew]
  }
  return $added
}
puts "ECO: [split_slow_loads] buffers for the loads left over the slew limit"


# The first pass repairs with a margin for the whole new route after it: in
# node-route-5 the worst setup slack fell by 20 ps from the ECO's own routes
# to the reroute's.
set setup_margin 5
set hold_margin 5
if {$eco_from eq "5_route"} {
  set setup_margin 15
  set hold_margin 10
}
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed, moved or are new lose their wires
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    dict set dirty $name 1
  }
}
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells]}] cells more, [dict size $dirty] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $report_dir/${eco_to}_congestion.rpt

# Every pass hands its global routes to a reroute of the whole node. The
# router's own route of the changed nets alone, with every other wire kept,
# has not ended clean on this design: node-route-5's first pass stopped at
# 2,047 violations, and in release-run-3 the second pass stayed at 96 beside
# its new clock leaves and fanout buffers for 60 iterations, also after the
# wires of every net in them were removed, and the third at 1,392 after
# three starts that stopped on pins without an access point.
check_placement -verbose
global_connect
check_supplies
write_stage $eco_to
puts "ECO: global routes written for the reroute"
