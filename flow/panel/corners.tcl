# slow and fast corners in one session, with the macros' typical view in both
proc read_corner_libraries {} {
  global platform vt_tags macro_lefs macro_libs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners ss ff
  foreach {corner suffix} {ss SS ff FF} {
    foreach tag $vt_tags {
      set vt ${tag}VT
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_corners_stage {db} {
  read_corner_libraries
  read_db $db
  read_constraints
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_ASAP7_75t_*}]
}
