set level $::env(LEVEL)
set out_dir build/views/$level
file mkdir $out_dir
read_db build/$level/final.odb

# the same instances as final.v, with every cell's supply pins connected
set physical {TAPCELL_ASAP7_75t_L}
foreach tag {L R SL} {
  lappend physical FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/${level}_pg.v.tmp
file rename -force $out_dir/${level}_pg.v.tmp $out_dir/${level}_pg.v
puts "wrote $out_dir/${level}_pg.v"
