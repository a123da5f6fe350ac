# Repair round on the routed top, with the parasitics of its own extraction (extract.tcl), which
# equal sign-off's. It reroutes the stream wires that run down the margins and the north channel,
# sizes weak drivers for slew, repairs setup and hold, and routes what it changed.

# The global router of the routing stage sent some stream wires down the west and east margins and
# the north channel on M7, beside the north partitions, where the detailed router laid them on
# neighbouring tracks for some 180 um. On the routed top of r27 a wire there carried 50.6 fF, 41.6 fF
# of it from its two neighbours, and 2.2 kohm: 338 ps of slew at its far end at SS, and
# offset_tdata[47]'s path missed setup by 10.4 ps. Over the partitions M7 is free but for the supply
# straps and the wires that run straight down from their pins, one every three tracks.

# stream nets past their edge repeaters with an M7 point in a column beside or between the north
# partitions
proc margin_stream_nets {regions} {
  global port_register_patterns
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set nets {}
  foreach port [ports_matching $port_register_patterns] {
    set net [port_inner_net [$block findBTerm $port]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set inside 0
    while {!$inside} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op != $odb::dbWireDecoder_POINT || [[$decoder getLayer] getName] ne "M7"} {
        continue
      }
      lassign [$decoder getPoint] x y
      foreach region $regions {
        lassign $region left low right high
        if {$x >= $left * $scale && $x <= $right * $scale && $y >= $low * $scale && $y <= $high * $scale} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      lappend nets $net
    }
  }
  return $nets
}

# obstructions on M3, M5 and M7 over the columns, for the global router only
proc obstruct_columns {regions} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set made {}
  foreach region $regions {
    lassign $region left low right high
    foreach layer {M3 M5 M7} {
      lappend made [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($left * $scale)}] [expr {round($low * $scale)}] \
        [expr {round($right * $scale)}] [expr {round($high * $scale)}]]
    }
  }
  return $made
}

# Output wires past the spine are driven by whatever repair left there; a driver weaker than the
# edge repeater at the wire's far end is given the repeater's size, in its own flavour.
proc size_output_wire_drivers {master_base} {
  global port_register_patterns
  set block [ord::get_db_block]
  set sized 0
  foreach port [ports_matching $port_register_patterns] {
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [port_inner_net $bterm]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> strength tag]} {
        continue
      }
      if {$strength < 12} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${master_base}_ASAP7_75t_$tag] 0]
        incr sized
      }
    }
  }
  puts "routed round: $sized output wire drivers sized to $master_base"
  return $sized
}

# unroutes the signal nets of every cell within halo_um of one of insts, clock nets aside;
# returns their number
proc unroute_neighbours {insts halo_um} {
  set block [ord::get_db_block]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set bucket_size 10000
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] == 0 || [physical_only [$inst getMaster]]} {
      continue
    }
    set box [$inst getBBox]
    for {set b [expr {[$box xMin] / $bucket_size}]} {$b <= [$box xMax] / $bucket_size} {incr b} {
      dict lappend buckets $b,[expr {[$box yMin] / $bucket_size}] $inst
    }
  }
  set done [dict create]
  set count 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
      for {set by [expr {$y0 / $bucket_size - 1}]} {$by <= $y1 / $bucket_size} {incr by} {
        if {![dict exists $buckets $bx,$by]} {
          continue
        }
        foreach other [dict get $buckets $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $done [$net getName]]} {
              continue
            }
            dict set done [$net getName] 1
            if {[$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
              incr count
            }
          }
        }
      }
    }
  }
  return $count
}

# The repair left the hold misses at the link's first registers (input ports, whose delay refers
# to a register clocked some 100 ps ahead of them) without gain. Each endpoint still under the
# margin at either corner gets a hold buffer right in front of its pin, where its setup slack at
# the slow corner is at least setup_floor_ps. Returns the number of buffers.
proc mend_hold_routed {margin_ps setup_floor_ps buffer_master} {
  unset_dont_use [get_lib_cells */$buffer_master]
  set endpoints [dict create]
  foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $margin_ps] {
      set pin [get_full_name [lindex [[$end path] pins] 0]]
      if {[string first / $pin] < 0} {
        continue
      }
      if {![dict exists $endpoints $pin] || [$end slack] < [dict get $endpoints $pin]} {
        dict set endpoints $pin [$end slack]
      }
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  dict for {pin hold} $endpoints {
    set setup [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -corner slow] 0]
    if {$setup eq "" || [$setup slack] * 1e12 < $setup_floor_ps} {
      puts [format "routed round: hold at %s left at %.1f ps, setup too short" $pin [expr {$hold * 1e12}]]
      continue
    }
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set name hold_round_[incr ::hold_round_index]
    insert_buffer -buffer_cell $buffer_master -load_pins [list [get_pins $pin]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    incr inserted
  }
  set_dont_use [dont_use_cells]
  puts "routed round: [dict size $endpoints] hold endpoints under $margin_ps ps, $inserted buffers in front of them"
  return $inserted
}

