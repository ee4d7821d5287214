# cells, threshold voltages, utilization and slack at each loaded corner
proc write_stage_report {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  set cell_area 0.0
  set macro_area 0.0
  foreach tag {L R SL} {
    set by_vt($tag) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr total
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      incr by_vt($tag)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  file mkdir $::panel_dir/reports
  set report [open $::panel_dir/reports/$name.txt w]
  puts $report [format "cells %d (no taps, fill or macros), area %.1f um2" $total $cell_area]
  puts $report [format "utilization %.1f%% (cells and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach tag {L R SL} {
    puts $report [format "%sVT %d cells, %.1f%%" $tag $by_vt($tag) [expr {100.0 * $by_vt($tag) / $total}]]
  }
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts $report [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  close $report
  exec cat $::panel_dir/reports/$name.txt >@ stdout
}

# every pin of the clock networks, down from the clock ports through tree
# buffers, inverters and clock gates
proc clock_network_pins {} {
  set pins {}
  set block [ord::get_db_block]
  set pending {}
  foreach port {core_clk fh_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set output NULL
      if {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $pins
}

# worst slew over the loaded corners at each kind of clock pin
proc report_clock_slew {name} {
  set worst {}
  foreach name_of_pin [clock_network_pins] {
    set pin [get_pins $name_of_pin]
    set slew [get_property $pin slew_max]
    set kind [[get_property [get_cells -of_objects $pin] liberty_cell] name]
    regsub {_ASAP7_75t_\w+$} $kind {} kind
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $name_of_pin]
    }
  }
  set report [open $::panel_dir/reports/$name.clock_slew.txt w]
  dict for {kind entry} $worst {
    puts $report [format "%-20s %6.1f ps  %s" $kind {*}$entry]
  }
  close $report
  exec cat $::panel_dir/reports/$name.clock_slew.txt >@ stdout
}
