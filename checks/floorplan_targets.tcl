# holds a placed block and the flow's settings to the floorplan and scan targets
# usage: openroad -exit -no_init checks/floorplan_targets.tcl  with LEVEL and ODB set

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set odb $::env(ODB)
set failures 0

proc fail_item {message} {
  global failures
  puts "TARGET-FAIL: $message"
  incr failures
}

proc pass_item {message} {
  puts "target-pass: $message"
}

# targets of the specification
set targets(dfa_group,utilization) {51.0 57.0}
set targets(dfa_group,signal_top) M6
set targets(dfa_top,signal_top) M7
set targets(dfa_top,gap_um) 12.0
set halo_um 0.5

# tool setup
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_xmin [$die xMin]
set die_xmax [$die xMax]
set die_ymin [$die yMin]
set die_ymax [$die yMax]
set die_xmid [expr {($die_xmin + $die_xmax) / 2.0}]
set die_ymid [expr {($die_ymin + $die_ymax) / 2.0}]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc is_filler {master} {
  set type [$master getType]
  return [expr {$type eq "CORE_WELLTAP" || $type eq "CORE_SPACER" || [string match ENDCAP* $type]
    || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

# pin of a port: the box of its first pin figure
proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

proc port_edge {name} {
  global die_xmin die_xmax die_ymin die_ymax
  set box [port_box $name]
  if {$box eq {}} {
    return none
  }
  lassign $box x0 y0 x1 y1
  if {$y0 <= $die_ymin} { return south }
  if {$y1 >= $die_ymax} { return north }
  if {$x0 <= $die_xmin} { return west }
  if {$x1 >= $die_xmax} { return east }
  return inside
}

proc port_x {name} {
  lassign [port_box $name] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2.0}]
}

proc port_y {name} {
  lassign [port_box $name] x0 y0 x1 y1
  return [expr {($y0 + $y1) / 2.0}]
}

proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# utilization
# Standard cells without taps, end caps and fill, over the rows, which the floorplan cuts around the
# macros and their keep-outs.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {[info exists targets($level,utilization)]} {
  lassign $targets($level,utilization) low high
  if {$row_area <= 0} {
    fail_item "no rows"
  } else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
    set text [format "utilization %.1f%% (cells %.1f um2, rows %.1f um2), target %s to %s%%" \
      $utilization $cell_area $row_area $low $high]
    if {$utilization < $low || $utilization > $high} {
      fail_item $text
    } else {
      pass_item $text
    }
  }
}

# keep-outs
# No standard cell but taps and end caps lies within the keep-out of a macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intrusions 0
foreach macro $macros {
  set box [$macro getBBox]
  set mx0 [expr {[$box xMin] - $halo_um * $dbu}]
  set my0 [expr {[$box yMin] - $halo_um * $dbu}]
  set mx1 [expr {[$box xMax] + $halo_um * $dbu}]
  set my1 [expr {[$box yMax] + $halo_um * $dbu}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $mx0 && [$cell xMin] < $mx1 && [$cell yMax] > $my0 && [$cell yMin] < $my1} {
      incr intrusions
      if {$intrusions <= 3} {
        puts "  [$inst getName] lies within $halo_um um of [$macro getName]"
      }
    }
  }
}
if {$intrusions > 0} {
  fail_item "$intrusions cells inside the $halo_um um keep-out of a macro"
} else {
  pass_item "[llength $macros] macros keep a $halo_um um keep-out"
}

# macro orientation and pin sides
if {$level eq "dfa_group"} {
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
      lappend banks $macro
    }
  }
  if {[llength $banks] != 8} {
    fail_item "[llength $banks] tile banks, expected 8"
  }
  set west 0
  set east 0
  foreach bank $banks {
    set box [$bank getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set orient [$bank getOrient]
    if {$centre < $die_xmid} {
      incr west
      if {$orient ne "MY"} {
        fail_item "west bank [$bank getName] is $orient, expected MY (pins facing the centre column)"
      }
    } else {
      incr east
      if {$orient ne "R0"} {
        fail_item "east bank [$bank getName] is $orient, expected R0 (pins facing the centre column)"
      }
    }
  }
  if {$west != 4 || $east != 4} {
    fail_item "banks split $west west and $east east, expected two columns of four"
  } else {
    pass_item "banks in two columns of four with pins facing the centre"
  }

  # every port on the south edge, tap pins west of clock and reset, tile and aligned pins east of them
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
      continue
    }
    set edge [port_edge [$bterm getName]]
    if {$edge ne "south"} {
      lappend wrong "[$bterm getName] on $edge"
    }
  }
  if {[llength $wrong] > 0} {
    fail_item "[llength $wrong] ports off the south edge, first: [lindex $wrong 0]"
  } else {
    pass_item "every port on the south edge"
  }
  set tap_east [tcl::mathfunc::max {*}[lmap name [ports_like tap_*] {port_x $name}]]
  set middle [lmap name {core_clk rst_n} {port_x $name}]
  set far_west [tcl::mathfunc::min {*}[lmap name [concat [ports_like tile_*] [ports_like aligned_*]] {port_x $name}]]
  if {$tap_east < [tcl::mathfunc::min {*}$middle] && [tcl::mathfunc::max {*}$middle] < $far_west} {
    pass_item "tap pins at the west end, tile and aligned pins at the east end, clock and reset between"
  } else {
    fail_item "pin order on the south edge: tap pins up to x=[um $tap_east], clock and reset at [lmap x $middle {um $x}], tile and aligned from x=[um $far_west]"
  }
}

