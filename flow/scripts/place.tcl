source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
load_stage 2_floorplan

# scan flops
# DFFHQN and SDFH share D, CLK and QN, so the swap changes no function while the enable is low.
set swapped [swap_scan_flops $scan_enable $scan_exclude]
puts "swapped $swapped flops for scan flops"
global_connect

# port registers, fixed until the placement is done
set port_registers {}
if {[llength $port_register_patterns] > 0} {
  set port_registers [place_port_registers $port_register_patterns 2 $port_band_um $port_register_room_factor]
  puts "port registers: [llength $port_registers] at the spine's edge"
}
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
# ports whose wires run down a channel get their fixed repeaters, from the port to the spine
foreach item $channel_ports {
  lassign $item channel size patterns
  foreach port [ports_matching $patterns] {
    channel_repeaters $port $channel [cell_name $size $main_vt]
  }
  puts "channel $channel: [llength [ports_matching $patterns]] ports of $patterns, [llength [channel_bands $channel]] repeaters each"
}
foreach item $edge_ports {
  lassign $item rows size patterns
  set repeaters 0
  foreach port [ports_matching $patterns] {
    if {[edge_repeater $port $rows [cell_name $size $main_vt]] ne ""} {
      incr repeaters
    }
  }
  puts "edge rows $rows: $repeaters repeaters $size"
}
estimate_parasitics -placement
# Repair builds a Steiner tree and updates delays for each buffer it adds, and every load it resizes
# on a wide net makes the timer reduce that net's whole tree again. On the top, with 15,700 scan
# enable loads, the repair had not finished its first pass after 48 minutes (run r07). Blocks with a
# fanout limit therefore have their wide nets rebuilt by timing first (about two minutes on the
# top, run r09) and are then placed again, timing-driven, from the start: the placer's repair is
# quick once no net is wide, and the top's placed slack went from -1,244 ps for wire length alone
# to -335 ps (run r09). The other blocks rebuild their wide nets after the repair. Tie nets are
# split by their own repair.
if {$placement_fanout_limit > 0} {
  rebuffer_wide_nets $wide
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus NONE
    }
  }
  global_placement -timing_driven {*}$placement_options
  puts "channel fill: [close_channels [list [cell_name FILLER $main_vt] [cell_name FILLERxp5 $main_vt]]] fillers"
  save_stage 3_2_timing_place
  free_port_register_room
  puts "port buffers beside their registers: [place_port_buffers $port_register_patterns $port_registers]"
  estimate_parasitics -placement
  repair_design
  pull_port_cells $port_register_patterns
  restore_edge_repeaters
} else {
  close_channels [list [cell_name FILLER $main_vt] [cell_name FILLERxp5 $main_vt]]
  free_port_register_room
  repair_design
  rebuffer_wide_nets $wide
}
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
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose {*}$repair_setup_options
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [dont_use_cells]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose {*}$repair_setup_options
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}
pull_port_cells $port_register_patterns
restore_edge_repeaters
detailed_placement
optimize_mirroring
check_legal 3_place
global_connect
estimate_parasitics -placement

save_stage 3_place
report_stage 3_place
report_functional 3_place
