source flow/panel/open.tcl
open_stage $panel_dir/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -timing_driven -density 0.65

# scan chains, counted per domain in epd_pkg
set package [open rtl/epd_pkg.sv]
set text [read $package]
close $package
regexp {PANEL_CORE_CHAINS\s*=\s*(\d+)} $text -> chain_count(core_clk)
regexp {PANEL_FH_CHAINS\s*=\s*(\d+)} $text -> chain_count(fh_clk)
set first_chain(core_clk) 0
set first_chain(fh_clk) $chain_count(core_clk)
set chain_limit 600

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the flop that a synchroniser's first stage feeds, through buffers and inverters
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[string match SDFH* [[$load_inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      return $load_inst
    }
    set output [$load_inst findITerm Y]
    if {$output eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  error "[$inst getName] does not feed exactly one second stage"
}

# Units of the chain: a flop alone, or a synchroniser's two stages in order,
# so that no first stage feeds anything but its second stage.
set flops {}
set pair_second {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  if {[string match */stage1* [$inst getName]]} {
    dict set pair_second [$inst getName] [second_stage $inst]
  }
}
set seconds {}
dict for {name second} $pair_second {
  lappend seconds [$second getName]
}
foreach clock {core_clk fh_clk} {
  set units($clock) {}
}
foreach inst $flops {
  if {[$inst getName] in $seconds} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists units($clock)]} {
    error "[$inst getName] is clocked from $clock"
  }
  set members [list $inst]
  if {[dict exists $pair_second [$inst getName]]} {
    set second [dict get $pair_second [$inst getName]]
    if {[clock_port [$second findITerm CLK]] ne $clock} {
      error "[$inst getName] and [$second getName] are on different clocks"
    }
    lappend members $second
  }
  lassign [$inst getLocation] x y
  lappend units($clock) [list $x $y $members]
}

# Order by place: stripes in x, one a chain, each walked in bands of ten rows
# that alternate in direction.
set band [expr {round(2.7 * $dbu)}]
foreach clock {core_clk fh_clk} {
  set count $chain_count($clock)
  set sorted [lsort -integer -index 0 $units($clock)]
  set per_chain [expr {int(ceil([llength $sorted] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set keyed {}
    foreach unit $stripe {
      lassign $unit x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered {*}[lindex $entry 2 2]
    }
    if {[llength $ordered] > $chain_limit} {
      error "$clock chain $chain holds [llength $ordered] flops, more than $chain_limit"
    }
    set chains([expr {$first_chain($clock) + $chain}]) $ordered
  }
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to the
# buffer that drives scan_out in place of its tie
foreach index [lsort -integer [array names chains]] {
  set previous [$block findNet "scan_in\[$index\]"]
  if {$previous eq "NULL"} {
    error "no net scan_in\[$index\]"
  }
  foreach inst $chains($index) {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set out_net [$block findNet "scan_out\[$index\]"]
  set out_driver [driver_of $out_net]
  if {$out_driver eq "NULL" || [[$out_driver getInst] findITerm A] eq "NULL"} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set out_input [[$out_driver getInst] findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $index: [llength $chains($index)] flops"
}
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is on no chain"
  }
}

# port buffers and electrical repair
buffer_ports -inputs -outputs
insert_buffer -net test_mode -buffer_cell BUFx2_ASAP7_75t_L -buffer_name test_mode_input -net_name test_mode_buffered
estimate_parasitics -placement
repair_design

# legal placement, so that CI can hold this database to the floorplan
detailed_placement
check_placement -verbose
global_connect
check_supplies

# hard checks: constraints that cover every endpoint, legal macros
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup is not clean"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 4_1_global
