set level $::env(LEVEL)
set mode $::env(MODE)
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set out_dir build/views/$level
file mkdir $out_dir
source build/macros/macros.tcl
source $platform/liberty_suppressions.tcl

# all three corners in one session, so that each port's reference register
# is the one nearest the mean arrival at every corner
read_db build/$level/final.odb
define_corners ss tt ff
foreach {corner tag} {ss SS tt TT ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
  if {$level eq "epd_node"} {
    read_liberty -corner $corner build/epd_panel/views/epd_panel_$corner.lib
  }
}

# The parasitics go in first, so that the budgets count from the extracted
# clock arrival. One extraction serves every corner.
foreach corner {ss tt ff} {
  read_spef -corner $corner build/$level/final.spef
}

set ::env(MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc constraints/$level.sdc} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} {
  error "constraints/$level.sdc: $message"
}
if {[regexp -line {^\[WARNING STA-\d+\].*$} $report warning]} {
  error "constraints/$level.sdc: $warning"
}

write_sdc -no_timestamp $out_dir/${level}_$mode.sdc.tmp
file rename -force $out_dir/${level}_$mode.sdc.tmp $out_dir/${level}_$mode.sdc
puts "wrote $out_dir/${level}_$mode.sdc"
