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
# judges without wire (EST-0027) until they are routed.
repair_design -slew_margin 10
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
