set design dfa_group
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file join $root build $design]

set rtl_files [concat \
  [lmap name {clock_gate sram_256x64} {file join $root rtl common $name.sv}] \
  [lsort [glob -nocomplain [file join $root rtl group *.sv]]]]
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
}

set macros {fakeram_256x64}
set clock_port core_clk
set period_ps 937

# rvt everywhere, lvt and slvt only where repair needs them
set main_vt RVT
set other_vts {LVT SLVT}
set slvt_limit 0.35

# Flattened, abc turns the Kogge-Stone adders into near-ripple chains, so each adder is mapped as a
# module of its own. The carry-save trees are flattened: kept apart, they hid their constant bits
# from synthesis, which left 7,124 tie cells and 282 constant flops for the same slack.
set keep_modules {group_prefix_adder}

set flow_sdc [file join $root constraints dfa_group_flow.sdc]
set func_sdc [file join $root constraints dfa_group_func.sdc]
set shift_sdc [file join $root constraints dfa_group_shift.sdc]

# the views keep the scan enable free, so that they carry the shift paths too
set view_sdc $flow_sdc

# scan
# One chain holds every core register, and the partition has no synchronizer.
set scan_enable scan_en
set scan_exclude {}
set scan_chains {
  {scan_in scan_out core_clk}
}

# placement
# No net is wide enough to slow the placer's repair.
set placement_fanout_limit 0
set placement_timing_driven 1

# routing
# The supply pins are the M6 straps and nothing goes above them, so the top keeps M7 for its own
# straps and buses. Detailed routing starts only from a nearly met design.
set top_routing_layer M6
set route_setup_gate_ps -50

# Hold at the bank inputs read 17 ps worse on extracted wires than at global routing, so the repair
# there keeps a wider margin than at the clock tree.
set route_hold_margin_ps 25
