source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
load_stage 2_floorplan

# scan flops
# DFFHQN and SDFH share D, CLK and QN, so the swap changes no function while the enable is low.
set swapped [swap_scan_flops $scan_enable $scan_exclude]
puts "swapped $swapped flops for scan flops"
global_connect
set wide [wide_nets 64]

# global placement
set placement_options {-routability_driven -density 0.70}
if {$placement_timing_driven} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
estimate_parasitics -placement
repair_tie_fanout -separation 2 [get_lib_pins */[cell_name TIELOx1 $main_vt]/L]
repair_tie_fanout -separation 2 [get_lib_pins */[cell_name TIEHIx1 $main_vt]/H]
save_stage 3_1_global_place

# scan chains
set stitched [stitch_scan_chains $scan_chains 10.0 [cell_name BUFx4f $main_vt]]
write_scan_chains $stitched [file join $build_dir reports scan_chains.txt]
foreach item $stitched {
  puts "scan chain [lindex $item 0] to [lindex $item 1]: [llength [lindex $item 2]] flops"
}
estimate_parasitics -placement

# electrical repair
buffer_ports -inputs -outputs -buffer_cell [cell_name BUFx4f $main_vt]
estimate_parasitics -placement
# Repair builds a Steiner tree and updates delays for each buffer it adds. Inside the timing-driven
# placer it ran for over 40 minutes on the top's wide nets (scan enable, resets, the link buses), so
# nets wider than the limit are held through it and rebuilt by timing after it. Tie nets are split
# by their own repair.
set held_nets {}
if {$placement_fanout_limit > 0} {
  foreach net [[ord::get_db_block] getNets] {
    set tied [lsearch -glob [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] TIE*]
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $placement_fanout_limit && $tied < 0} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "[llength $held_nets] nets over $placement_fanout_limit sinks held through repair"
}
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}
rebuffer_wide_nets $wide
detailed_placement
global_connect
estimate_parasitics -placement

# checks that gate every landing
check_endpoints
check_macros 0.5
check_supply {VDD VSS}

# the landing checks end here, before timing repair
if {[info exists ::env(STOP_AFTER_CHECKS)]} {
  save_stage 3_1_checked
  exit 0
}

# timing repair
# Only the fast flavours that the Vt plan allows are free, and SLVT is held back until LVT is spent.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [dont_use_cells]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_legal 3_place
global_connect
estimate_parasitics -placement

save_stage 3_place
report_stage 3_place
report_functional 3_place
