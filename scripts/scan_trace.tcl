set top $::env(TOP)
set netlists $::env(NETLISTS)
set chain_file $::env(CHAIN_FILE)
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set max_length 600

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach path [concat $netlists build/macros/macros.tcl rtl/epd_pkg.sv] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}
source build/macros/macros.tcl
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

# chain count from the package
set package [open rtl/epd_pkg.sv]
set text [read $package]
close $package
foreach name {PANEL_CORE_CHAINS PANEL_FH_CHAINS NODE_CORE_CHAINS NODE_CFG_CHAINS PANELS} {
  if {![regexp "$name\\s*=\\s*(\\d+)\\s*;" $text -> value($name)]} {
    puts "FAIL rtl/epd_pkg.sv gives no number for $name"
    exit 1
  }
}
set panel_chains [expr {$value(PANEL_CORE_CHAINS) + $value(PANEL_FH_CHAINS)}]
if {$top eq "epd_panel"} {
  set expected $panel_chains
} else {
  set expected [expr {$value(NODE_CORE_CHAINS) + $value(NODE_CFG_CHAINS) + $value(PANELS) * $panel_chains}]
}

# Chain successors on a net: scan inputs of flops and scan_out ports, reached
# through buffers, delay cells and inverters. Each comes with the number of
# inverters passed on the way.
proc successors {net inversions depth} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    } elseif {[regexp {^(BUF|HB|INV)} $master match kind]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next $inversions
      if {$kind eq "INV"} {
        incr next
      }
      lappend found {*}[successors [$output getNet] $next [expr {$depth + 1}]]
    }
  }
  return $found
}

set on_chain {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
if {[llength $ports] != $expected} {
  fail "$top has [llength $ports] scan inputs, epd_pkg gives $expected chains"
}

set chains [open $chain_file w]
set longest 0
foreach index $ports {
  set port "scan_in\[$index\]"
  set net [[$block findBTerm $port] getNet]
  set length 0
  set inversions 0
  set ended ""
  while {$net ne "NULL"} {
    set next [successors $net 0 0]
    if {[llength $next] != 1} {
      fail "$port: chain forks or breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object passed
    incr inversions $passed
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "$port: [$object getName] is on two chains or on a loop"
      break
    }
    dict set on_chain [$object getName] $port
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$ended eq ""} {
    continue
  }
  if {$ended ne "scan_out\[$index\]"} {
    fail "$port ends at $ended"
    continue
  }
  if {$length > $max_length} {
    fail "$port: $length flops, more than $max_length"
  }
  if {$length == 0} {
    fail "$port reaches $ended without a flop"
  }
  set longest [expr {max($longest, $length)}]
  puts "$port to $ended: $length flops, [expr {$inversions % 2 ? "inverted" : "upright"}]"
  puts $chains "$index $length [expr {$inversions % 2}]"
}
close $chains

set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    if {$off_chain < 5} {
      fail "scan flop [$inst getName] is on no chain"
    }
    incr off_chain
  }
}
if {$off_chain} {
  fail "$off_chain scan flops on no chain"
}
puts "[dict size $on_chain] scan flops on [llength $ports] chains, the longest $longest"
if {$failures} {
  puts "scan_trace: $failures failures"
  exit 1
}
