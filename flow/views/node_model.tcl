set corner $::env(CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set panel_dir build/epd_panel
set node_dir build/epd_node
set out_dir build/views/epd_node
set work_dir build/views/work
file mkdir $out_dir $work_dir
set started [clock seconds]
source build/macros/macros.tcl
suppress_msg 1212

# Any warning of the readers stops the session, because OpenSTA carries on
# after each. Taps, fillers and decaps have no timing model.
proc quiet {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "$label: $message"
  }
  foreach line [regexp -all -inline -line {^\[?(?:WARNING|Warning|ERROR|Error).*$} $output] {
    if {![regexp {module (TAPCELL|FILLER|DECAP)\S* not found. Creating black box} $line]} {
      error "$label: $line"
    }
  }
}

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip level.
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    quiet $group {read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release.lib.gz}
  }
  quiet SEQ {read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib}
}
foreach lib $macro_libs {
  quiet $lib {read_liberty $lib}
}

# Both levels are linked flat, so that the arcs into and out of the panels
# are their own gates and wires with the derates on them, which the panel's
# timing model cannot carry.
quiet netlist {read_verilog $panel_dir/final.v}
quiet netlist {read_verilog $node_dir/final.v}
quiet link {link_design epd_node}
set panels {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "epd_panel"} {
    lappend panels [get_full_name $cell]
  }
}
if {[lsort $panels] ne {u_panel0 u_panel1 u_panel2 u_panel3}} {
  error "panel instances are {$panels}"
}

# The panels' SPEF must follow the top's, or the nets across the panel
# boundary lose their stitching. All are read again after the constraints,
# whose set_load is timed wrongly until then.
proc read_parasitics {} {
  quiet $::node_dir/final.spef {read_spef $::node_dir/final.spef}
  foreach panel $::panels {
    quiet "$::panel_dir/final.spef for $panel" {read_spef -path $panel $::panel_dir/final.spef}
  }
}
read_parasitics

# Driving cells are dropped, because write_timing_model adds the clock
# port's driver into every arc and the chip brings its own. The flow mode
# leaves scan_en free, so the model keeps the shift arcs beside the
# functional ones.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::env(MODE) flow
set ::clock_tree_built 1
quiet constraints/epd_node.sdc {read_sdc constraints/epd_node.sdc}

# The top's constraints see each panel through its timing model, so the
# panel's own crossing bounds are applied here to every copy: the paragraph
# of the panel's constraints under its comment.
set stream [open constraints/epd_panel.sdc]
set text [read $stream]
close $stream
set start [string first "# sample buffer crossings" $text]
if {$start < 0} {
  error "constraints/epd_panel.sdc has no section on the sample buffer crossings"
}
set end [string first "\n\n" $text $start]
if {$end < 0} {
  set end [string length $text]
}
foreach panel $panels {
  quiet "instance $panel" {current_instance $panel}
  quiet "crossings of $panel" [string range $text $start $end]
  quiet "top instance" {current_instance}
}
read_parasitics
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# each input's slew from its driver, as node_timing.tcl read it
set stream [open $work_dir/epd_node_${corner}_slews.txt]
set slewed 0
foreach line [split [read $stream] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$} $line -> name rise_max fall_max rise_min fall_min]} {
    error "epd_node_${corner}_slews.txt: cannot parse '$line'"
  }
  set port [get_ports $name]
  set_input_transition -rise -max $rise_max $port
  set_input_transition -fall -max $fall_max $port
  set_input_transition -rise -min $rise_min $port
  set_input_transition -fall -min $fall_min $port
  incr slewed
}
close $stream
if {$slewed != [llength [all_inputs]]} {
  error "epd_node_${corner}_slews.txt gives $slewed slews for [llength [all_inputs]] inputs"
}
puts "linked flat and read after [expr {[clock seconds] - $started}] s"

write_timing_model -library_name epd_node_$corner -cell_name epd_node $work_dir/epd_node_$corner.lib

# The writer sets the derates aside. Each port's worst slack, taken back to
# the clock edge at the port, is read here with the constraints' derates
# and without them, and model_arcs.py moves the model's arcs by the
# difference.
source scripts/port_slack.tcl
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {![regexp {^(core_clk|cfg_clk|fh_clk)$} [get_full_name $port]]} {
    lappend ports $port
  }
}
proc sink_arrivals {} {
  set result {}
  foreach clock {core_clk cfg_clk fh_clk} {
    set early ""
    set late ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set pin_early [get_property $pin arrival_min_rise]
      set pin_late [get_property $pin arrival_max_rise]
      set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
      set late [expr {$late eq "" ? $pin_late : max($late, $pin_late)}]
    }
    if {$early eq ""} {
      error "no register is clocked by $clock"
    }
    dict set result $clock [list $early $late]
  }
  return $result
}
set derated [dict create max [port_slacks $ports max] min [port_slacks $ports min] clocks [sink_arrivals]]

# The model keeps one clock-to-output arc an output, the latest, so the
# earliest derated arrival at each output is written beside it, for the chip
# to annotate as the arc's min delay.
set stream [open $out_dir/epd_node_${corner}_min_arcs.tcl.tmp w]
puts $stream "# Generated by flow/views/node_model.tcl at $corner: earliest arrival at each output"
puts $stream "# from its clock pin, with the node's derates, in ps (output, edge, clock, delay)."
foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
  foreach edge {rise fall} {
    set path_ends [find_timing_paths -path_delay min -${edge}_to [get_ports $port]]
    if {![llength $path_ends]} {
      continue
    }
    set path_end [lindex $path_ends 0]
    set clock [get_property [get_property $path_end startpoint_clock] name]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    puts $stream [format "lappend node_min_arcs %s %s %s %.1f" $port $edge $clock $arrival]
  }
}
close $stream
unset_timing_derate
set nominal [dict create max [port_slacks $ports max] min [port_slacks $ports min] clocks [sink_arrivals]]

set stream [open $work_dir/epd_node_${corner}_arcs.txt w]
puts $stream "# Generated by flow/views/node_model.tcl from the final databases at $corner: for each"
puts $stream "# port and check, the shifted slack with and without the derates, in ps; for each"
puts $stream "# clock, its sinks' earliest and latest arrival with and without them."
foreach check {max min} {
  dict for {name worst} [dict get $derated $check] {
    lassign $worst direction slack shifted
    lassign [dict get $nominal $check $name] - nominal_slack nominal_shifted
    if {$slack eq "" || $nominal_slack eq ""} {
      puts $stream "port $name $direction $check none"
    } else {
      puts $stream [format "port %s %s %s %.3f %.3f" $name $direction $check $shifted $nominal_shifted]
    }
  }
}
dict for {clock times} [dict get $derated clocks] {
  lassign $times early late
  lassign [dict get $nominal clocks $clock] nominal_early nominal_late
  puts $stream [format "clock %s %.3f %.3f %.3f %.3f" $clock $early $late $nominal_early $nominal_late]
}
close $stream
puts "port arcs read after [expr {[clock seconds] - $started}] s"

exec python3 flow/views/model_arcs.py $work_dir/epd_node_$corner.lib $work_dir/epd_node_${corner}_arcs.txt \
  $out_dir/epd_node_$corner.lib.tmp >@ stdout 2>@ stderr
file rename -force $out_dir/epd_node_$corner.lib.tmp $out_dir/epd_node_$corner.lib
file rename -force $out_dir/epd_node_${corner}_min_arcs.tcl.tmp $out_dir/epd_node_${corner}_min_arcs.tcl
puts "wrote $out_dir/epd_node_$corner.lib and its min arcs after [expr {[clock seconds] - $started}] s"
