set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}

# starting utilization, from the floorplan before any cell was added
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_DB)
set start [[$start_db getChip] getBlock]
set dbu [$start getDbUnitsPerMicron]
proc area_um2 {box dbu} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
set used 0.0
foreach inst [$start getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set used [expr {$used + [area_um2 [$inst getBBox] $dbu]}]
}
set start_utilization [expr {100.0 * $used / [area_um2 [$start getCoreArea] $dbu]}]
if {abs($start_utilization - 53.0) > 1.0} {
  fail [format "starting utilization %.1f%%, not 53%% within 1 point" $start_utilization]
} else {
  pass [format "starting utilization %.1f%%" $start_utilization]
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.4) > 0.02} {
  fail [format "die aspect %.3f, not 1.4 with the long side east-west" $aspect]
} else {
  pass [format "die %.3f x %.3f um, aspect %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
}

# macros by query, each at its edge and in its orientation
proc find_macros {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}
set edge_tolerance [expr {round(0.05 * $dbu)}]
proc check_macro {inst orientation edge} {
  global core edge_tolerance
  set box [$inst getBBox]
  switch $edge {
    west {set gap [expr {[$box xMin] - [$core xMin]}]}
    east {set gap [expr {[$core xMax] - [$box xMax]}]}
    north {set gap [expr {[$core yMax] - [$box yMax]}]}
    south {set gap [expr {[$box yMin] - [$core yMin]}]}
  }
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], not $orientation"
  } elseif {$gap < 0 || $gap > $edge_tolerance} {
    fail "[$inst getName] is not flush with the $edge edge of the core"
  } else {
    pass "[$inst getName] $orientation on the $edge edge"
  }
}
set banks [find_macros *u_chan_store*bank* fakeram_256x64]
set buffers [find_macros *u_ingest* fakeregfile_64x64]
set accumulators [find_macros *u_gram_acc* fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $buffers] != 1 || [llength $accumulators] != 1} {
  fail "macros: [llength $banks] channel banks, [llength $buffers] sample buffers, [llength $accumulators] Gram accumulators"
} else {
  check_macro [lindex $banks 0] MY west
  check_macro [lindex $banks 1] MY west
  check_macro [lindex $banks 2] R0 east
  check_macro [lindex $banks 3] R0 east
  check_macro [lindex $buffers 0] R0 north
  check_macro [lindex $accumulators 0] R0 south
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    fail "[$inst getName] is the withdrawn fakeram_256x128"
  }
}

# keep-outs: no cell on a macro or inside a placement blockage
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [$inst getName] [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [list "placement blockage" [$blockage getBBox]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name other
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      if {$intruders < 5} {
        fail "[$inst getName] lies in $name"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells in keep-outs"
} else {
  pass "no cell in [llength $keepouts] keep-outs"
}

# pins by interface and edge
set north_patterns {smp_t* chan_t* fh_clk fh_rst_n}
set south_patterns {psum_* ctl_* sts_* scan_* test_mode core_clk core_rst_n}
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach pattern $north_patterns {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  foreach pattern $south_patterns {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  if {$side eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at_north [expr {[$box yMax] == [$die yMax]}]
      set at_south [expr {[$box yMin] == [$die yMin]}]
      if {($side eq "north" && !$at_north) || ($side eq "south" && !$at_south)} {
        fail "port $name is not on the $side edge"
        incr wrong_side
      }
      if {$layer ni {M4 M5}} {
        fail "port $name is on $layer"
        incr wrong_side
      }
    }
  }
}
if {!$wrong_side} {
  pass "[llength [$block getBTerms]] ports on their edges"
}

# routing layers M1 to M5, supply pins on M5 and nothing above
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "signal routing reaches level [$block getMaxRoutingLayer], above M5"
} else {
  pass "signal routing up to level [$block getMaxRoutingLayer]"
}
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach via_box [$via getBoxes] {
          set via_layer [$via_box getTechLayer]
          if {[$via_layer getRoutingLevel] > $top_level} {
            incr high_shapes
          }
        }
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    fail "no $supply pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        fail "$supply pin on [[$box getTechLayer] getName]"
        incr high_shapes
      }
    }
  }
}
if {$high_shapes} {
  fail "$high_shapes supply shapes off M1 to M5"
} else {
  pass "supply grid and pins within M1 to M5"
}

# scan chains, traced from scan_in through buffers and inverters
set package [open rtl/epd_pkg.sv]
set text [read $package]
close $package
regexp {PANEL_CORE_CHAINS\s*=\s*(\d+)} $text -> expected(core_clk)
regexp {PANEL_FH_CHAINS\s*=\s*(\d+)} $text -> expected(fh_clk)

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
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
  return ""
}

# the next scan input or scan_out port on a net, through single-input cells
proc next_in_chain {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          if {$pin eq "SI"} {
            lappend found [list flop $inst]
          }
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next_frontier [$output getNet]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

set on_chain {}
foreach clock {core_clk fh_clk} {
  set chains($clock) 0
}
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_ports [$bterm getName]
  }
}
foreach port [lsort -dictionary $scan_ports] {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set clocks {}
  set last ""
  set ended ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      fail "$port: chain forks or breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "$port: [$object getName] is on two chains or a loop"
      break
    }
    dict set on_chain [$object getName] $port
    incr length
    set last [$object getName]
    set clock [clock_port [$object findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "$port: [$object getName] has no QN net"
      break
    }
  }
  if {$ended eq ""} {
    continue
  }
  if {[llength $clocks] != 1} {
    fail "$port: chain crosses clocks $clocks"
    continue
  }
  set clock [lindex $clocks 0]
  if {![info exists chains($clock)]} {
    fail "$port: chain on clock $clock"
    continue
  }
  incr chains($clock)
  if {$length > 600} {
    fail "$port: $length flops, more than 600"
  } elseif {[string match */stage1* $last]} {
    fail "$port: chain ends on a synchroniser's first stage $last"
  } else {
    pass "$port to $ended: $length flops on $clock"
  }
}
foreach clock {core_clk fh_clk} {
  if {$chains($clock) != $expected($clock)} {
    fail "$clock has $chains($clock) chains, epd_pkg gives $expected($clock)"
  } else {
    pass "$clock has $chains($clock) chains"
  }
}
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a flop without scan"
  }
}
if {$off_chain} {
  fail "$off_chain scan flops on no chain"
} else {
  pass "[dict size $on_chain] scan flops on chains"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
