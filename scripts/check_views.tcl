set corner $::env(CORNER)
set mode $::env(MODE)
set model build/views/epd_node/epd_node_$corner.lib
set arrivals build/views/epd_node/epd_node_${corner}_arrival.txt
set min_arcs build/views/epd_node/epd_node_${corner}_min_arcs.tcl
set flat_ports build/own_checks/flat_timing/${mode}_${corner}_ports.txt
foreach name {model arrivals min_arcs flat_ports} {
  set variable [string toupper $name]
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set report_dir build/own_checks/views
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set run $mode/$corner
file mkdir $report_dir

# The model may be at most this much more optimistic than the flat run at
# any port. Its arcs are taken at one input slew, and its clock pins are
# lumped loads, so a few picoseconds either way are expected.
set tolerance 5.0

proc stop {message} {
  puts "FAIL $::run: $message"
  exit 1
}

foreach path [list $model $arrivals $min_arcs $flat_ports constraints/epd_node.sdc] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
source scripts/port_slack.tcl

# the chip's port drivers, and the model
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
read_liberty $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_220122.lib.gz
if {[catch {read_liberty $model} message]} {
  stop "$model: $message"
}
set cell [get_lib_cells -quiet */epd_node]
if {[llength $cell] != 1} {
  stop "$model holds no cell epd_node"
}

# a wrapper with the node's ports, written from the model's pins
set widths {}
set directions {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  set name [get_name $pin]
  set bus $name
  set width 0
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set width [expr {$bit + 1}]
  }
  if {![dict exists $widths $bus] || [dict get $widths $bus] < $width} {
    dict set widths $bus $width
  }
  dict set directions $bus [get_property $pin direction]
}
set wrapper "module epd_node_wrapper ([join [dict keys $widths] {, }]);\n"
set connections {}
dict for {bus width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  append wrapper "  [dict get $directions $bus] $range$bus;\n"
  lappend connections ".$bus\($bus\)"
}
append wrapper "  epd_node u_node ([join $connections {, }]);\nendmodule\n"
set stream [open $report_dir/wrapper_$corner.v w]
puts -nonewline $stream $wrapper
close $stream
read_verilog $report_dir/wrapper_$corner.v
if {![link_design epd_node_wrapper]} {
  stop "the wrapper does not link"
}

# Clocks, test controls, on-chip variation, drive and load come from the
# top's constraints, as a chip's constraints would set them. The model's arcs
# carry the node's derates already, so the model itself is linked at a
# derate of 1. The derates of the SRAMs' typical-only views are left out,
# since the wrapper has no SRAM. The clocks are propagated, because OpenSTA
# takes a model's clock insertion off its arcs under an ideal clock.
set stream [open constraints/epd_node.sdc]
set text [read $stream]
close $stream
set variation [string first "# on-chip variation" $text]
set variation_end [string first "\n\n" $text $variation]
set drive_start [string first "# drive and load" $text]
set drive_end [string first "\n\n" $text $drive_start]
if {$variation < 0 || $variation_end < 0 || $drive_start < 0 || $drive_end < 0} {
  stop "constraints/epd_node.sdc has no sections on on-chip variation and on drive and load"
}
set ::env(MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {
  uplevel #0 [string range $text 0 $variation_end]
  uplevel #0 [string range $text $drive_start $drive_end]
} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  stop "constraints/epd_node.sdc: $message"
}
if {[regexp -line {^\[?(?:WARNING|Warning|ERROR|Error).*$} $output warning]} {
  stop "constraints/epd_node.sdc: $warning"
}
set_timing_derate -early 1.0 [get_cells u_node]
set_timing_derate -late 1.0 [get_cells u_node]

# the earliest arrival at each output, as the min delay of its arc
set node_min_arcs {}
source $min_arcs
if {![llength $node_min_arcs]} {
  stop "$min_arcs gives no arc"
}
foreach {name edge clock delay} $node_min_arcs {
  set from [get_pins -quiet u_node/$clock]
  set to [get_pins -quiet u_node/$name]
  if {$from eq "" || $to eq ""} {
    stop "$min_arcs names an arc from $clock to $name that the model does not have"
  }
  set_assigned_delay -cell -min -$edge -from $from -to $to $delay
}

# each port's clock, from the model's own arcs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc port_clocks {name} {
  set clocks {}
  foreach edge [get_timing_edges -to [get_pins u_node/$name]] {
    set from [get_full_name [get_property $edge from_pin]]
    if {[regexp {^u_node/(.*)$} $from -> clock_port] && $clock_port in $::clock_ports} {
      lappend clocks $clock_port
    }
  }
  return [lsort -unique $clocks]
}

