source flow/panel/open.tcl

read_libraries
read_verilog $panel_dir/synth/1_synth.v
link_design epd_panel
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis leaves more than a third of the cells in SLVT, over the cap of
# 35%. They go to their LVT twins here, and timing repair takes back only
# those that it needs.
set db [ord::get_db]
set relaxed 0
foreach inst [$block getInsts] {
  if {[regexp {^(\w+_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> stem]} {
    $inst swapMaster [$db findMaster ${stem}L]
    incr relaxed
  }
}
puts "moved $relaxed SLVT cells to LVT"

# The outline was frozen at RTL freeze from the frozen RTL's synthesized
# area at 53%. Later RTL changes keep it, so the starting utilization moves.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin 2.16
set site_width 0.054
set core_width 146.448
set core_height 103.410
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "panel cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# macros by query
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
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set banks [find_macros *u_chan_store*bank* fakeram_256x64]
set buffers [find_macros *u_ingest* fakeregfile_64x64]
set accumulators [find_macros *u_gram_acc* fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $buffers] != 1 || [llength $accumulators] != 1} {
  error "expected 4 channel banks, 1 sample buffer and 1 Gram accumulator, found [llength $banks], [llength $buffers], [llength $accumulators]"
}

# channel banks, 0 and 1 on the west edge mirrored so that their pins face east
lassign [macro_size [lindex $banks 0]] bank_width bank_height

# The upper bank's lowest read pin sat 0.048 um above the lower bank's top
# edge, and its M4 wire broke the spacing to that edge. The gap of six M4
# tracks keeps the pins on the track grid and clears the rule.
set bank_gap 0.288
set upper_y [expr {$core_ly + $bank_height + $bank_gap}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $core_lx $core_ly] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list $core_lx $upper_y] -orientation MY

# channel banks 2 and 3 on the east edge, pins facing west
set east_x [expr {$core_ux - $bank_width}]
place_macro -macro_name [[lindex $banks 2] getName] -location [list $east_x $core_ly] -orientation R0
place_macro -macro_name [[lindex $banks 3] getName] -location [list $east_x $upper_y] -orientation R0

# sample buffer flush with the north edge, its pins facing west toward the
# sample pins; Gram accumulator flush with the south edge at the link pins
set middle_x [expr {($core_lx + $core_ux) / 2.0}]
set buffer [lindex $buffers 0]
lassign [macro_size $buffer] buffer_width buffer_height
set buffer_x [expr {round(($middle_x - $buffer_width / 2.0) / $site_width) * $site_width}]
# macro pins are on M4, whose tracks repeat every 0.048 um
set buffer_y [expr {floor(($core_uy - $buffer_height) / 0.048) * 0.048}]
place_macro -macro_name [$buffer getName] -location [list $buffer_x $buffer_y] -orientation R0

set accumulator [lindex $accumulators 0]
lassign [macro_size $accumulator] accumulator_width accumulator_height
set accumulator_x [expr {round(($middle_x - $accumulator_width / 2.0) / $site_width) * $site_width}]
place_macro -macro_name [$accumulator getName] -location [list $accumulator_x $core_ly] -orientation R0

foreach inst [concat $banks $buffers $accumulators] {
  $inst setPlacementStatus FIRM
}

# rows are cut around the macros with a halo, then the taps go in
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins by interface and edge
proc spread_pins {names layer edge from to} {
  global die_height
  set names [lsort -dictionary $names]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048 + 0.012}]
    if {$edge eq "north"} {
      set location [list $along [expr {$die_height - 0.096}]]
    } else {
      set location [list $along 0.096]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

set inner_west [expr {$core_lx + $bank_width + $halo}]
set inner_east [expr {$east_x - $halo}]

# north: samples west of the buffer, then fh clock and reset, then channel estimates
set north_samples [port_names smp_t*]
set north_fh [concat [port_names fh_clk] [port_names fh_rst_n]]
set north_channel [port_names chan_t*]
spread_pins $north_samples M5 north $inner_west [expr {$buffer_x - 1.0}]
spread_pins $north_fh M5 north [expr {$buffer_x - 1.0}] [expr {$buffer_x + $buffer_width + 1.0}]
spread_pins $north_channel M5 north [expr {$buffer_x + $buffer_width + 1.0}] $inner_east

# south: link around the accumulator, then control and status, scan and core clock
set south_link [port_names psum_*]
set south_control [concat [port_names ctl_*] [port_names sts_*]]
set south_core [concat [port_names core_clk] [port_names core_rst_n]]
set south_scan [concat [port_names scan_*] [port_names test_mode]]
set link_from [expr {$accumulator_x - 16.0}]
set link_to [expr {$accumulator_x + $accumulator_width + 16.0}]
spread_pins $south_control M5 south $inner_west [expr {$link_from - 4.0}]
spread_pins $south_core M5 south [expr {$link_from - 4.0}] $link_from
spread_pins $south_link M5 south $link_from $link_to
spread_pins $south_scan M5 south $link_to $inner_east

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

set_routing_layers -signal M2-M5 -clock M2-M5

report_design_area
write_stage 2_floorplan
