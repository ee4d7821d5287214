source flow/node/open.tcl

open_stage $node_dir/3_pdn.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# clock nets are estimated on M5, whose resistance is a third of the platform's clock figure
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each panel's first link slice is seeded under the panel's link pins and held
# there through global placement, because wirelength alone would let it slide
# anywhere along the bus to the combiner. A flop takes the x of the link pin
# that reaches it through at most two gates, in four rows under the halo.
proc pin_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[pin_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set core_ly [$core yMin]
set slice_floor [$core yMax]
set seeded {}
foreach panel_index {0 1 2 3} {
  set panel [$block findInst u_panel$panel_index]
  set slice u_link_rx$panel_index/u_panel_slice/*
  set flop_x {}
  foreach iterm [$panel getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match psum_* [[$iterm getMTerm] getName]] || ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    foreach inst [pin_loads $net 2] {
      if {[string match $slice [$inst getName]] && ![dict exists $flop_x $inst]} {
        dict set flop_x $inst [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {![dict size $flop_x]} {
    error "no flop of u_link_rx$panel_index/u_panel_slice is reached from a link pin"
  }
  set middle_x [expr {([tcl::mathfunc::min {*}[dict values $flop_x]] + [tcl::mathfunc::max {*}[dict values $flop_x]]) / 2}]
  set bit_x {}
  dict for {inst x} $flop_x {
    if {[regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
      dict set bit_x $bit $x
    }
  }
  set slice_top [expr {[[$panel getBBox] yMin] - round(1.08 * $dbu)}]
  set slice_top [expr {$core_ly + (($slice_top - $core_ly) / $row_height) * $row_height}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $slice [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set x $middle_x
    if {[dict exists $flop_x $inst]} {
      set x [dict get $flop_x $inst]
    } elseif {[regexp {\[(\d+)\\?\]} [$inst getName] -> bit] && [dict exists $bit_x $bit]} {
      set x [dict get $bit_x $bit]
    }
    set row [expr {$count % 4}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$slice_top - ($row + 1) * $row_height}]
    $inst setPlacementStatus FIRM
    lappend seeded $inst
    incr count
  }
  set slice_floor [expr {min($slice_floor, $slice_top - 4 * $row_height)}]
  puts "seeded $count flops of u_link_rx$panel_index/u_panel_slice under u_panel$panel_index,\
    [dict size $flop_x] of them below their link pin"
}

# The combiner's slices are held in the same way, in the rows under the
# panel slices and over the Gram banks and the partial-sum store, a quarter
# of that width for each link in panel order, bit by bit. Started from a
# seed, the slice of link 3 slid 190 um east along its bus and the combiner
# spread after it from x 365 to 550 um. The flops fill three quarters of
# their rows, which leaves room for the slices' own muxes between them.
set band_left [$core xMax]
set band_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_combiner|u_gram_store)/} [$inst getName]]} {
    set band_left [expr {min($band_left, [[$inst getBBox] xMin])}]
    set band_right [expr {max($band_right, [[$inst getBBox] xMax])}]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_width [expr {($band_right - $band_left) / 4}]
set combiner_floor $slice_floor
foreach link {0 1 2 3} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match u_link_rx$link/u_combiner_slice/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set bit -1
      regexp {\[(\d+)\\?\]} [$inst getName] -> bit
      lappend flops [list $bit [$inst getName] $inst]
    }
  }
  if {![llength $flops]} {
    error "u_link_rx$link/u_combiner_slice has no flop"
  }
  set width [tcl::mathfunc::max {*}[lmap flop $flops {[[lindex $flop 2] getMaster] getWidth}]]
  set pitch [expr {int(ceil($width / 0.75 / $site_width)) * $site_width}]
  set per_row [expr {$column_width / $pitch}]
  set column_left [expr {$band_left + $link * $column_width}]
  set column_left [expr {$column_left - $column_left % $site_width}]
  set index 0
  foreach flop [lsort -integer -index 0 [lsort -dictionary -index 1 $flops]] {
    set inst [lindex $flop 2]
    $inst setLocation [expr {$column_left + ($index % $per_row) * $pitch}] \
      [expr {$slice_floor - ($index / $per_row + 1) * $row_height}]
    $inst setPlacementStatus FIRM
    lappend seeded $inst
    incr index
  }
  set rows [expr {($index + $per_row - 1) / $per_row}]
  set combiner_floor [expr {min($combiner_floor, $slice_floor - $rows * $row_height)}]
  puts [format "held %d flops of u_link_rx%d/u_combiner_slice in %d rows from x %.1f um" \
    $index $link $rows [expr {$column_left / double($dbu)}]]
}

# The sequencer's registers that only the combiner reads are held in the
# rows under the combiner's slices, in the middle of the band. Started with
# the sequencer or with the combiner, its shift and last-group registers
# went to the configuration slave 250 um west with the other parameter
# sets, and the combiner's parity selects followed them, which put four
# long wires into the path from s2_first to the scale unit.
proc load_units {net depth} {
  set units {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend units {*}[load_units [$output getNet] [expr {$depth - 1}]]
        }
      }
    } else {
      lappend units [lindex [split [$inst getName] /] 0]
    }
  }
  return [lsort -unique $units]
}

set registers {}
foreach inst [$block getInsts] {
  if {![string match u_seq/* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set units {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend units {*}[load_units [$iterm getNet] 2]
    }
  }
  if {[lsort -unique $units] in {u_combiner {u_combiner u_seq}}} {
    lappend registers [list [$inst getName] $inst]
  }
}
if {![llength $registers]} {
  error "no register of u_seq is read by the combiner alone"
}
set per_row [expr {2 * $per_row}]
set row_left [expr {($band_left + $band_right - $per_row * $pitch) / 2}]
set row_left [expr {$row_left - $row_left % $site_width}]
set index 0
foreach register [lsort -dictionary -index 0 $registers] {
  set inst [lindex $register 1]
  $inst setLocation [expr {$row_left + ($index % $per_row) * $pitch}] \
    [expr {$combiner_floor - ($index / $per_row + 1) * $row_height}]
  $inst setPlacementStatus FIRM
  lappend seeded $inst
  incr index
}
puts [format "held %d registers of u_seq that only the combiner reads in %d rows under the combiner's slices" \
  $index [expr {($index + $per_row - 1) / $per_row}]]

# The band of the panels, their channels and the strip above them, is kept
# for the north ports' buffers and the panels' clock and hold chains. A
# blockage over it holds the core's logic below it through global placement,
# because at this density the placer spread 2,671 of the core's cells there
# (1,683 of them from solve lane 1) and the clock tree then hung leaves 100
# um and more from their branches.
set band_y [$core yMax]
foreach panel_index {0 1 2 3} {
  set band_y [expr {min($band_y, [[[$block findInst u_panel$panel_index] getBBox] yMin] - round(1.08 * $dbu))}]
}
set band [odb::dbBlockage_create $block [$core xMin] $band_y [$core xMax] [$core yMax]]

# Each unit of the south strip starts from a seed point set by its data
# flow, and the placer spreads it from there at a density that keeps it
# together. Left to wirelength at a low density, the placer spread the EP
# core over the whole strip (its Gram cache at the east end, its update unit
# at the west end), and the core's buses across the strip pushed the panels'
# links onto M6 and M7 over panel 2. The EP core's seeds lie west of the
# Gram banks: its lanes at the west end, the Gram cache between them and the
# update unit, the update unit beside the cavity store, and the output stage
# and the AXI4-Lite slave over their south pins. The combiner, the Gram
# store's control and the sequencer start over the banks and the partial-sum
# store. The seeds set where a unit starts, not where it ends: wirelength
# still moves whole units. Fences were tried and not kept, because the
# placer's regions count the panels as fixed area inside every region.
set seeds {
  u_ep_core/g_lane?0?.u_lane/*      40 35
  u_ep_core/g_lane?1?.u_lane/*      105 35
  u_ep_core/u_recip/*             80 60
  u_ep_core/u_gram_cache/*        160 35
  u_ep_core/u_update/*            215 40
  u_ep_core/u_rhs_hold/*          225 15
  u_ep_core/u_output/*            225 8
  u_ep_core/*                     175 55
  u_soft_out/*                    220 4
  u_cfg/*                         160 6
  u_reset/*                       175 4
  u_link_rx0/u_panel_slice/*      80 66
  u_link_rx1/u_panel_slice/*      240 66
  u_link_rx2/u_panel_slice/*      400 66
  u_link_rx3/u_panel_slice/*      560 66
  u_link_rx*/u_combiner_slice/*   340 58
  u_gram_store/*                  330 46
  u_combiner/*                    345 50
  u_seq/*                         300 62
}
expr {srand(1)}
set jitter [expr {3.0 * $dbu}]
set seeded_count [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set name_plain [string map {\\ {}} [$inst getName]]
  foreach {pattern seed_x seed_y} $seeds {
    if {[string match $pattern $name_plain]} {
      $inst setLocation [expr {round($seed_x * $dbu + (rand() - 0.5) * $jitter)}] \
        [expr {round($seed_y * $dbu + (rand() - 0.5) * $jitter)}]
      $inst setPlacementStatus PLACED
      dict incr seeded_count $pattern
      break
    }
  }
}
foreach {pattern seed_x seed_y} $seeds {
  if {![dict exists $seeded_count $pattern]} {
    error "no cell matches the seed pattern $pattern"
  }
  puts [format "seed %-32s at %5.1f %4.1f um: %d cells" $pattern $seed_x $seed_y [dict get $seeded_count $pattern]]
}

# Global placement from the seeds, at a density that the strip west of the
# Gram banks could hold with the EP core alone (about 62% of its rows,
# counting the padding).
set free_area 0.0
set movable_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {min([$box yMax], $band_y) - [$box yMin]}]
  if {$height > 0} {
    set free_area [expr {$free_area + double([$box dx]) * $height}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    continue
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set free_area [expr {$free_area - $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set density 0.67
puts [format "cells %.0f um2 on %.0f um2 of free rows, target density %.2f" \
  [expr {$movable_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] $density]
global_placement -skip_initial_place -timing_driven -density $density -pad_left 1 -pad_right 1
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $band

# scan chains by location
source flow/node/scan_stitch.tcl

write_stage 4_1_global
