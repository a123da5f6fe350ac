# usage: LEVEL=dfa_top MODE=func CORNER=slow sta -no_init -exit flat_timing.tcl
# Every partition copy is read as its own netlist with its own parasitics under its instance path.
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL flat timing: $message"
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
set sdc [setting SDC [file join $root constraints ${level}_$mode.sdc]]
set out [setting OUT [file join $root build checks flat_timing $level]]
set group_netlist [setting GROUP_NETLIST [file join $root build dfa_group 6_final.v]]
set group_spef [setting GROUP_SPEF [file join $root build dfa_group 6_final.spef]]
set top_netlist [setting TOP_NETLIST [file join $root build dfa_top 6_final.v]]
set top_spef [setting TOP_SPEF [file join $root build dfa_top 6_final.spef]]
set groups {u_group_0 u_group_1 u_group_2 u_group_3}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}

switch $level {
  dfa_group {
    set netlists [list $group_netlist]
    set parasitics [list {} $group_spef]
    set srams {fakeram_256x64}
  }
  dfa_top {
    set netlists [list $top_netlist $group_netlist]
    set parasitics [list {} $top_spef]
    foreach instance $groups {
      lappend parasitics $instance $group_spef
    }
    set srams {fakeram_256x64 fakeram7_64x256}
  }
  default {
    fail "unknown level $level"
  }
}
foreach file [concat $netlists [dict values $parasitics] [list $sdc]] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
set tag "$level $mode $corner"
file mkdir $out

# kit and SRAM views of one corner, the partitions by their netlists
source [file join $root flow lib asap7.tcl]
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach lib [cell_libs $corner $vt] {
    read_liberty $lib
  }
}
foreach sram $srams {
  read_liberty [macro_lib $sram]
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "reading $netlist: $message"
  }
}
if {[catch {link_design $level} message] || ![sta::network_is_linked]} {
  fail "linking $level: $message"
}
if {$level eq "dfa_top"} {
  set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == dfa_group" *] {get_full_name $cell}]]
  if {$found ne [lsort $groups]} {
    fail "the partition copies are {$found}, expected {$groups}"
  }
}

# the SDC reads the mean clock arrival of the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    set code [catch {read_spef $spef} message]
  } else {
    set code [catch {read_spef -path $instance $spef} message]
  }
  if {$code} {
    fail "reading $spef for [expr {$instance eq {} ? $level : $instance}]: $message"
  }
}
set_propagated_clock [all_clocks]

# Every driver with a net must carry parasitics, or a copy was read under a wrong path. The
# tree builder's dummy loads drive no net and are left out.
set file [file join $out ${mode}_${corner}_annotation.rpt]
if {[catch {report_parasitic_annotation -report_unannotated > $file} message]} {
  fail "$tag: report_parasitic_annotation: $message"
}
set channel [open $file]
set lines [split [read $channel] "\n"]
close $channel
set counted {}
set listed {unannotated 0 partial 0 dangling 0}
set section ""
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    dict set counted $section $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    dict set counted $section $count
    continue
  }

  # a driver stands one space in, and the pins that its partial parasitics miss two spaces in
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "$tag: driver $name of the annotation report is not in the netlist"
  }
  if {$section eq "unannotated" && [$pin net] eq "NULL"} {
    dict incr listed dangling
    continue
  }
  if {[dict get $listed $section] < 10} {
    puts "  $section parasitics on the net of $name"
  }
  dict incr listed $section
}
if {![dict exists $counted unannotated] || ![dict exists $counted partial]} {
  fail "$tag: the parasitic annotation report cannot be read"
}
if {[dict get $counted unannotated] != [dict get $listed unannotated] + [dict get $listed dangling] ||
    [dict get $counted partial] != [dict get $listed partial]} {
  fail "$tag: the parasitic annotation report lists other counts than it states"
}
set unannotated [expr {[dict get $listed unannotated] + [dict get $listed partial]}]
puts [format "%s: %d drivers without parasitics, %d with partial parasitics, %d that drive no net left out" \
  $tag [dict get $listed unannotated] [dict get $listed partial] [dict get $listed dangling]]

set failed 0
foreach {kind side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e20} {
    fail "$tag: no $kind path is timed"
  }
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 \
    > [file join $out ${mode}_${corner}_$kind.rpt]
  puts [format "flat %s %s %s: %s WNS %.1f ps, TNS %.1f ps" $level $mode $corner $kind $wns $tns]
  if {$wns < 0} {
    set failed 1
  }
}

if {$unannotated > 0} {
  puts "FAIL flat timing $tag: $unannotated drivers lack parasitics in whole or part"
  exit 1
}
if {$failed} {
  puts "FAIL flat timing $tag: negative slack"
  exit 1
}
puts "FLAT-TIMING PASS $tag"
