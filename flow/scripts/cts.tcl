source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
load_stage 3_place

source [file join $block_dir clock.tcl]
estimate_parasitics -placement
detailed_placement

# port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > [file join $build_dir reports 4_cts_skew.rpt]

repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose {*}$repair_setup_options
repair_hold 10 -verbose
pull_port_cells $port_register_patterns
restore_edge_repeaters
detailed_placement
check_legal 4_cts
global_connect
estimate_parasitics -placement

save_stage 4_cts
report_stage 4_cts
report_functional 4_cts
