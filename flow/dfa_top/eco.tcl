# post-route repair
# Hold is repaired on the routed database, because the repair on global-route wires went on
# without gain at one register (runs r16 and r17). The detailed route of such a round went over
# the whole partition again, 46 minutes for its first iteration after 839 hold buffers (run r18),
# so on the top it runs only once routed_repair is set.
if {$routed_repair} {
  repair_routed 0 $route_hold_margin_ps [file join $build_dir 5_route.spef]
}
