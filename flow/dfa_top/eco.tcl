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

# routed round
# The swaps leave the slew misses of long wires and the setup and hold misses that no swap mends
# (r28: setup -10.4 ps at SS on offset inputs, hold -8.7 ps at FF, 104 pins over the slew limit at
# SS). A round on the routed database (routed_round.tcl) reroutes the stream wires that run down the
# columns beside the north partitions, sizes weak drivers, repairs setup, puts hold buffers in
# front of the pins that miss, and routes what it changed. It is off: its four trials (r29a to r29d)
# each stopped before a routed database came out, the last with 7 router violations and a placement
# check that failed on resized cells, which the round now unlocks before legalization but which
# has not run since. Turning it on needs the routed top's parasitics with the cuts' resistance,
# that is the extract rule of the top running flow/dfa_top/extract.tcl, and then equals sign-off's
# parasitics (r29: the same SPEF as sign-off's parasitics of r27, byte for byte after the header).
# Its settings stand here, since every stage of the top reads setup.tcl: margins in ps for setup
# and hold, the slew margin of repair_design in percent, and the setup slack at SS that a hold
# buffer must leave.
set routed_round 0
set routed_round_setup_margin_ps 5
set routed_round_hold_margin_ps 3
set routed_round_slew_margin 10
set routed_round_hold_setup_floor_ps 30
if {$routed_round} {
  source [file join $block_dir cuts.tcl]
  set_cut_resistances
  source [file join $block_dir routed_round.tcl]
  routed_round [file join $build_dir 5_route.spef] $routed_round_setup_margin_ps \
    $routed_round_hold_margin_ps $routed_round_slew_margin
}
