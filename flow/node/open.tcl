set threads 4
if {[info exists ::env(NODE_THREADS)]} {
  set threads $::env(NODE_THREADS)
}
set_thread_count $threads

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set node_dir build/epd_node
if {[info exists ::env(NODE_DIR)]} {
  set node_dir $::env(NODE_DIR)
}
set views_dir build/epd_panel/views
if {[info exists ::env(PANEL_VIEWS)]} {
  set views_dir $::env(PANEL_VIEWS)
}
source build/macros/macros.tcl
source $platform/liberty_suppressions.tcl

# physical views, then timing views at the slow corner
set vt_tags {L R SL}
proc read_lefs {} {
  global platform vt_tags macro_lefs views_dir
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_lef $views_dir/epd_panel.lef
}

proc read_libraries {} {
  global platform vt_tags macro_libs views_dir
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_liberty $views_dir/epd_panel_ss.lib
}

# The flow's own mode leaves scan_en and test_mode free. A name that the
# constraints fail to find is an error here, because OpenSTA only warns.
proc read_constraints {} {
  set ::env(MODE) flow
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
  source $::platform/setRC.tcl
}

proc open_stage {db} {
  read_db $db
  read_libraries
  read_constraints
}

# From the clock tree on, hold is repaired at SS and FF together. The macros
# have one typical view, which serves both corners under the derates.
proc read_corner_libraries {} {
  global platform vt_tags macro_libs views_dir
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach vt_tag $vt_tags {
      set vt ${vt_tag}VT
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $views_dir/epd_panel_[string tolower $tag].lib
  }
}

# The panels' timing views carry the latest path to each output only, so the
# earliest one, written from the routed panel, is annotated as each output
# arc's min delay for hold at both corners.
proc annotate_panel_min_arcs {} {
  global views_dir
  set panels [get_cells -filter "ref_name == epd_panel" *]
  if {![llength $panels]} {
    error "no epd_panel instance to annotate"
  }
  set annotated 0
  foreach corner {ss ff} {
    set path $views_dir/epd_panel_${corner}_min_arcs.tcl
    if {![file readable $path]} {
      error "cannot read $path"
    }
    set panel_min_arcs {}
    source $path
    foreach panel $panels {
      set name [get_full_name $panel]
      foreach {port edge clock delay} $panel_min_arcs {
        set_assigned_delay -cell -min -corner $corner -$edge \
          -from [get_pins $name/$clock] -to [get_pins $name/$port] $delay
        incr annotated
      }
    }
  }
  puts "annotated $annotated panel output arcs with their earliest delay"
}

# register clock pins over the clock slew limit, taken at SS, where the slew
# is larger than at TT
set clock_pin_slew_limit 55.0
proc slow_clock_pins {limit} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# A register clock pin at the end of a long leaf reads too much slew: in
# node-route-3 one leaf of nine combiner flops spread over 58 um between the
# Gram banks, routed on M2 and M3, gave 181 ps at TT against the 60 ps limit.
# Such a leaf gets a twin of its driver (a buffer or a clock gate), fed from
# the same nets and placed among the farther half of its sinks, which move to
# the twin.
proc split_clock_leaves {limit prefix} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [slow_clock_pins $limit] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set leaves [$net getName] $net
  }
  set added 0
  dict for {name net} $leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $sinks] < 2 || [[[$driver getInst] getMaster] isBlock]} {
      puts "clock net $name cannot be split"
      continue
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set from [expr {$axis == 0 ? $driver_x : $driver_y}]
    set ordered [lsort -integer -index 3 [lmap sink $sinks {list {*}$sink [expr {abs([lindex $sink $axis] - $from)}]}]]
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set x 0
    set y 0
    foreach sink $far {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    incr added
    set twin [odb::dbInst_create $block [[$driver getInst] getMaster] ${prefix}_$added]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${prefix}_net_$added]
    $twin_net setSigType CLOCK
    foreach {pin_name input_net} $inputs {
      [$twin findITerm $pin_name] connect $input_net
    }
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach sink $far {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts [format "clock net %s split, %d of %d sinks behind %s_%d" $name [llength $far] [llength $sinks] $prefix $added]
  }
  global_connect
  return $added
}
proc open_stage_corners {db} {
  read_db $db
  read_corner_libraries
  read_constraints
  annotate_panel_min_arcs
}

# every supply pin must reach a supply net
proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$missing < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are not on a supply net"
  }
}

# the clock port behind a register, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The node's own chains, core_clk on the first scan bits and then cfg_clk,
# each chain at most 600 flops long, with the counts of epd_pkg. Returns the
# scan flops by clock, the chain count by clock and the length limit.
proc scan_plan {} {
  set package [open rtl/epd_pkg.sv]
  set text [read $package]
  close $package
  set chain_count {}
  foreach {port name} {core_clk NODE_CORE_CHAINS cfg_clk NODE_CFG_CHAINS} {
    if {![regexp "$name\\s*=\\s*(\\d+)\\s*;" $text -> count]} {
      error "rtl/epd_pkg.sv gives no number for $name"
    }
    dict set chain_count $port $count
  }
  set max_length 600

  set flops [dict create core_clk {} cfg_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
      error "scan flop [$inst getName] is clocked from $port"
    }
    dict lappend flops $port $inst
  }
  dict for {port chains} $chain_count {
    set count [llength [dict get $flops $port]]
    puts "$port: $count scan flops for $chains chains"
    if {$count > $chains * $max_length} {
      error "$count scan flops on $port need more than $chains chains of $max_length"
    }
  }
  return [list $flops $chain_count $max_length]
}

proc write_stage {name} {
  write_db $::node_dir/$name.odb
  puts "wrote $::node_dir/$name.odb"
}

# setup and hold slack at each loaded corner
proc report_corners {} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
