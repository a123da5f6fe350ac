# post-route repair
# The repair round on the routed partition (bank clock buffers, then setup and hold repair) stopped
# the detailed router twice: after the incremental global route every net read as broken and the
# router crashed. Until that is solved the routed database goes on as it is, and ROUTED_REPAIR=1
# runs the round. Nothing here extracts before the database is saved, because extraction drops the
# router's patches.
set bank_clock_edits {
  set buffers [buffer_macro_clocks fakeram_256x64 clk [cell_name BUFx8 $main_vt] 1.5]
  puts "eco: [llength $buffers] bank clock buffers"
}
if {[info exists ::env(ROUTED_REPAIR)]} {
  repair_routed 0 10 [file join $build_dir 5_route.spef] $bank_clock_edits
}
