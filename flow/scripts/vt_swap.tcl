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
