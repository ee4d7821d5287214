set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by domain
lassign [scan_plan] flops chain_count max_length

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
    set rows [lsort -integer -index 0 $rows]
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
dict for {port chain_total} $chain_count {
  set bit $first_bit
  foreach chain [location_order [dict get $flops $port] $chain_total] {
    # a chain must not end on the first stage of a synchroniser
    if {[string match *stage1* [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    stitch $chain $bit
    puts [format "scan chain %2d on %-8s %4d flops, %s to %s" $bit $port [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr bit
  }
  incr first_bit $chain_total
}
