set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]

set vt_tags {RVT R LVT L SLVT SL}
set corner_tags {slow SS typical TT fast FF}

proc cell_lef {vt} {
  global platform_dir vt_tags
  return [file join $platform_dir lef asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef]
}

proc cell_gds {vt} {
  global platform_dir vt_tags
  return [file join $platform_dir gds asap7sc7p5t_28_[dict get $vt_tags $vt]_220121a.gds]
}

proc cell_libs {corner vt} {
  global platform_dir corner_tags
  set dir [file join $platform_dir lib NLDM]
  set c [dict get $corner_tags $corner]
  set libs {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs [file join $dir asap7sc7p5t_${group}_${vt}_${c}_nldm_${date}.lib.gz]
  }
  lappend libs [file join $dir asap7sc7p5t_SEQ_${vt}_${c}_nldm_220123.lib]
  return $libs
}

proc macro_lef {name} {
  global platform_dir
  return [file join $platform_dir lef $name.lef]
}

proc macro_lib {name} {
  global platform_dir
  return [file join $platform_dir lib NLDM $name.lib]
}

proc cell_name {base vt} {
  global vt_tags
  return ${base}_ASAP7_75t_[dict get $vt_tags $vt]
}
