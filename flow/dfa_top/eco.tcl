# post-route repair
# Hold is repaired on the routed database, because the repair on global-route wires went on
# without gain at one register (runs r16 and r17). The detailed route of such a round went over
# the whole partition again, 46 minutes for its first iteration after 839 hold buffers (run r18),
# so on the top it runs only once routed_repair is set.
if {$routed_repair} {
  repair_routed 0 $route_hold_margin_ps [file join $build_dir 5_route.spef]
}

# threshold swaps
# The routed top is mended by swapping cells to another flavour, which keeps the outline and pins,
# so no wire changes. The port registers' clocks come first: where repairs made the clock cells
# above some of them faster, those registers are clocked far ahead of the others. Paths that then
# still miss get faster cells for setup or slower ones for hold, and a swap that leaves the cell's
# other check under 5 ps is taken back.
source [file join $flow_dir scripts vt_swap.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir 5_route.spef]
}
set port_clock_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(offset|feature|fused|link)_} [$bterm getName]]} {
    foreach inst [port_registers $bterm 20] {
      lappend port_clock_registers [$inst getName]
    }
  }
}
set swapped [balance_port_clocks [lsort -unique $port_clock_registers] 35.0 8]
incr swapped [swap_vt max 5 5 6 1000]
incr swapped [swap_vt min 5 5 4 1000]
puts "eco: $swapped threshold swaps"
