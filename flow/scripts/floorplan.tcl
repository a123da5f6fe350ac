source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
read_libraries
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_constraints $flow_sdc
set_parasitics

remove_buffers

source [file join $block_dir floorplan.tcl]
source [file join $block_dir pdn.tcl]

check_macros 0.5
check_supply {VDD VSS}
save_stage 2_floorplan
