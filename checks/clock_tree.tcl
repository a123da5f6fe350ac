# usage: LEVEL=dfa_group MODE=func CORNER=slow [ODB=...] [SPEF=...] [SDC=...] openroad -exit -no_init clock_tree.tcl
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL clock tree: $message"
  flush stdout
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set level [setting LEVEL ""]
set mode [setting MODE ""]
set corner [setting CORNER ""]
set odb [setting ODB [file join $root build $level 6_final.odb]]
set spef [setting SPEF [file join $root build $level 6_final.spef]]
set sdc [setting SDC [file join $root constraints ${level}_$mode.sdc]]
set out [setting OUT [file join $root build checks clock_tree $level]]
if {$corner ni {slow typical fast}} {
  fail "unknown corner $corner"
}
foreach file [list $odb $spef $sdc [file join $root flow $level setup.tcl]] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
set tag "$level $mode $corner"
file mkdir $out

proc report_lines {name command} {
  set file [file join $::out ${::mode}_${::corner}_$name.rpt]
  if {[catch {{*}$command > $file} message]} {
    fail "$::tag: $command: $message"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split $text "\n"]
}

# kit and macros of the level, one corner in the session
source [file join $root flow lib asap7.tcl]
source [file join $root flow $level setup.tcl]
suppress_message STA 1212
set_thread_count 1
read_lef $tech_lef
foreach vt {RVT LVT SLVT} {
  read_lef [cell_lef $vt]
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
foreach vt {RVT LVT SLVT} {
  foreach lib [cell_libs $corner $vt] {
    read_liberty $lib
  }
}
foreach macro $macros {
  set lib [macro_lib $macro]
  if {![file readable $lib]} {
    fail "missing Liberty $lib of $macro"
  }
  read_liberty $lib
}
read_db $odb

# constraints
# Each clock-path slew limit that the SDC sets is recorded on its way to the timer.
set clock_path_limits {}
rename ::set_max_transition ::clock_tree_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_path_limits [list [lindex $words 0] [lindex $words 1]]
  }
  uplevel 1 [list ::clock_tree_set_max_transition {*}$args]
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "reading $spef: $message"
}
set_propagated_clock [all_clocks]
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}

set limit {}
foreach item $clock_path_limits {
  lassign $item value objects
  foreach object $objects {
    if {[catch {get_name $object} name]} {
      set name $object
    }
    if {![dict exists $limit $name] || $value < [dict get $limit $name]} {
      dict set limit $name $value
    }
  }
}

# insertion delay and skew over register and macro clock pins
set clock ""
set transition ""
set pins {}
set latency {}
foreach line [report_lines latency [list report_clock_latency -digits 1]] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    continue
  }
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> transition]} {
    set pins {}
    continue
  }
  if {[regexp {^\s*[-0-9.]+\s+network latency (\S+)$} $line -> pin]} {
    lappend pins $pin
  }
  if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
    dict set latency $clock $transition [list $early $late $pins]
  }
  if {[regexp {^\s*([-0-9.]+) skew$} $line -> skew] && [dict exists $latency $clock $transition]} {
    dict set latency $clock $transition [concat [dict get $latency $clock $transition] $skew]
  }
}
foreach clock $clocks {
  foreach transition {rise fall} {
    if {![dict exists $latency $clock $transition] || [llength [dict get $latency $clock $transition]] != 4} {
      fail "$tag: the $transition latency of $clock cannot be read"
    }
    lassign [dict get $latency $clock $transition] early late pins skew
    puts [format "latency %s %s %s %s %s: insertion %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
      $level $mode $corner $clock $transition $early $late $skew [lindex $pins 0] [lindex $pins end]]
  }
}

# The timer's own skew figure adds the uncertainty and takes clock gates as sinks.
foreach kind {setup hold} {
  set clock ""
  set found {}
  foreach line [report_lines $kind [list report_clock_skew -$kind -digits 1]] {
    regexp {^Clock (\S+)$} $line -> clock
    if {[regexp "^\\s*(\[-0-9.\]+) $kind skew\$" $line -> skew]} {
      dict set found $clock $skew
    }
  }
  foreach clock $clocks {
    if {![dict exists $found $clock]} {
      fail "$tag: the $kind skew of $clock cannot be read"
    }
    puts [format "skew %s %s %s %s: %s skew %.1f ps" $level $mode $corner $clock $kind [dict get $found $clock]]
  }
}

# slew at every pin of the clock tree
set pins 0
set unclocked 0
set worst {}
set over 0
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "$tag: clock pin $name is not in the timing graph"
    }
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    incr pins
    if {[llength $pin_clocks] == 0} {
      incr unclocked
    }
    foreach clock $pin_clocks {
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew $name]
      }
      if {[dict exists $limit $clock] && $slew > [dict get $limit $clock]} {
        if {$over < 20} {
          puts [format "  %s slew %.1f ps, over the %s limit of %.1f ps" $name $slew $clock [dict get $limit $clock]]
        }
        incr over
      }
    }
  }
}
if {$pins == 0} {
  fail "$tag: no clock tree pin found"
}
foreach clock $clocks {
  if {![dict exists $worst $clock]} {
    fail "$tag: no clock tree pin carries $clock"
  }
  lassign [dict get $worst $clock] slew name
  if {[dict exists $limit $clock]} {
    set verdict [format "limit %.1f ps" [dict get $limit $clock]]
  } else {
    set verdict "not judged, the SDC sets no clock-path limit"
  }
  puts [format "slew %s %s %s %s: worst %.1f ps at %s, %s" $level $mode $corner $clock $slew $name $verdict]
}
puts "clock tree pins read: $pins, of which $unclocked carry no clock"

if {$over > 0} {
  puts "FAIL clock tree $tag: $over clock pins over the SDC's clock-path slew limit"
  exit 1
}
puts "CLOCK-TREE PASS $tag"
