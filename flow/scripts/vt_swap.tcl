# Threshold swaps on a routed database. The kit draws every flavour of a cell with the same
# outline and pins, so a swap changes no wire and needs no detailed route afterwards.

proc vt_variant {master_name step} {
  global vt_tags
  set order {}
  foreach vt {RVT LVT SLVT} {
    lappend order [dict get $vt_tags $vt]
  }
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master_name -> base tag]} {
    return ""
  }
  set index [lsearch -exact $order $tag]
  if {$index < 0} {
    return ""
  }
  incr index $step
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# cells of a path's data part with the delay of each, endpoint first, up to the launching
# register, macro or port. The path is given by its pin names, because the timer's path objects
# do not outlive a netlist change.
proc data_path_cells {pin_names kind} {
  set cells {}
  for {set i 1} {$i < [llength $pin_names] - 1} {incr i} {
    set name [lindex $pin_names $i]
    if {[string first / $name] < 0} {
      break
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_} $ref] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $ref]} {
      break
    }
    set input [get_pins [lindex $pin_names [expr {$i + 1}]]]
    set delay [expr {[pin_arrival $pin $kind] - [pin_arrival $input $kind]}]
    lappend cells [list [get_full_name $inst] $ref $delay]
  }
  return $cells
}

# the worst paths as slack in ps and pin names
proc worst_paths {kind corner margin_ps max_endpoints} {
  set paths {}
  foreach end [find_timing_paths -path_delay $kind -corner $corner -group_path_count $max_endpoints \
      -endpoint_path_count 1 -slack_max $margin_ps] {
    lappend paths [list [expr {[$end slack] * 1e12}] [lmap pin [[$end path] pins] {get_full_name $pin}]]
  }
  return $paths
}

proc pin_arrival {pin kind} {
  set rise [get_property $pin arrival_${kind}_rise]
  set fall [get_property $pin arrival_${kind}_fall]
  if {$kind eq "max"} {
    return [expr {max($rise, $fall)}]
  }
  return [expr {min($rise, $fall)}]
}

proc output_pins {inst_name} {
  return [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
}

proc worst_pin_slack {inst_name kind} {
  set worst 1e9
  foreach pin [output_pins $inst_name] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup (kind max, cells one flavour faster) or hold (kind min, one flavour slower) on the
# worst endpoints. Each path gets swaps, largest cell delay first, until a fifth of their delays
# covers its miss. A swap that leaves the cell's other check under its margin is taken back and
# not tried again.
proc swap_vt {kind margin_ps other_margin_ps rounds max_endpoints} {
  if {$kind eq "max"} {
    set step 1
    set corner slow
    set other min
  } else {
    set step -1
    set corner fast
    set other max
  }
  set rejected {}
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [worst_paths $kind $corner $margin_ps $max_endpoints]
    if {[llength $paths] == 0} {
      break
    }
    set swaps {}
    foreach path $paths {
      lassign $path slack pin_names
      set miss [expr {$margin_ps - $slack}]
      set gain 0.0
      foreach cell [lsort -real -decreasing -index 2 [data_path_cells $pin_names $kind]] {
        if {$gain >= $miss} {
          break
        }
        lassign $cell inst ref delay
        if {[dict exists $swaps $inst] || [dict exists $rejected $inst]} {
          continue
        }
        set target [vt_variant $ref $step]
        if {$target eq ""} {
          continue
        }
        dict set swaps $inst [list $ref $target]
        set gain [expr {$gain + 0.2 * abs($delay)}]
      }
    }
    if {[dict size $swaps] == 0} {
      break
    }
    dict for {inst change} $swaps {
      replace_cell $inst [lindex [get_lib_cells */[lindex $change 1]] 0]
    }
    set undone 0
    dict for {inst change} $swaps {
      if {[worst_pin_slack $inst $other] < $other_margin_ps} {
        replace_cell $inst [lindex [get_lib_cells */[lindex $change 0]] 0]
        dict set rejected $inst 1
        incr undone
      }
    }
    set kept [expr {[dict size $swaps] - $undone}]
    incr total $kept
    puts [format "vt swap %s round %d: %d endpoints under %.1f ps, worst %.1f ps, %d swaps, %d taken back" \
      $kind $round [llength $paths] $margin_ps [tcl::mathfunc::min {*}[lmap path $paths {lindex $path 0}]] \
      [dict size $swaps] $undone]
    if {$kept == 0} {
      break
    }
  }
  # The timer's worst slack, kept up incrementally through the swaps, read -1382.5 ps on a
  # database whose every path met -153.7 ps when timed afresh (the routed top of r18), so the search starts over.
  sta::arrivals_invalid
  return $total
}

# clock cells from a register's clock pin up to the root, leaf first
proc clock_path_cells {register} {
  set cells {}
  set pin [get_pins $register/CLK]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst [get_cells -of_objects $driver]
    set ref [get_property $inst ref_name]
    lappend cells [get_full_name $inst]
    if {[string match ICG* $ref]} {
      set pin [get_pins [get_full_name $inst]/CLK]
    } else {
      set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    }
  }
  return $cells
}

# Port registers whose clock arrives at the slow corner more than the limit from their mean get
# every clock cell above them one flavour slower (early) or faster (late), round by round. A cell is
# swapped only where every port register below it lies on the same side of the mean, so that none
# moves away from it.
proc balance_port_clocks {registers limit_ps rounds} {
  set paths {}
  set below {}
  foreach register $registers {
    set cells [clock_path_cells $register]
    dict set paths $register $cells
    foreach cell $cells {
      dict lappend below $cell $register
    }
  }
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals {}
    foreach register $registers {
      dict set arrivals $register [get_property [get_pins $register/CLK] arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set outside 0
    set swaps {}
    foreach register $registers {
      set offset [expr {[dict get $arrivals $register] - $mean}]
      if {abs($offset) <= $limit_ps} {
        continue
      }
      incr outside
      set step [expr {$offset < 0 ? -1 : 1}]
      foreach cell [dict get $paths $register] {
        if {[dict exists $swaps $cell]} {
          continue
        }
        set same 1
        foreach other [dict get $below $cell] {
          if {([dict get $arrivals $other] - $mean) * $step <= 0} {
            set same 0
            break
          }
        }
        if {!$same} {
          break
        }
        set ref [get_property [get_cells $cell] ref_name]
        set target [vt_variant $ref $step]
        if {$target ne ""} {
          dict set swaps $cell $target
        }
      }
    }
    puts [format "port clocks round %d: mean %.1f ps, %d of %d registers over %.1f ps, %d swaps" \
      $round $mean $outside [llength $registers] $limit_ps [dict size $swaps]]
    if {[dict size $swaps] == 0} {
      break
    }
    dict for {cell target} $swaps {
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
    }
    incr total [dict size $swaps]
  }
  sta::arrivals_invalid
  return $total
}