proc routed_round {spef setup_margin_ps hold_margin_ps slew_margin} {
  global build_dir repair_setup_options port_register_patterns
  route_layers
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_stage routed_round_before
  report_check_types -max_slew -max_capacitance -violators > [file join $build_dir reports routed_round_slew_before.rpt]

  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set pins_before [net_pins]

  set regions [margin_regions]
  set rerouted [margin_stream_nets $regions]
  puts "routed round: [llength $rerouted] stream nets beside the north partitions: [lmap net $rerouted {$net getName}]"
  # The global router takes a net with wires for routed, and a net whose wires go after the start
  # of an incremental route for unchanged, so these lose their wires first and get a full global
  # route of their own (the only nets without wires at that point), with the columns obstructed.
  set obstructions [obstruct_columns $regions]
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -allow_congestion -verbose
  set outside 0
  foreach net $rerouted {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] ne "M7"} {
        continue
      }
      foreach region $regions {
        lassign $region left low right high
        set scale [$block getDbUnitsPerMicron]
        if {[$box xMin] >= $left * $scale && [$box xMax] <= $right * $scale && [$box yMin] < $high * $scale && [$box yMax] > $low * $scale} {
          incr outside
        }
      }
    }
  }
  puts "routed round: [llength $rerouted] stream nets given guides, $outside of their M7 guides still in the columns"
  # the full global route drops the parasitics that were read, so they are read again
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_stage routed_round_guides
  global_route -start_incremental

  # the stream wires keep out of repair_design, which would buffer them over the partitions
  set stream_nets {}
  foreach port [ports_matching $port_register_patterns] {
    set net [port_inner_net [$block findBTerm $port]]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend stream_nets $net
    }
  }
  size_output_wire_drivers BUFx12f
  repair_design -slew_margin $slew_margin -verbose
  foreach net $stream_nets {
    $net setDoNotTouch 0
  }
  restore_edge_repeaters
  repair_timing -setup -setup_margin $setup_margin_ps {*}$repair_setup_options
  # The repair took the fast corner's TNS from -52.7 to -5.3 ps with its first 16 buffers on r27
  # and then added 216 more without gain at one link register; what it leaves goes to sign-off.
  # The hold repair took the fast corner's TNS from -52.7 to -5.3 ps with its first 16 buffers in
  # trial r29a and then added 216 more without gain at one link register, so each
  # endpoint under the margin gets one buffer in front of its pin instead.
  mend_hold_routed $hold_margin_ps $::routed_round_hold_setup_floor_ps [cell_name HB1xp67 $::main_vt]
  # A resized cell keeps the lock of its old size, so the legalizer would leave it over its
  # neighbours (DPL-0033 after trial r29d): resized and new cells are unlocked first.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] \
        && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement

  set changed 0
  set changed_insts {}
  set touched 0
  incr touched [llength $rerouted]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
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
  puts "routed round: $changed cells new, moved or resized, $touched nets unrouted"
  # With the nets of every cell within a micron of a changed one unrouted as well (9,717 nets), the
  # detailed router of trial r29c stayed at some 1,500 violations from its fifth iteration on, so only the changed nets are routed again.

  global_route -end_incremental -allow_congestion
  check_ceiling_guides
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  save_stage 5_2_round_guides
  detail_route_layers
  # A pin that the router still finds without access (DRT-1231) is read from the stage's log, and
  # its cell's nets and its neighbours' are routed again, up to three times.
  for {set try 1} {1} {incr try} {
    if {![catch {detailed_route -output_drc [file join $build_dir reports routed_round_drc.rpt] -verbose 1 \
                   -droute_end_iter $::route_end_iteration} message]} {
      break
    }
    flush stdout
    set pin ""
    if {[string match *DRT-1231* $message] && [file exists [file join $build_dir logs 6_final.log]]} {
      set channel [open [file join $build_dir logs 6_final.log]]
      foreach line [split [read $channel] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
      }
      close $channel
    }
    if {$pin eq "" || $try >= 3} {
      fail "detailed route of the routed round: $message"
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      fail "detailed route of the routed round: no cell $inst_name for $pin"
    }
    puts "routed round: $pin has no access point, try $try: [unroute_neighbours [list $inst] 2.0] nets unrouted"
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > $::route_violations_allowed} {
    fail "$violations routing violations after the routed round"
  }
  puts "routed round: $violations routing violations left"
  global_connect
  return $touched
}
