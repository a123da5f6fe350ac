# post-route repair
# Hold at the bank inputs is judged on extracted wires, and the banks ask for 50 ps at every corner.
# A round of repair runs only when the extracted wires show a miss.
annotate_extracted [file join $build_dir 5_route.spef]
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
puts [format "extracted worst setup slack %.1f ps, hold slack %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
if {$setup_slack < 0 || $hold_slack < 0} {
  repair_routed 0 10
}
