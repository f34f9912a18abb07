proc read_cell_libraries {platform corner} {
  set tag [string toupper $corner]
  set dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty -corner $corner $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}

proc read_cell_lefs {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

proc flow_corners {} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    return $::env(CORNERS)
  }
  return {ss ff}
}
