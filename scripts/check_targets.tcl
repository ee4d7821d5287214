set level $::env(LEVEL)
set db $::env(DB)
set slvt_limit 35.0
set channel_limit 12.0
set keepout 30.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}

if {![file readable $db]} {
  puts "FAIL cannot read $db"
  exit 1
}
read_db $db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# SLVT share of the level's own logic cells, without taps, fillers and decaps
set physical_only {TAPCELL* FILLER* DECAP*}
set cells 0
foreach tag {L R SL} {
  set by_vt($tag) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  set skip 0
  foreach pattern $physical_only {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
    fail "$name has no threshold voltage in its name"
    continue
  }
  incr by_vt($tag)
  incr cells
}
if {!$cells} {
  fail "no logic cells in $db"
} else {
  set share [expr {100.0 * $by_vt(SL) / $cells}]
  set summary [format "%d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * $by_vt(L) / $cells}] [expr {100.0 * $by_vt(R) / $cells}] $share]
  if {$share > $slvt_limit} {
    fail "$summary, more than $slvt_limit% SLVT"
  } else {
    pass $summary
  }
}

if {$level eq "node"} {
  # channels along the panel row and to the die edges
  set panels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "epd_panel"} {
      lappend panels [list [[$inst getBBox] xMin] $inst]
    }
  }
  set panels [lsort -integer -index 0 $panels]
  if {[llength $panels] != 4} {
    fail "[llength $panels] epd_panel instances, not 4"
  } else {
    set gaps {}
    set west [lindex $panels 0 1]
    set east [lindex $panels end 1]
    lappend gaps "west edge to [$west getName]" [microns [expr {[[$west getBBox] xMin] - [$die xMin]}]]
    for {set index 0} {$index < 3} {incr index} {
      set left [lindex $panels $index 1]
      set right [lindex $panels [expr {$index + 1}] 1]
      lappend gaps "[$left getName] to [$right getName]" [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    }
    lappend gaps "[$east getName] to east edge" [microns [expr {[$die xMax] - [[$east getBBox] xMax]}]]
    foreach entry $panels {
      set inst [lindex $entry 1]
      lappend gaps "[$inst getName] to north edge" [microns [expr {[$die yMax] - [[$inst getBBox] yMax]}]]
    }
    foreach {name gap} $gaps {
      if {$gap < 0 || $gap > $channel_limit} {
        fail [format "channel %s is %.3f um, not 0 to %.0f um" $name $gap $channel_limit]
      } else {
        pass [format "channel %s %.3f um" $name $gap]
      }
    }
  }

  # process monitor keep-out at the south-east corner
  set box_x0 [expr {[$die xMax] - round($keepout * $dbu)}]
  set box_y0 [$die yMin]
  set box_x1 [$die xMax]
  set box_y1 [expr {[$die yMin] + round($keepout * $dbu)}]
  proc inside {x0 y0 x1 y1} {
    global box_x0 box_y0 box_x1 box_y1
    return [expr {$x0 < $box_x1 && $box_x0 < $x1 && $y0 < $box_y1 && $box_y0 < $y1}]
  }

  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      if {$intruders < 5} {
        fail "[$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
      }
      incr intruders
    }
  }

  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer M1] getRoutingLevel]
  set highest [[$tech findLayer M4] getRoutingLevel]
  proc low_layer {layer} {
    global lowest highest
    if {$layer eq "NULL"} {
      return 0
    }
    set level [$layer getRoutingLevel]
    if {$level == 0} {
      # a cut layer counts with the metal below it
      set below [$layer getLowerLayer]
      if {$below eq "NULL"} {
        return 0
      }
      set level [$below getRoutingLevel]
    }
    return [expr {$level >= $lowest && $level <= $highest}]
  }

  # supply shapes
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$sbox getTechLayer]]
        }
        set low 0
        foreach layer $layers {
          if {[low_layer $layer]} {
            set low 1
          }
        }
        if {$low && [inside [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          if {$shapes < 5} {
            fail "supply shape of [$net getName] at ([microns [$sbox xMin]], [microns [$sbox yMin]]) in the keep-out"
          }
          incr shapes
        }
      }
    }
  }

  # signal wires, each segment as its centre line widened by the layer's width
  set decoder [odb::dbWireDecoder]
  set patch_nets [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set layer NULL
    set last {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set found {}
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [$decoder getPoint]
        if {[llength $last] && [low_layer $layer]} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $last x0 y0
          lassign $point x1 y1
          set found [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] [$layer getName]]
        }
        set last [lrange $point 0 1]
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] && [llength $last]} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        lassign $last x y
        foreach via_box [$via getBoxes] {
          if {[low_layer [$via_box getTechLayer]] && [inside [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]} {
            set found [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] 0 0 [[$via_box getTechLayer] getName]]
          }
        }
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_RECT && [llength $last] && [low_layer $layer]} {
        # The decoder's getRect cannot be called from Tcl. A net with a
        # patch within 1 um of the keep-out is read again from a DEF below.
        lassign $last x y
        if {[inside [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]]} {
          dict set patch_nets [$net getName] 1
        }
      }
      if {[llength $found] && ([lindex $found 2] == 0 || [inside {*}[lrange $found 0 3]])} {
        if {$shapes < 5} {
          fail "[lindex $found 4] wire of [$net getName] at ([microns [lindex $found 0]], [microns [lindex $found 1]]) in the keep-out"
        }
        incr shapes
      }
    }
  }
  # router patches (RECT) of those nets, read from a DEF of the database
  if {[dict size $patch_nets]} {
    set def_file [file tempfile def_path keepout.def]
    close $def_file
    write_def $def_path
    set patches 0
    set def_file [open $def_path]
    set net_name ""
    set in_nets 0
    while {[gets $def_file line] >= 0} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
        continue
      }
      if {[regexp {^END NETS} $line]} {
        break
      }
      if {!$in_nets} {
        continue
      }
      if {[regexp {^\s*- (\S+)} $line -> name]} {
        set net_name $name
        continue
      }
      if {![dict exists $patch_nets $net_name] || ![regexp {RECT} $line]} {
        continue
      }
      # a route on one line: layer, points with * for an unchanged
      # coordinate, vias, and RECT offsets from the last point
      set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $line]]
      set layer_name ""
      set x ""
      set y ""
      set read 0
      for {set index 0} {$index < [llength $tokens]} {incr index} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED FIXED COVER NEW}} {
          incr index
          set layer_name [lindex $tokens $index]
        } elseif {$token eq "RECT" && [lindex $tokens [expr {$index + 1}]] eq "("} {
          lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx0 dy0 dx1 dy1
          incr index 6
          set layer [[[ord::get_db] getTech] findLayer $layer_name]
          if {$layer eq "NULL" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
            break
          }
          incr patches
          incr read
          if {[low_layer $layer] && [inside [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]} {
            if {$shapes < 5} {
              fail "$layer_name patch of $net_name at ([microns [expr {$x + $dx0}]], [microns [expr {$y + $dy0}]]) in the keep-out"
            }
            incr shapes
          }
        } elseif {$token eq "("} {
          set point_x [lindex $tokens [expr {$index + 1}]]
          set point_y [lindex $tokens [expr {$index + 2}]]
          if {$point_x ne "*"} {
            set x $point_x
          }
          if {$point_y ne "*"} {
            set y $point_y
          }
          while {$index < [llength $tokens] && [lindex $tokens $index] ne ")"} {
            incr index
          }
        }
      }
      if {$read == 0} {
        fail "unread patch of $net_name in the DEF: [string trim $line]"
        incr shapes
      }
    }
    close $def_file
    file delete $def_path
    if {$patches == 0} {
      fail "no patch of [dict size $patch_nets] nets near the keep-out found in the DEF"
      incr shapes
    }
    puts "[dict size $patch_nets] nets with patches near the keep-out, $patches patches read from the DEF"
  }

  if {$intruders || $shapes} {
    fail "keep-out holds $intruders instances and $shapes shapes on M1 to M4"
  } else {
    pass [format "keep-out %.0f x %.0f um at (%.3f, %.3f) holds no instance and no shape on M1 to M4" \
      $keepout $keepout [microns $box_x0] [microns $box_y0]]
  }
}

if {$failures} {
  puts "check_targets $level: $failures failures"
  exit 1
}
puts "check_targets $level: all passed"
