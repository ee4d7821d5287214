source flow/node/open.tcl

set corner $::env(CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set out_dir build/views/epd_node
file mkdir $out_dir

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip level.
read_db $node_dir/final.odb
foreach tag $vt_tags {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${corner_tag}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${corner_tag}_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_liberty $views_dir/epd_panel_$corner.lib

# Driving cells are dropped while the model is made, because
# write_timing_model adds the clock port's driver into every arc and the chip
# brings its own. The flow mode leaves scan_en free, so the model keeps the
# shift arcs beside the functional ones.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
read_spef $node_dir/final.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name epd_node_$corner -cell_name epd_node $out_dir/epd_node_$corner.lib.tmp

# The port budgets count from the clock at a register near the mean arrival,
# which a timing model cannot carry, so its early and late arrival are
# written beside the model. The top has no fh_clk register, and its fh_clk
# ports count from each panel's clock pin.
set arrival [open $out_dir/epd_node_${corner}_arrival.txt w]
foreach clock {core_clk cfg_clk} {
  set pin [lindex [at_mean_arrival $clock] 3]
  puts $arrival [format "%s %s %.1f %.1f" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach panel {0 1 2 3} {
  set pin [get_pins u_panel$panel/fh_clk]
  puts $arrival [format "fh_clk %s %.1f %.1f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $arrival

file rename -force $out_dir/epd_node_$corner.lib.tmp $out_dir/epd_node_$corner.lib
puts "wrote $out_dir/epd_node_$corner.lib"