# Clock arrival at the register that each clock's budgets count from. As
# with a -reference_pin, setup counts from its late arrival and hold from its
# early one.
set reference {}
set fh_panels {}
set stream [open $arrivals]
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\w+) (\S+) (-?[\d.]+) (-?[\d.]+)$} $line -> clock pin early late]} {
    stop "$arrivals: cannot parse '$line'"
  }
  if {$clock eq "fh_clk" && [regexp {^u_panel(\d)/fh_clk$} $pin -> panel]} {
    dict set fh_panels $panel [list $early $late]
  } else {
    dict set reference $clock [list $early $late]
  }
}
close $stream
foreach clock {core_clk cfg_clk} {
  if {![dict exists $reference $clock]} {
    stop "$arrivals gives no arrival for $clock"
  }
}
if {[lsort [dict keys $fh_panels]] ne {0 1 2 3}} {
  stop "$arrivals gives no fh_clk arrival for every panel"
}
# fh_clk scan ports count from the panels' mean
set early 0.0
set late 0.0
dict for {panel times} $fh_panels {
  set early [expr {$early + [lindex $times 0] / 4.0}]
  set late [expr {$late + [lindex $times 1] / 4.0}]
}
dict set reference fh_clk [list $early $late]

# Ports compared in each mode. Resets are bounded by set_max_delay, which a
# model keeps only as a setup arc, test_mode is held in both modes, and the
# model's supply pins are untimed inputs. scan_en is held in func, and in
# shift flat timing times it into the clock gates alone, while the model
# holds its arcs into every scan flop under the flow's set_max_delay. The
# scan inputs are timed in shift only, the scan outputs in both modes.
proc compared {name} {
  if {[regexp {^(core_clk|cfg_clk|fh_clk|test_mode|scan_en|\w+_rst_n|VDD|VSS)$} $name]} {
    return 0
  }
  set scan [string match scan_in* $name]
  if {$::mode eq "shift"} {
    return [expr {$scan || [string match scan_out* $name]}]
  }
  return [expr {!$scan}]
}

# budgets by interface, as in the top's constraints
proc budget {name clock} {
  switch -glob -- $name {
    smp* {return $::smp_budget}
    chan* {return $::chan_budget}
    soft_* {return $::soft_budget}
    axil_* {return $::axil_budget}
    scan_* {return [expr {0.5 * [get_property [get_clocks $clock] period]}]}
  }
  stop "no budget for port $name"
}

set ports {}
set untimed_model {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![compared $name]} {
    continue
  }
  set clocks [port_clocks $name]
  if {[llength $clocks] == 0} {
    lappend untimed_model $name
    lappend ports $port
    continue
  }
  if {[llength $clocks] > 1} {
    stop "the model times $name against [join $clocks { and }]"
  }
  set clock [lindex $clocks 0]
  set times [dict get $reference $clock]
  if {$clock eq "fh_clk" && [regexp {^smp(\d)_} $name -> panel]} {
    set times [dict get $fh_panels $panel]
  }
  lassign $times early late
  set delay [budget $name $clock]
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$late + $delay}] $port
    set_input_delay -clock $clock -min $early $port
  } else {
    set_output_delay -clock $clock -max [expr {$delay - $late}] $port
    set_output_delay -clock $clock -min [expr {-$early}] $port
  }
  lappend ports $port
}

