source flow/node/open.tcl

read_db $node_dir/2_floorplan.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every plain rising-edge flop becomes a scan flop of the same drive and Vt,
# under the same name, with its enable on scan_en. swapMaster refuses masters
# with more pins, so the flop is made anew. The synchronisers' set/reset flops
# have no scan twin and stay out of the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
    dict incr kept $master_name
  }
}
puts "scan flops swapped in: $swapped"
dict for {master_name count} $kept {
  puts "left out of scan: $count x $master_name"
}
foreach master_name [dict keys $kept] {
  if {![string match DFFASRHQNx1_* $master_name] && ![string match ICG* $master_name]} {
    error "$master_name has no scan twin in this flow"
  }
}

# the chains that the package allows must hold every scan flop
scan_plan

write_stage 2_scan
