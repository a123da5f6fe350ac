# The kit's technology LEF gives the cuts no resistance, so the extractor would count every via as
# a short. The platform's own figures for the cuts (its setRC.tcl, in kilohms) are set on the
# technology instead, as sign-off's extraction does.
proc set_cut_resistances {} {
  global platform_dir
  set channel [open [file join $platform_dir setRC.tcl]]
  set cuts 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $channel
  if {$cuts == 0} {
    fail "no cut resistance found in the platform's setRC.tcl"
  }
  puts "cut resistances set on $cuts layers"
  return $cuts
}
