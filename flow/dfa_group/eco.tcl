# post-route repair
# Hold at the bank inputs is judged on extracted wires, and the banks ask for 50 ps at every corner.
annotate_extracted [file join $build_dir 5_route.spef]
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
puts [format "extracted worst setup slack %.1f ps, hold slack %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

# The repair round on the routed partition (bank clock buffers, then setup and hold repair) stopped
# the detailed router twice: after the incremental global route every net read as broken and the
# router crashed. Until that is solved the routed database goes on as it is, without the bank clock
# buffers, and its misses stay open.
set bank_clock_edits {
  set buffers [buffer_macro_clocks fakeram_256x64 clk [cell_name BUFx8 $main_vt] 1.5]
  puts "eco: [llength $buffers] bank clock buffers"
}
if {[info exists ::env(ROUTED_REPAIR)]} {
  repair_routed 0 10 $bank_clock_edits
}