# the flat run's table
set flat {}
set stream [open $flat_ports]
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^(\S+) (input|output) (max|min) none$} $line -> name direction check]} {
    dict set flat $check $name {}
  } elseif {[regexp {^(\S+) (input|output) (max|min) (-?[\d.]+) (-?[\d.]+) \S+$} $line -> name direction check slack shifted]} {
    dict set flat $check $name [list $slack $shifted]
  } else {
    stop "$flat_ports: cannot parse '$line'"
  }
}
close $stream

set checks {min}
if {$corner eq "ss"} {
  set checks {max min}
}
set failures 0
set table [open $report_dir/${mode}_$corner.txt w]
puts $table "port check model_slack flat_slack optimism"
foreach check $checks {
  set name_of_check [dict get {max setup min hold} $check]
  if {![dict exists $flat $check]} {
    stop "$flat_ports has no $name_of_check slack"
  }
  set summary {}
  set optimistic {}
  set timed 0
  set untimed 0
  set least ""
  set most ""
  dict for {name worst} [port_slacks $ports $check] {
    lassign $worst direction model_slack model_shifted
    if {![dict exists $flat $check $name]} {
      stop "$flat_ports has no $name_of_check slack of $name"
    }
    lassign [dict get $flat $check $name] flat_slack flat_shifted
    if {$model_slack eq "" && $flat_slack eq ""} {
      incr untimed
      puts $table "$name $name_of_check untimed untimed -"
      continue
    }
    if {$model_slack eq ""} {
      puts "FAIL $run $name_of_check: $name is timed in the flat run ($flat_slack ps) but has no arc in the model"
      incr failures
      continue
    }
    if {$flat_slack eq ""} {
      puts "FAIL $run $name_of_check: $name has an arc in the model ($model_slack ps) but no path in the flat run"
      incr failures
      continue
    }
    incr timed
    set optimism [expr {$model_shifted - $flat_shifted}]
    puts $table [format "%s %s %.1f %.1f %.1f" $name $name_of_check $model_slack $flat_slack $optimism]
    if {$optimism > $tolerance} {
      lappend optimistic [list $optimism $name $model_slack $flat_slack]
    }
    set least [expr {$least eq "" ? $optimism : min($least, $optimism)}]
    set most [expr {$most eq "" ? $optimism : max($most, $optimism)}]

    # worst slack and the range of optimism of each bus
    regsub {\[\d+\]$} $name {} bus
    if {![dict exists $summary $bus]} {
      dict set summary $bus [list $model_slack $flat_slack $optimism $optimism]
    }
    lassign [dict get $summary $bus] model_worst flat_worst bus_least bus_most
    dict set summary $bus [list [expr {min($model_worst, $model_slack)}] [expr {min($flat_worst, $flat_slack)}] \
      [expr {min($bus_least, $optimism)}] [expr {max($bus_most, $optimism)}]]
  }
  if {$most eq ""} {
    stop "no port is timed for $name_of_check"
  }
  foreach bus [lsort -dictionary [dict keys $summary]] {
    puts [format "%s %s %-14s model %8.1f ps, flat %8.1f ps, optimism %6.1f to %6.1f ps" $run $name_of_check $bus \
      {*}[dict get $summary $bus]]
  }
  puts [format "%s %s: %d ports compared, %d untimed in both, optimism %.1f to %.1f ps, %d ports over %.1f ps" \
    $run $name_of_check $timed $untimed $least $most [llength $optimistic] $tolerance]
  foreach entry [lrange [lsort -real -decreasing -index 0 $optimistic] 0 9] {
    lassign $entry optimism name model_slack flat_slack
    puts [format "FAIL %s %s: %s is %.1f ps more optimistic in the model (slack %.1f ps) than flat (%.1f ps)" \
      $run $name_of_check $name $optimism $model_slack $flat_slack]
  }
  incr failures [llength $optimistic]
}
close $table
if {[llength $untimed_model]} {
  puts "$run: [llength $untimed_model] compared ports have no arc in the model, first [lindex $untimed_model 0]"
}
if {$failures} {
  puts "FAIL $run: $failures port checks differ from the flat run, table in $report_dir/${mode}_$corner.txt"
  exit 1
}
puts "check_views $run: the model agrees with the flat run within $tolerance ps"
