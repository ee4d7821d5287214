set_thread_count 4

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set panel_dir build/epd_panel
set views_dir $panel_dir/views
set stage final
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
set corner $::env(CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
source build/macros/macros.tcl
source $platform/liberty_suppressions.tcl

# One corner a session: with two loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
read_db $panel_dir/$stage.odb
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Driving cells are dropped while the model is made, because
# write_timing_model adds the clock port's driver into every arc and the top
# brings its own. The flow mode leaves scan_en and test_mode free, so the
# model keeps the shift and reset bypass arcs.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::env(MODE) flow
read_sdc constraints/epd_panel.sdc
source $platform/setRC.tcl

if {[file exists $panel_dir/$stage.spef]} {
  read_spef $panel_dir/$stage.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# a placed panel has ideal clocks; from the tree on they are propagated
if {![regexp {^(2_|3_|4_1_|4_place)} $stage]} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal"
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name epd_panel_$corner -cell_name epd_panel $views_dir/epd_panel_$corner.lib
puts "wrote $views_dir/epd_panel_$corner.lib from $stage, parasitics $parasitics, clocks $clocks"
