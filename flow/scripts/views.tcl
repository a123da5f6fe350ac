source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
set corner $::env(CORNER)

# one corner in the session, so that every arc of the view is that corner's
read_lef $tech_lef
foreach vt [concat $main_vt $other_vts] {
  read_lef [cell_lef $vt]
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
foreach vt [concat $main_vt $other_vts] {
  foreach lib [cell_libs $corner $vt] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty [macro_lib $macro]
}
read_db [file join $build_dir 6_final.odb]

# the clock port gets no driving cell, which write_timing_model would count into every arc
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_constraints $view_sdc
read_spef [file join $build_dir 6_final.spef]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner [file join $build_dir ${design}_$corner.lib]
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
}
