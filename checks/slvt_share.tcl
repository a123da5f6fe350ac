# usage: LEVEL=dfa_group [NETLIST=...] openroad -exit -no_init slvt_share.tcl
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL slvt share: $message"
  flush stdout
  exit 1
}

if {![info exists ::env(LEVEL)] || $::env(LEVEL) eq ""} {
  fail "LEVEL is not set"
}
set level $::env(LEVEL)
set netlist [file join $root build $level 6_final.v]
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set netlist $::env(NETLIST)
}
if {![file readable $netlist] || [file size $netlist] == 0} {
  fail "missing netlist $netlist"
}

# the specification's limit for every level
set limit 0.35

# standard cells by flavour
# Fill, tap and decap cells carry no logic and are left out. Macros and partitions are counted
# apart, because they have no flavour.
set counts {R 0 L 0 SL 0}
set physical 0
set other {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master]} {
    continue
  }
  if {$master eq "module"} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr other $master
  }
}
close $channel

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no standard cell found in $netlist"
}
set share [expr {double([dict get $counts SL]) / $total}]

puts "level $level, netlist $netlist"
puts [format "standard cells %d: RVT %d, LVT %d, SLVT %d" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts "left out: $physical fill, tap and decap cells"
dict for {master count} $other {
  puts "left out: $count $master"
}
set text [format "SLVT share %.2f%% of %d cells, limit %.0f%%" [expr {100 * $share}] $total [expr {100 * $limit}]]
if {$share > $limit} {
  puts "FAIL slvt share $level: $text"
  exit 1
}
puts "SLVT-SHARE PASS $level: $text"
