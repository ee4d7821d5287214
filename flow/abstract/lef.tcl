set_thread_count 4

set panel_dir build/epd_panel
set views_dir $panel_dir/views
set stage final
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
read_db $panel_dir/$stage.odb
file mkdir $views_dir

write_abstract_lef -bloat_occupied_layers $views_dir/epd_panel.lef.tmp

# the top joins the panel grid only through the M5 supply pins
set lef [open $views_dir/epd_panel.lef.tmp]
set text [read $lef]
close $lef
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\s.*?LAYER M5 ;.*?END $net" $text]} {
    error "the abstract has no $net pin on M5"
  }
}
file rename -force $views_dir/epd_panel.lef.tmp $views_dir/epd_panel.lef
puts "wrote $views_dir/epd_panel.lef from $stage"
