set corner $::env(CORNER)
set mode $::env(MODE)
set panel_dir build/epd_panel
set node_dir build/epd_node
set panel_netlist $panel_dir/final.v
set node_netlist $node_dir/final.v
set panel_spef $panel_dir/final.spef
set node_spef $node_dir/final.spef
set node_sdc constraints/epd_node.sdc
foreach name {panel_netlist node_netlist panel_spef node_spef node_sdc} {
  set variable [string toupper $name]
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set report_dir build/own_checks/flat_timing
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set run $mode/$corner
set started [clock seconds]
file mkdir $report_dir

proc stop {message} {
  puts "FAIL $::run: $message"
  exit 1
}

# taps, fillers and decaps have no timing model and become black boxes
set physical_only {TAPCELL* FILLER* DECAP*}
proc physical_only {name} {
  foreach pattern $::physical_only {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Any warning from the linker, the constraints or the parasitics readers is
# an error, because OpenSTA carries on after each.
proc quiet {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    stop "$label: $message"
  }
  set warnings {}
  foreach line [regexp -all -inline -line {^\[?(?:WARNING|Warning|ERROR|Error).*$} $output] {
    if {[regexp {module (\S+) not found. Creating black box} $line -> module] && [physical_only $module]} {
      continue
    }
    lappend warnings $line
  }
  if {[llength $warnings]} {
    stop "$label: [lindex $warnings 0] ([llength $warnings] warnings)"
  }
}

set inputs [list $panel_netlist $node_netlist $panel_spef $node_spef $node_sdc constraints/epd_panel.sdc build/macros/macros.tcl]
foreach path $inputs {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
source build/macros/macros.tcl

# the kit's Liberty has output pins with timing groups, a known and harmless fault
suppress_msg 1212

# libraries of one corner
switch $corner {
  ss {set lib_corner SS}
  ff {set lib_corner FF}
  default {stop "corner $corner is neither ss nor ff"}
}
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${lib_corner}_nldm_211120.lib.gz OA_${vt}_${lib_corner}_nldm_211120.lib.gz \
    SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz \
    SEQ_${vt}_${lib_corner}_nldm_220123.lib] {
    quiet "liberty $library" {read_liberty $lib_dir/asap7sc7p5t_$library}
  }
}
foreach library $macro_libs {
  quiet "liberty $library" {read_liberty $library}
}

# both levels linked flat
quiet "netlist $panel_netlist" {read_verilog $panel_netlist}
quiet "netlist $node_netlist" {read_verilog $node_netlist}
quiet "link" {link_design epd_node}
set panels {}
# the panels are the top's cells of type epd_panel (clock-chain buffers
# beside them carry their names too)
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "epd_panel"} {
    lappend panels [get_full_name $cell]
  }
}
set panels [lsort -dictionary $panels]
if {$panels ne {u_panel0 u_panel1 u_panel2 u_panel3}} {
  stop "panel instances are {$panels}, not u_panel0 to u_panel3"
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unlinked 0
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq "" && ![physical_only [get_property $cell ref_name]]} {
    if {$unlinked < 5} {
      puts "no timing model for [get_full_name $cell] ([get_property $cell ref_name])"
    }
    incr unlinked
  }
}
if {$unlinked} {
  stop "$unlinked instances without a timing model"
}
puts "linked [llength $leaves] leaf instances after [expr {[clock seconds] - $started}] s"

# Parasitics go in before the constraints, so that the port budgets are
# taken from the extracted clock arrival, and all again after them, because
# the constraints' set_load is timed wrongly until then. The panels' SPEF
# must follow the top's each time, or the nets across the panel boundary
# lose their stitching.
proc read_parasitics {} {
  quiet "parasitics $::node_spef" {read_spef $::node_spef}
  foreach panel $::panels {
    quiet "parasitics $::panel_spef for $panel" {read_spef -path $panel $::panel_spef}
  }
}
read_parasitics

set ::env(MODE) $mode
set ::clock_tree_built 1
quiet $node_sdc {read_sdc $node_sdc}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. The constant is moved
# from the scan_en port to the scan flops' own SE pins, and scan_en is timed
# as a core_clk input from the mean register arrival, as in the flow.
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  if {![llength $scan_flops]} {
    stop "no scan flops"
  }
  set scan_enables {}
  foreach flop $scan_flops {
    lappend scan_enables [get_pins [get_full_name $flop]/SE]
  }
  quiet "scan enable" {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
  }
  puts "$run: scan_en held at 1 on [llength $scan_enables] scan flops"
}

# The top's constraints see each panel through its timing model, so the
# panel's own crossing exceptions are applied here to every copy. They are
# the paragraph of the panel's constraints under its comment, up to the next
# blank line.
set panel_sdc [open constraints/epd_panel.sdc]
set text [read $panel_sdc]
close $panel_sdc
set start [string first "# sample buffer crossings" $text]
if {$start < 0} {
  stop "constraints/epd_panel.sdc has no section on the sample buffer crossings"
}
set end [string first "\n\n" $text $start]
if {$end < 0} {
  set end [string length $text]
}
set crossings [string range $text $start $end]
if {[regexp -all {set_max_delay} $crossings] < 2} {
  stop "the section on the sample buffer crossings in constraints/epd_panel.sdc holds no set_max_delay pair"
}
foreach panel $panels {
  sta::redirect_string_begin
  current_instance $panel
  sta::redirect_string_end
  quiet "crossings of $panel" $crossings
  sta::redirect_string_begin
  current_instance
  sta::redirect_string_end
}
read_parasitics

