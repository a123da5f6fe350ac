set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir lib asap7.tcl]

proc open_block {block} {
  global flow_dir block_dir
  set block_dir [file join $flow_dir $block]
  # options a block's setup may add to every setup repair, such as limits on its effort
  set ::repair_setup_options {}
  uplevel #0 [list source [file join $block_dir setup.tcl]]
  file mkdir [file join $::build_dir reports]
  set threads 8
  if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
  }
  set_thread_count $threads
  suppress_message STA 1212
}

proc fail {message} {
  puts "FLOW-FAIL: $message"
  flush stdout
  exit 1
}

# a failing check keeps its database for a look
proc check_legal {stage} {
  if {[catch {check_placement -verbose} result]} {
    save_stage ${stage}_failed
    fail "placement check: $result"
  }
}

proc dont_use_cells {} {
  return {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
}

proc read_libraries {} {
  global tech_lef macros main_vt other_vts
  read_lef $tech_lef
  foreach vt [concat $main_vt $other_vts] {
    read_lef [cell_lef $vt]
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }

  # both corners in one session, slow for setup and fast for hold
  define_corners slow fast
  foreach corner {slow fast} {
    foreach vt [concat $main_vt $other_vts] {
      foreach lib [cell_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner [macro_lib $macro]
    }
  }
}

proc read_constraints {sdc} {
  global sdc_warnings
  set sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
  }
  set code [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$code} {
    fail "reading $sdc: $result"
  }
  if {[llength $sdc_warnings] > 0} {
    fail "[llength $sdc_warnings] warnings while reading $sdc, first: [lindex $sdc_warnings 0]"
  }
}

proc set_parasitics {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]

  # the platform's clock estimate is for thin wires, and the tree is routed on M5 and above
  set_wire_rc -clock -layer M5
}

proc load_stage {stage {tree_built 0}} {
  global build_dir flow_sdc
  set ::clock_tree_built $tree_built
  read_libraries
  read_db [file join $build_dir $stage.odb]
  read_constraints $flow_sdc
  set_parasitics
  set_dont_use [dont_use_cells]
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# pins on a bottom edge at y, each reaching up into the die
proc place_edge_pins {names layer x_start y pitch} {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$y + 0.12}]] -pin_size {0.024 0.24}
    set x [expr {$x + $pitch}]
  }
  return $x
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / double($dbu) / $dbu}]
}

# scan

proc scan_master {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return NULL
}

proc swap_scan_flops {scan_enable exclude} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [scan_master [[$inst getMaster] getName]]
    if {$master eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}__swapped
    set scan [odb::dbInst_create $block $master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  return $count
}

# the port that clocks a pin, found through buffers and clock gates
proc clock_source_port {iterm} {
  for {set step 0} {$step < 32} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Each chain holds the scan flops of one clock port. A clock's flops are taken in vertical strips,
# up one strip and down the next, so that every link stays short, and cut into equal chains.
# chains: {scan_in scan_out clock_port} each
proc stitch_scan_chains {chains strip_width buffer_master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {round($strip_width * $dbu)}]
  set domains {}
  foreach inst [find_insts SDFH*] {
    set port [clock_source_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    dict lappend domains $port [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set stitched {}
  foreach port [dict keys $domains] {
    set members [lsearch -all -inline -index 2 $chains $port]
    if {[llength $members] == 0} {
      fail "no scan chain for the flops clocked by $port"
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $port]]] {lindex $item 2}]
    set count [llength $members]
    set total [llength $ordered]
    set part 0
    foreach member $members {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      lassign $member scan_in scan_out
      set chain [lrange $ordered $first $last]
      link_scan_chain $chain $scan_in $scan_out $buffer_master
      lappend stitched [list $scan_in $scan_out $chain]
      incr part
    }
  }
  return $stitched
}

proc link_scan_chain {chain scan_in scan_out buffer_master} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $scan_in] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # the port gets a buffer of its own, so that the chain's last net stays as it was
  set out_net [[$block findBTerm $scan_out] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set name [string map {[ _ ] {}} $scan_out]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc write_scan_chains {stitched file} {
  set channel [open $file w]
  foreach item $stitched {
    lassign $item scan_in scan_out chain
    puts $channel "chain $scan_in $scan_out [llength $chain]"
    foreach inst $chain {
      puts $channel "  [$inst getName]"
    }
  }
  close $channel
}

# checks

proc check_endpoints {} {
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach problem $problems {
    puts "[lindex $problem 0]"
    foreach object [lrange $problem 1 20] {
      puts "  $object"
    }
  }
  if {[llength $problems] > 0} {
    fail "timing checks: [join [lmap problem $problems {lindex $problem 0}] {; }]"
  }
}

proc check_macros {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set dbu [$tech getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 + $margin && $x0 < [$box xMax] + $margin &&
          [$box yMin] < $y1 + $margin && $y0 < [$box yMax] + $margin} {
        fail "macros $name and $other_name are closer than $halo um"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc check_supply {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not on $nets"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net -error_file [file join $::build_dir reports grid_$net.rpt]} result]} {
      fail "power grid check of $net: $result"
    }
    if {$result == 0} {
      fail "power grid check of $net failed"
    }
  }
}

# reports

proc physical_only {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match {FILLER*} [$master getName]]
    || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]}]
}

