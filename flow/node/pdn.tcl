source flow/node/open.tcl

read_db $node_dir/2_scan.odb

set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails on M1 and M2, M5 straps only where the node has cells (the
# panels obstruct M5), M6 and M7 straps across everything, M8 and M9 mesh
define_pdn_grid -name node -voltage_domains CORE -pins M9
add_pdn_stripe -grid node -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid node -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid node -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid node -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid node -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid node -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid node -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid node -layers {M1 M2}
add_pdn_connect -grid node -layers {M2 M5}
add_pdn_connect -grid node -layers {M5 M6}

# V6 and V8 arrays at pdngen's own pitch break the cut spacing rules
add_pdn_connect -grid node -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid node -layers {M7 M8}
add_pdn_connect -grid node -layers {M8 M9} -cut_pitch 0.114

# panels: the M6 straps drop onto their M5 supply pins
set panels {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "epd_panel"} {
    lappend panels [$inst getName]
  } else {
    lappend memories [$inst getName]
  }
}
define_pdn_grid -macro -name panels -instances $panels -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid panels -layers {M5 M6}

# memories: M5 straps cross their M4 supply pins
define_pdn_grid -macro -name memories -instances $memories -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 3_pdn
