set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chain counts
set package [open rtl/epd_pkg.sv]
set package_text [read $package]
close $package
foreach name {NODE_CORE_CHAINS NODE_CFG_CHAINS} {
  if {![regexp "$name\\s*=\\s*(\\d+)\\s*;" $package_text -> chain_count($name)]} {
    error "rtl/epd_pkg.sv gives no number for $name"
  }
}
set max_length 600

# the clock port behind a register, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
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
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by domain
set flops(core_clk) {}
set flops(cfg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  lappend flops($port) $inst
}

# location order: equal vertical bands, each walked in rows of 5 um that
# alternate in direction, so that neighbours in a chain are neighbours on the die
proc location_order {insts bands} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $total / $bands}]
    set last [expr {($band + 1) * $total / $bands - 1}]
    set rows {}
    foreach item [lrange $keyed $first $last] {
      lassign $item x y inst
      set row [expr {$y / (5 * $::dbu)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend rows [list $row $along $inst]
    }
    set rows [lsort -integer -index 1 $rows]
    set rows [lsort -integer -index 0 -stable $rows]
    set chain {}
    foreach item $rows {
      lappend chain [lindex $item 2]
    }
    lappend chains $chain
  }
  return $chains
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain bit} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # the port was tied low in the RTL; the tie cell goes if nothing else uses it
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {![llength [$tied getBTerms]]} {
    set loads 0
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$inst getITerms]] <= 3} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $tied
    }
  }
}

# core_clk chains on the first scan bits, then cfg_clk
set first_bit 0
foreach {port chains} [list core_clk $chain_count(NODE_CORE_CHAINS) cfg_clk $chain_count(NODE_CFG_CHAINS)] {
  set count [llength $flops($port)]
  if {$count > $chains * $max_length} {
    error "$count scan flops on $port need more than $chains chains of $max_length"
  }
  set bit $first_bit
  foreach chain [location_order $flops($port) $chains] {
    # a chain must not end on the first stage of a synchroniser
    if {[string match *stage1* [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    stitch $chain $bit
    puts [format "scan chain %2d on %-8s %4d flops, %s to %s" $bit $port [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr bit
  }
  incr first_bit $chains
}