# every driver with a load must be annotated
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  stop "report_parasitic_annotation gave no count of unannotated drivers"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no count of partially annotated drivers"
}
set unannotated {}
set unloaded 0
set section none
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set section partial
    continue
  }
  if {[string match "Found * unannotated drivers*" $line]} {
    set section whole
    continue
  }
  if {$section ne "whole" || ![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {$pin ne "" && [load_count $pin] == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
puts "parasitics and constraints read after [expr {[clock seconds] - $started}] s"
puts "$unloaded drivers without a load and without parasitics"
if {[llength $unannotated]} {
  set listing [open $report_dir/${mode}_${corner}_unannotated.rpt w]
  puts $listing [join $unannotated \n]
  close $listing
  stop "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0], listed in $report_dir/${mode}_${corner}_unannotated.rpt"
}
if {$partial} {
  report_parasitic_annotation -report_unannotated > $report_dir/${mode}_${corner}_unannotated.rpt
  stop "$partial drivers with loads missing from their parasitics, listed in $report_dir/${mode}_${corner}_unannotated.rpt"
}

# check_setup also lists endpoints that only an unclocked input reaches,
# such as a reset bypassed in shift, although a set_max_delay times them. Such
# an endpoint passes only if its worst path is that bound.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set section ""
set problems 0
set bounded 0
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
    set section unconstrained
    continue
  }
  if {[string match Warning* $line]} {
    set section other
  }
  if {$section eq "unconstrained" && [regexp {^  (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set ends {}
    if {$pin ne ""} {
      set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
      incr bounded
      continue
    }
  }
  if {[string trim $line] ne ""} {
    puts $line
    incr problems
  }
}
if {$problems} {
  stop "check_setup is not clean"
}
puts "$run: check_setup clean but for $bounded endpoints timed by a set_max_delay alone"

# OpenSTA warns that fh_clk and core_clk have no common period. That is
# harmless only while every path between them ends on a set_max_delay and
# none is timed for hold, so both are checked here.
set asynchronous {Warning 1010: No common period was found between clocks core_clk and fh_clk.}
proc timed {label script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set output [sta::redirect_string_end]
  if {$failed} {
    stop "$label: $result"
  }
  foreach line [regexp -all -inline -line {^\[?(?:WARNING|Warning|ERROR|Error).*$} $output] {
    if {$line ne $::asynchronous} {
      stop "$label: $line"
    }
  }
  return [list $result $output]
}

foreach {from to} {fh_clk core_clk core_clk fh_clk} {
  lassign [timed "crossings from $from to $to" {
    find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unconstrained
  }] ends
  set unbounded 0
  foreach end $ends {
    if {![$end is_path_delay]} {
      if {$unbounded < 5} {
        puts "unbounded crossing from $from to [get_full_name [[$end vertex] pin]]"
      }
      incr unbounded
    }
  }
  if {$unbounded} {
    stop "$unbounded paths from $from to $to without a set_max_delay"
  }
  lassign [timed "hold from $from to $to" {
    find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1
  }] holds
  if {[llength $holds]} {
    stop "[llength $holds] paths from $from to $to are timed for hold"
  }
  puts "$run: [llength $ends] crossings from $from to $to, each bounded by set_max_delay"
}

# each port's worst slack, for the comparison with the top's timing model,
# which takes only the scan ports from shift
source scripts/port_slack.tcl
set port_checks {min}
if {$corner eq "ss"} {
  set port_checks {max min}
}
set table_ports [concat [all_inputs -no_clocks] [all_outputs]]
if {$mode eq "shift"} {
  set table_ports [get_ports {scan_in* scan_out*}]
}
timed "port slacks" {
  write_port_slacks $report_dir/${mode}_${corner}_ports.txt $table_ports $port_checks
}
puts "$run: port slacks written after [expr {[clock seconds] - $started}] s"

# slack
set report $report_dir/${mode}_$corner.rpt
file delete $report
set checks {min}
if {$corner eq "ss"} {
  set checks {max min}
}
set failed 0
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  lassign [timed "$name report" {
    report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }] unused output
  set stream [open $report a]
  puts $stream $output
  close $stream
  set worst [sta::worst_slack_cmd $check]
  set total [sta::total_negative_slack_cmd $check]
  set worst_ps [format %.1f [expr {$worst * 1e12}]]
  set total_ps [format %.1f [expr {$total * 1e12}]]
  puts "$run $name: worst slack $worst_ps ps, total negative slack $total_ps ps"
  if {$worst < 0} {
    puts "FAIL $run $name: worst slack $worst_ps ps, paths in $report"
    incr failed
  }
}
if {$failed} {
  exit 1
}
puts "flat_timing $run: all passed in [expr {[clock seconds] - $started}] s"
