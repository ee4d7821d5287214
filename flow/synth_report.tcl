set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
source build/macros/macros.tcl
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set ::env(MODE) func
read_sdc $::env(SDC)

# cells by kind and threshold voltage
set cells 0
set buffers 0
set macros 0
foreach tag {L R SL} {
  set by_vt($tag) 0
}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
    if {[get_lib_cells -quiet */$master] ne ""} {
      incr macros
    }
    continue
  }
  incr cells
  incr by_vt($tag)
  if {[regexp {^(BUF|TIE)} $master]} {
    incr buffers
  }
}

set report [open $::env(REPORT) w]
puts $report "cells $cells, of which buffers and ties $buffers, macros $macros"
foreach tag {L R SL} {
  puts $report [format "%sVT %d cells, %.1f%%" $tag $by_vt($tag) [expr {100.0 * $by_vt($tag) / $cells}]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report "flops on $name [llength [all_registers -clock $name -edge_triggered]]"
}
close $report
puts [exec cat $::env(REPORT)]