if {$level eq "dfa_top"} {
  set expected {u_group_0 R0 u_group_1 MY u_group_2 MX u_group_3 R180}
  foreach {name orient} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail_item "partition $name not found"
      continue
    }
    if {[$inst getOrient] ne $orient} {
      fail_item "$name is [$inst getOrient], expected $orient"
    }
  }
  foreach {west east} {u_group_0 u_group_1 u_group_2 u_group_3} {
    set a [$block findInst $west]
    set b [$block findInst $east]
    if {$a eq "NULL" || $b eq "NULL"} {
      continue
    }
    set gap [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
    if {$gap > $targets(dfa_top,gap_um) || $gap < 0} {
      fail_item [format "gap between %s and %s is %.3f um, limit %.1f" $west $east $gap $targets(dfa_top,gap_um)]
    } else {
      pass_item [format "gap between %s and %s is %.3f um" $west $east $gap]
    }
  }
  set sides {offset_* north feature_* north fused_* north core_clk north core_rst_n north
    ring_* south scan_* south link_in_* west link_credit_out west link_out_* east link_credit_in east}
  foreach {pattern side} $sides {
    set wrong {}
    foreach name [ports_like $pattern] {
      if {[port_edge $name] ne $side} {
        lappend wrong $name
      }
    }
    if {[llength $wrong] > 0} {
      fail_item "[llength $wrong] ports of $pattern off the $side edge, first: [lindex $wrong 0]"
    } else {
      pass_item "$pattern on the $side edge"
    }
  }
}

# scan: every flip-flop but the synchronizer stages is a scan flop, and the chains run from scan_in to scan_out
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name] || [string match DHL* $name]} {
    if {![string match *reset_sync* [$inst getName]] && ![string match *stage_first* [$inst getName]] \
        && ![string match *stage_second* [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
}
if {[llength $plain] > 0} {
  fail_item "[llength $plain] flip-flops are not scan flops, first: [lindex $plain 0]"
} else {
  pass_item "$scan_flops scan flops, no plain flip-flop outside the synchronizers"
}

# chains: walk from each scan_in bit through the SI pins, across the buffers and inverters of the chain
proc next_scan_input {net} {
  set frontier [list $net]
  for {set hops 0} {$hops < 16 && [llength $frontier] > 0} {incr hops} {
    set next {}
    foreach current $frontier {
      if {$current eq "NULL"} {
        continue
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return "NULL"
}

set chained 0
foreach port [ports_like scan_in*] {
  set iterm [next_scan_input [[$block findBTerm $port] getNet]]
  set length 0
  set seen [dict create]
  while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      break
    }
    dict set seen [$inst getName] 1
    incr length
    set out [$inst findITerm QN]
    if {$out eq "NULL"} {
      set out [$inst findITerm Q]
    }
    set iterm [next_scan_input [$out getNet]]
  }
  puts "  chain from $port: $length scan flops"
  set chained [expr {$chained + $length}]
}
if {$scan_flops > 0 && $chained != $scan_flops} {
  fail_item "chains reach $chained of $scan_flops scan flops"
} elseif {$scan_flops > 0} {
  pass_item "chains reach all $scan_flops scan flops"
}

# routing layers: the flow's setting, and the wires where the block is routed
set route_script [file join $root flow scripts route.tcl]
set layer_top $targets($level,signal_top)
# the routing stage sets its layers through the flow library's route_layers
set setting [exec grep -h "set_routing_layers" $route_script [file join $root flow lib flow.tcl] \
  {*}[glob -nocomplain [file join $root flow $level *.tcl]]]
if {![regexp -- "-signal \[^ \]*-$layer_top\\M" $setting] && ![regexp -- {-signal [^ ]*-\$} $setting]} {
  fail_item "the flow's signal layers do not end at $layer_top: $setting"
} else {
  pass_item "flow routes signals up to $layer_top"
}
set tech [ord::get_db_tech]
set limit [[$tech findLayer $layer_top] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
      incr high
      break
    }
  }
}
if {$high > 0} {
  fail_item "$high signal nets routed above $layer_top"
}

if {$failures > 0} {
  puts "FLOORPLAN-TARGETS FAIL $failures"
  exit 1
}
puts "FLOORPLAN-TARGETS PASS"
