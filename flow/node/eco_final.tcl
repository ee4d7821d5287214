source flow/node/open.tcl

# Last ECO on the routed top (5_6_reroute to 5_7_eco), timed as the sign-off
# times it: the extracted parasitics are read before the constraints, in the
# functional mode. The constraints' port budgets count from the register
# whose clock arrival lies nearest the mean (at_mean_arrival), chosen when
# the constraints are read, so only with the parasitics already read do the
# budgets follow the routed clock tree. Slew and capacitance limits, setup at
# SS and hold at SS and FF are repaired, and the changed nets alone are
# routed again, with every other wire kept, so that the rest keeps the
# timing that the repair read.
set eco_from 5_6_reroute
set eco_to 5_7_eco
if {[info exists ::env(ECO_FROM)]} {
  set eco_from $::env(ECO_FROM)
}
set ::clock_tree_built 1

read_db $node_dir/$eco_from.odb
read_corner_libraries
foreach corner {ss ff} {
  read_spef -corner $corner $node_dir/$eco_from.spef
}

# the constraints of the functional mode, as the sign-off's first mode; a
# name that they fail to find is an error, as in read_constraints
set ::env(MODE) func
sta::redirect_string_begin
set failed [catch {read_sdc constraints/epd_node.sdc} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} {
  error "constraints/epd_node.sdc: $message"
}
if {[regexp -line {^\[WARNING STA-\d+\].*$} $report warning]} {
  error "constraints/epd_node.sdc: $warning"
}
source $platform/setRC.tcl
annotate_panel_min_arcs

set block [ord::get_db_block]
set report_dir $node_dir/reports
file mkdir $report_dir

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25

proc write_reports {tag} {
  global report_dir eco_to
  report_corners
  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${eco_to}_setup_$tag.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $report_dir/${eco_to}_hold_$tag.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${eco_to}_electrical_$tag.rpt
}

# limit violations: one per VIOLATED line of the electrical report
proc limit_violations {tag} {
  set file [open $::report_dir/${::eco_to}_electrical_$tag.rpt]
  set count [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  return $count
}

proc misses {} {
  set misses 0
  if {[sta::worst_slack_scene [sta::find_scene ss] max] < 0} {
    incr misses
  }
  foreach corner {ss ff} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
      incr misses
    }
  }
  return $misses
}

write_reports before
set before_limits [limit_violations before]
set before_misses [misses]
puts "ECO: $before_misses slack misses and $before_limits limit violations, parasitics read before the constraints"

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

global_route -start_incremental

# The margins cover the new wires of the changed nets, which the repair
# judges without wire (EST-0027) until they are routed. The resizer leaves
# nets with a constant value alone, so scan_en is freed for the slew
# repair: the sign-off holds the scan-enable tree's slew to the limit in
# both modes.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10

# loads that repair_design leaves over the slew limit go behind buffers in
# groups, as in the earlier passes
set name_prefix eco4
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

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 2
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
write_reports repaired
puts "ECO: [misses] slack misses and [limit_violations repaired] limit violations after the repair, new nets without wire"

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
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed_cells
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
puts "ECO: $changed_cells cells new, resized or moved, [expr {[llength [$block getInsts]] - [dict size $cells]}] cells more, [dict size $dirty] nets changed, $destroyed wires removed"
if {[dict size $dirty] == 0} {
  puts "ECO: nothing changed"
  write_stage $eco_to
  exit
}
global_route -end_incremental -congestion_report_file $report_dir/${eco_to}_congestion.rpt

# the changed nets are routed along their new global routes, every other
# wire kept
detailed_route -output_drc $report_dir/${eco_to}_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations 0
if {[file exists $report_dir/${eco_to}_drc.rpt]} {
  set drc [open $report_dir/${eco_to}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
puts "router violations $violations"
if {$violations > 0} {
  error "the ECO's route leaves $violations router violations"
}
check_antennas -report_file $report_dir/${eco_to}_antennas.txt
if {![design_is_routed]} {
  error "the node has unrouted nets after the ECO's route"
}
check_placement -verbose
global_connect
check_supplies
write_stage $eco_to