proc vt_mix {} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[physical_only [$inst getMaster]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
      dict incr counts $tag
      incr total
    }
  }
  set text "cells $total"
  foreach {tag count} $counts {
    append text [format " %s %d (%.1f%%)" $tag $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return [list $text [expr {[dict get $counts SL] / double(max($total, 1))}]]
}

proc report_stage {stage} {
  global build_dir
  set file [file join $build_dir reports $stage.rpt]
  set channel [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach kind {max min} {
      puts $channel [format "%s %s worst slack %.1f ps, total negative slack %.1f ps" $corner \
        [expr {$kind eq "max" ? "setup" : "hold"}] \
        [expr {[sta::worst_slack_scene $scene $kind] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e12}]]
    }
  }
  lassign [vt_mix] mix slvt
  puts $channel "$mix"
  if {$slvt > $::slvt_limit} {
    puts $channel [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt}] [expr {100 * $::slvt_limit}]]
  }
  puts $channel [format "std cell area %.1f um2" [std_cell_area]]
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file join $build_dir reports ${stage}_setup.rpt]
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > [file join $build_dir reports ${stage}_hold.rpt]
  puts [exec cat $file]
}

# clock tree

proc detach_macro_clocks {} {
  set detached {}
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# register clock pins that share the macros' clock net before the tree is built
proc clock_net_sinks {detached} {
  set sinks {}
  foreach item $detached {
    foreach iterm [[lindex $item 1] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $sinks $iterm] < 0} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# each macro clock pin joins the leaf net, among those that fed the given sinks, whose driver is nearest
proc attach_macro_clocks {detached sinks} {
  set leaves {}
  foreach iterm $sinks {
    set net [$iterm getNet]
    if {[lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
  foreach item $detached {
    lassign $item iterm original
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net $leaves {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      set best $original
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
  }
}

# repair_design strings the loads of a wide net along its Steiner tree, one buffer every few
# microns. Such nets are found before placement, while no buffer hides their fanout, and rebuilt
# by timing after repair_design.
proc wide_nets {min_fanout} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $min_fanout} {
      continue
    }
    if {[lsearch [lmap iterm [$net getITerms] {[$iterm getMTerm] getSigType}] CLOCK] >= 0} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [list pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# a port's net is rebuilt from the output of its port buffer
proc rebuffer_wide_nets {nets} {
  set block [ord::get_db_block]
  foreach item $nets {
    lassign $item kind name
    if {$kind eq "port"} {
      set loads [[[$block findBTerm $name] getNet] getITerms]
      if {[llength $loads] != 1} {
        continue
      }
      set buffer [[lindex $loads 0] getInst]
      set name [$buffer getName]/[[[$buffer getFirstOutput] getMTerm] getName]
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      rsz::fully_rebuffer $pin
    }
  }
  estimate_parasitics -placement
}

# The flow's constraints leave the scan enable free. The functional figures come from the
# functional constraints, read last, once the stage is saved.
proc report_functional {stage} {
  global build_dir func_sdc
  if {![info exists func_sdc]} {
    return
  }
  read_constraints $func_sdc
  set slow [sta::find_scene slow]
  set text [format "%s functional setup at slow: worst slack %.1f ps, total negative slack %.1f ps" $stage \
    [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
  set channel [open [file join $build_dir reports ${stage}_functional.rpt] w]
  puts $channel $text
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    >> [file join $build_dir reports ${stage}_functional.rpt]
  puts $text
}

# One round of repair on extracted wires of a routed block. Unchanged cells are locked, so that
# only new and resized cells move, and only the nets whose pins changed are routed again.
# A macro clock pin on a leaf net of the register tree shares its driver with the flops, and its
# wire from the driver slows the edge at the pin. Each gets a buffer of its own next to the pin,
# on the side that faces away from the macro. Returns the buffers' names.
proc buffer_macro_clocks {master pin buffer distance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  foreach inst [find_insts $master] {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {$x > $centre ? 1 : -1}]
    set location [list [expr {$x / double($dbu) + $side * $distance}] [expr {$y / double($dbu)}]]
    set name ${master}_clock_[llength $names]
    insert_buffer -buffer_cell $buffer -load_pins [list [get_pins [$inst getName]/$pin]] -location $location \
      -buffer_name ${name}_buffer -net_name ${name}_net
    lappend names ${name}_buffer
  }
  return $names
}

proc repair_routed {setup_margin hold_margin {edits {}}} {
  global platform_dir build_dir top_routing_layer
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set pins_before [net_pins]

  global_route -start_incremental
  uplevel #0 $edits
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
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
  # A cloned or split driver leaves its old net with fewer loads while every cell on it stays in
  # place, so nets are also compared by their pins.
  set pins_after [net_pins]
  dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: $touched nets unrouted"

  # The routed wires take their tracks from the incremental global route, which can leave a tile
  # or two over capacity. The detailed router clears those, and its violations are counted.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc [file join $build_dir reports eco_drc.rpt] -verbose 0
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    fail "$violations routing violations after the repair"
  }
  global_connect
  return $touched
}

# the pins of every signal net, by net name
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [concat \
      [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

# extracted parasitics, one file read for each corner
proc annotate_extracted {spef} {
  global platform_dir
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
