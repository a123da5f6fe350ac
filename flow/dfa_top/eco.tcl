# post-route repair
# Hold is repaired on the routed database, because the repair on global-route wires went on
# without gain at one register (runs r16 and r17). The detailed route of such a round went over
# the whole partition again, 46 minutes for its first iteration after 839 hold buffers (run r18),
# so on the top it runs only once routed_repair is set.
if {$routed_repair} {
  repair_routed 0 $route_hold_margin_ps [file join $build_dir 5_route.spef]
}

# threshold swaps
# Paths that still miss on the routed top get faster flavours of their cells for setup, or slower
# ones for hold. A flavour keeps the cell's outline and pins, so no wire changes, and a swap that
# leaves the cell's other check under 5 ps is taken back.
source [file join $flow_dir scripts vt_swap.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir 5_route.spef]
}
set swapped [swap_vt max 5 5 6 1000]
incr swapped [swap_vt min 5 5 4 1000]
puts "eco: $swapped threshold swaps"
