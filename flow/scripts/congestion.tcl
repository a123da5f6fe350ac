# A quick global route of a saved stage, with congestion allowed and few extra iterations,
# to judge a placement before the routing stage. Clock constraints are not read, so that the
# router keeps no rule of its own for clock nets. Writes reports/STAGE_congestion.rpt.
source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
read_libraries
read_db [file join $build_dir $::env(STAGE).odb]
route_layers
global_route -congestion_iterations 2 -allow_congestion -verbose \
  -congestion_report_file [file join $build_dir reports $::env(STAGE)_congestion.rpt]

# setup slack on the global route's wires and layers, against the flow's constraints
read_constraints $flow_sdc
set_parasitics
estimate_parasitics -global_routing
puts [format "setup at slow on global-route parasitics: worst slack %.1f ps, total negative slack %.1f ps" \
  [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file join $build_dir reports $::env(STAGE)_congestion_setup.rpt]
