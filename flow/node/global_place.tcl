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
set core_ly [[$block getCoreArea] yMin]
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
  puts "seeded $count flops of u_link_rx$panel_index/u_panel_slice under u_panel$panel_index,\
    [dict size $flop_x] of them below their link pin"
}

# The band of the panels, their channels and the strip above them, is kept
# for the north ports' buffers and the panels' clock and hold chains. A
# blockage over it holds the core's logic below it through global placement,
# because at this density the placer spread 2,671 of the core's cells there
# (1,683 of them from solve lane 1) and the clock tree then hung leaves 100
# um and more from their branches.
set core [$block getCoreArea]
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
