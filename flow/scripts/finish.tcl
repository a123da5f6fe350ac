source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
load_stage 5_route 1
unblock_margins

source [file join $block_dir eco.tcl]

# fill
# Only plain fillers go in after routing, because decap cells can break spacing to routed wires.
# Each flavour has its own, which continue its implant.
set fillers {}
foreach vt [concat $main_vt $other_vts] {
  lappend fillers [cell_name FILLER $vt] [cell_name FILLERxp5 $vt]
}
filler_placement $fillers
global_connect
check_legal 6_final
check_supply {VDD VSS}

# the database and the DEF are written before extraction, which drops the router's patches
save_stage 6_final
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells [concat $fillers [cell_name TAPCELL $main_vt]] \
  [file join $build_dir 6_final.v]

# signed-off figures come from the sign-off run, these are the flow's own
annotate_extracted [file join $build_dir 6_final.spef]
report_stage 6_final
report_clock_skew -digits 1 > [file join $build_dir reports 6_final_skew.rpt]
report_power -scene slow > [file join $build_dir reports 6_final_power.rpt]

# supply drop at the slow corner, fed over the top straps
# The drop is judged at sign-off on the workload's activity. This estimate takes the default
# activity and is only a guide.
if {$flow_drop_estimate} {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS \
      -voltage_file [file join $build_dir reports 6_ir_$net.csv]
  }
}
report_functional 6_final
