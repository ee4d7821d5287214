set netlist build/epd_panel/final.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set limit 3

foreach path [list $netlist build/macros/macros.tcl] {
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
read_verilog $netlist
link_design epd_panel
set block [ord::get_db_block]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc data_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "D"}]
}

# registers and ports that reach these input pins through logic alone
proc sources {iterms} {
  set found {}
  set seen {}
  set frontier $iterms
  while {[llength $frontier]} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          dict set found "port [$bterm getName]" 1
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[sequential $inst]} {
          dict set found "register [$inst getName]" 1
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# registers whose data input these output pins reach through logic alone
proc loads {iterms} {
  set found {}
  set seen {}
  set frontier $iterms
  while {[llength $frontier]} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[sequential $inst]} {
          if {[data_input $load]} {
            dict set found $inst 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

proc outputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

set failures 0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *u_chan_store* [$inst getName]]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 4} {
  puts "FAIL [llength $banks] channel-store banks of fakeram_256x64, not 4"
  exit 1
}

# address registers at edge 0, with logic alone between them and the banks
foreach bank $banks {
  set pins {}
  foreach iterm [$bank getITerms] {
    if {[string match addr_in* [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  set origins [sources $pins]
  set ports [lsearch -all -inline $origins "port *"]
  if {![llength $pins] || ![llength $origins] || [llength $ports]} {
    puts "FAIL [$bank getName]: address from [expr {[llength $origins] ? [join $origins {, }] : "nothing"}]"
    incr failures
  } else {
    puts "[$bank getName]: address from [llength $origins] registers"
  }
}

# register stages from the read data to the lane operands
set stage {}
set frontier {}
foreach bank $banks {
  set pins {}
  foreach iterm [$bank getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  foreach inst [loads $pins] {
    if {![dict exists $stage [$inst getName]]} {
      dict set stage [$inst getName] 1
      lappend frontier $inst
    }
  }
}
for {set depth 2} {$depth <= 4 && [llength $frontier]} {incr depth} {
  set next {}
  foreach inst $frontier {
    if {[string match *u_lane*operand_* [$inst getName]]} {
      continue
    }
    foreach load [loads [outputs $inst]] {
      if {![dict exists $stage [$load getName]]} {
        dict set stage [$load getName] $depth
        lappend next $load
      }
    }
  }
  set frontier $next
}

set operands 0
set worst 0
foreach inst [$block getInsts] {
  if {![string match *u_lane*operand_a* [$inst getName]] || ![sequential $inst]} {
    continue
  }
  incr operands
  if {![dict exists $stage [$inst getName]]} {
    if {$failures < 10} {
      puts "FAIL [$inst getName] is not reached from the channel store within 4 register stages"
    }
    incr failures
    continue
  }
  set worst [expr {max($worst, [dict get $stage [$inst getName]])}]
}
if {!$operands} {
  puts "FAIL no lane operand registers (u_lane*operand_a*)"
  exit 1
}

# the banks capture the address at edge 1
set latency [expr {$worst + 1}]
puts "channel-store read: $latency cycles from the address register to $operands lane operand registers"
if {$latency > $limit} {
  puts "FAIL channel-store read takes $latency cycles, more than $limit"
  incr failures
}
if {$failures} {
  puts "check_read_latency: $failures failures"
  exit 1
}
puts "check_read_latency: all passed"
