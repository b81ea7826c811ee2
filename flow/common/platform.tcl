# ASAP7 platform views, read in place from the installed flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Corner names follow the Liberty file names
set corner_names {SS TT FF}

# Cells kept out of mapping and repair. The platform bars the xp and x1p sizes and the
# scan and clock-gate cells. DFFHQx4 has no scan twin, so the scan swap could not replace it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc vt_tag {vt} {
  return [dict get {RVT R LVT L SLVT SL} $vt]
}

proc cell_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $lefs
}

proc cell_gds {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
  }
  return $files
}

# ABC takes the merged library's header from the first file, and fails on the INVBUF file's,
# so SIMPLE comes first
proc corner_libs {corner vts} {
  set dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt $vts {
    lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc tap_cell {vt} {
  return TAPCELL_ASAP7_75t_[vt_tag $vt]
}

proc tie_cells {vt} {
  set tag [vt_tag $vt]
  return [list TIEHIx1_ASAP7_75t_$tag H TIELOx1_ASAP7_75t_$tag L]
}
