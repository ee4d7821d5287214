set_thread_count 4

set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set panel_dir build/epd_panel
source $platform/liberty_suppressions.tcl
source build/macros/macros.tcl

# libraries, slow corner
set vt_tags {L R SL}
proc read_libraries {} {
  global platform vt_tags macro_lefs macro_libs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# The flow's own mode leaves scan_en and test_mode free. Any name that the
# constraints fail to find is an error here, because OpenSTA only warns.
proc read_constraints {} {
  set ::env(MODE) flow
  sta::redirect_string_begin
  set failed [catch {read_sdc constraints/epd_panel.sdc} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    error "constraints/epd_panel.sdc: $message"
  }
  if {[regexp -line {^\[WARNING STA-\d+\].*$} $report warning]} {
    error "constraints/epd_panel.sdc: $warning"
  }
  source $::platform/setRC.tcl
}

proc open_stage {db} {
  read_libraries
  read_db $db
  read_constraints
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7_75t_*}]
}

# every supply pin must reach a supply net
proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$missing < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are not on a supply net"
  }
}

proc write_stage {name} {
  write_db $::panel_dir/$name.odb
  puts "wrote $::panel_dir/$name.odb"
}
