# post-route repair
# Hold at the SRAM inputs and the partition pins is judged on extracted wires, so one round of
# repair runs on them. Unchanged cells are locked, so that only new and resized cells move, and
# only nets whose pins changed are routed again.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets routed again"
global_route -end_incremental
detailed_route -output_drc [file join $build_dir reports eco_drc.rpt] -verbose 0
global_connect
