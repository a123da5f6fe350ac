set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc grid_floor {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc grid_ceil {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no LEF for $name"
  }
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

lassign [master_size dfa_group] group_width group_height
lassign [master_size fakeram7_64x256] offset_width offset_height
lassign [master_size fakeram_256x64] lateral_width lateral_height

# outline
# Partition pins sit on M5 tracks of their own layout, 12 nm past a multiple of 48 nm. The west
# copies keep that grid unmirrored, and the east copies are mirrored in x, so their origin is
# chosen to land the mirrored pins on the top's tracks as well.
set track_x 0.048
set track_offset 0.012
set row_pair 0.54
set margin_x 5.0
set margin_y 10.0
set max_gap 12.0
set core_inset_x 1.08
set core_inset_y 2.16

set west_x [grid_ceil $margin_x $track_x]
set east_x [expr {[grid_floor [expr {$west_x + 2 * $group_width + $max_gap - 2 * $track_offset}] $track_x] \
  + 2 * $track_offset - $group_width}]
set gap [expr {$east_x - $west_x - $group_width}]
set die_width [expr {$east_x + $group_width + $west_x}]

# spine
# The spine holds every standard cell of the top beside the six SRAMs, so its height follows from
# the netlist's area with scan flops, the growth through placement and a utilization target that
# leaves room for the SRAMs' hold buffers and the buses to the partitions.
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set scan [scan_master [$master getName]]
  if {$scan ne "NULL"} {
    set master $scan
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set placement_growth 1.10
set spine_utilization 0.60
set sram_halo 2.16
set sram_area [expr {4 * ($offset_width + $sram_halo) * ($offset_height + 2 * $sram_halo) \
  + 2 * ($lateral_width + $sram_halo) * ($lateral_height + 2 * $sram_halo)}]
set spine_width [expr {$die_width - 2 * $core_inset_x}]
set spine_height [expr {max(100.0, ($cell_area * $placement_growth / $spine_utilization + $sram_area) / $spine_width)}]
puts [format "cell area with scan flops %.1f um2, spine %.1f um for %.0f%% utilization" \
  $cell_area $spine_height [expr {100 * $spine_utilization}]]

set south_y [grid_ceil $margin_y $row_pair]
set spine_bottom [expr {$south_y + $group_height}]
set spine_top [expr {$spine_bottom + [grid_ceil $spine_height $row_pair]}]
set north_y $spine_top
set die_height [expr {$north_y + $group_height + $south_y}]

puts [format "outline: die %.3f x %.3f um, partitions %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $group_width $group_height $gap [expr {$spine_top - $spine_bottom}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# partitions
# One layout in four orientations around the spine, every copy with its pins on the spine edge
# and the inner end of its pin row at the die centre.
set placements [list \
  u_group_0 $west_x $north_y R0 \
  u_group_1 $east_x $north_y MY \
  u_group_2 $west_x $south_y MX \
  u_group_3 $east_x $south_y R180]
foreach {name x y orientation} $placements {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    fail "no partition instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# offset SRAMs
# Each group's SRAM sits at its own end of the spine, next to its partition: groups 0 and 2 at the
# west end and 1 and 3 at the east end, north above south. Their pins are on one edge, turned
# towards the spine centre, and the origins are on the 48 nm grid of the M4 pin tracks. A column
# of rows between them and the die edge holds the link's port buffers.
set track_y 0.048
set link_column 6.48
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set offset_north_y [grid_floor [expr {$spine_top - $sram_halo - $offset_height}] $track_y]
set offset_south_y [grid_ceil [expr {$spine_bottom + $sram_halo}] $track_y]
if {$offset_south_y + $offset_height + $sram_halo > $offset_north_y} {
  fail "the spine is too low for two offset SRAMs"
}
set offset_west_x [grid_ceil [expr {$core_left + $link_column}] 0.001]
set offset_east_x [grid_floor [expr {$core_right - $link_column - $offset_width}] 0.001]
set offset_spots [dict create \
  0 [list $offset_west_x $offset_north_y MY] \
  1 [list $offset_east_x $offset_north_y R0] \
  2 [list $offset_west_x $offset_south_y MY] \
  3 [list $offset_east_x $offset_south_y R0]]
set offset_srams [find_insts fakeram7_64x256]
if {[llength $offset_srams] != 4} {
  fail "expected four offset SRAMs, found [llength $offset_srams]"
}
foreach inst $offset_srams {
  set name [$inst getName]
  if {![regexp {\[([0-3])\\?\]} $name -> group]} {
    fail "no group index in $name"
  }
  lassign [dict get $offset_spots $group] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# lateral SRAMs
# The pair stands back to back at the die centre, pins outwards, so that each has its own side
# for its hold buffers and the fuse logic.
set lateral_srams [lsort -dictionary [lmap inst [find_insts fakeram_256x64] {$inst getName}]]
if {[llength $lateral_srams] != 2} {
  fail "expected two lateral SRAMs, found [llength $lateral_srams]"
}
set centre_x [expr {$die_width / 2}]
set lateral_y [grid_floor [expr {($spine_bottom + $spine_top - $lateral_height) / 2}] $track_y]
set lateral_gap 1.08
place_macro -macro_name [lindex $lateral_srams 0] \
  -location [list [grid_floor [expr {$centre_x - $lateral_gap / 2 - $lateral_width}] $track_x] $lateral_y] -orientation R0 -exact
place_macro -macro_name [lindex $lateral_srams 1] \
  -location [list [grid_ceil [expr {$centre_x + $lateral_gap / 2}] $track_x] $lateral_y] -orientation MY -exact

# rows and taps
# Standard cells belong in the spine. The rows beside and between the partitions took logic that
# the placer spread out of the full spine, up to 180 um from its loads and under M7 alone: every
# overflow of the top's first global route lay over the north partitions, on nets from cells in
# the margins and the channel (run r11). Only the spine's rows are kept for logic.
#
# The channels between the partitions of a row carry the ports of the north and south edges that
# do not go over the partitions: clock and reset in the north channel, the ring, ring_clk and scan
# in the south one. Their wires are 190 um long, and with no cell on the way the clock reached the
# spine with over 500 ps of slew at SS (run r14). Each channel therefore has bands of rows of its
# own, at most channel_step apart, that only the ports' fixed repeaters use (channel_repeaters).
# The stream ports over the north partitions have one repeater each under their pin, in rows
# between the partitions and the die's edge that only these use (edge_repeater).
set macro_halo 1.08
set channel_low [expr {$west_x + $group_width + $macro_halo}]
set channel_high [expr {$east_x - $macro_halo}]
set core_top [expr {$die_height - $core_inset_y}]
set north_channel_rows [channel_rows north $channel_low $channel_high $core_top $spine_top $channel_step 4]
set south_channel_rows [channel_rows south $channel_low $channel_high $core_inset_y $spine_bottom $channel_step 4]
set edge_row_count [edge_rows edge [list [list $west_x [expr {$west_x + $group_width}]] [list $east_x $core_right]] \
  [expr {$north_y + $group_height + $macro_halo}] $core_top]
set kept_rows 0
foreach row [[ord::get_db_block] getRows] {
  if {[string match channel_* [$row getName]]} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set row_bottom [expr {$row_y / double($dbu)}]
  set row_top [expr {$row_bottom + [[$row getSite] getHeight] / double($dbu)}]
  if {$row_bottom < $spine_bottom - 1e-6 || $row_top > $spine_top + 1e-6} {
    odb::dbRow_destroy $row
  } else {
    incr kept_rows
  }
}
puts "rows: $kept_rows kept in the spine, $north_channel_rows in the north channel, $south_channel_rows in the south channel, $edge_row_count under the north pins"
tapcell -distance 25 -tapcell_master [cell_name TAPCELL $main_vt] -endcap_master [cell_name TAPCELL $main_vt] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# M7 straps
# Stream pins and their wires share M7 with the supply straps, so pins keep clear of them. The
# offset is the centre of the first VDD strap, with VSS half a pitch to its east.
set m7_width 0.544
set m7_spacing 4.856
set m7_pitch 10.8
set m7_offset 2.4
set m7_clearance 0.072
set m7_keepouts {}
for {set x [expr {$core_inset_x + $m7_offset}]} {$x < $die_width} {set x [expr {$x + $m7_pitch}]} {
  foreach centre [list $x [expr {$x + $m7_pitch / 2}]] {
    lappend m7_keepouts [list [expr {$centre - $m7_width / 2 - $m7_clearance}] [expr {$centre + $m7_width / 2 + $m7_clearance}]]
  }
}

# Pins go on the tracks of their layer from start, one every pitch. A pin that would fall into a
# keep-out moves to the next pitch past it. Returns the position after the last pin.
proc place_pin_row {names layer edge start pitch {keepouts {}}} {
  global die_width die_height
  set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
  set length 0.24
  set position $start
  foreach name $names {
    foreach range $keepouts {
      lassign $range low high
      if {$position > $low - $width && $position < $high + $width} {
        set position [expr {$start + ceil(($high + $width - $start) / $pitch - 1e-9) * $pitch}]
      }
    }
    switch $edge {
      north { set location [list $position [expr {$die_height - $length / 2}]]; set size [list $width $length] }
      south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
      west  { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
      east  { set location [list [expr {$die_width - $length / 2}] $position]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# north edge
# Offsets come in over the west half and features and the fused stream over the east half, on
# M7 above the north partitions. Clock, reset and fused_tready enter in the channel between them.
set m7_offset_track 0.016
set m7_track 0.064
set north_pitch [expr {3 * $m7_track}]
set channel_centre [expr {$west_x + $group_width + $gap / 2}]
set channel_pins [ports_matching {core_clk core_rst_n fused_tready}]
place_pin_row $channel_pins M5 north [track [expr {$channel_centre - $track_x}] $track_offset $track_x] [expr {2 * $track_x}]
set offset_ports [ports_matching {offset_*}]
set offset_start [track [expr {$west_x + 4.0}] $m7_offset_track $m7_track]
set offset_end [place_pin_row $offset_ports M7 north $offset_start $north_pitch $m7_keepouts]
if {$offset_end > $west_x + $group_width} {
  fail "offset pins run past the north-west partition"
}
set east_ports [concat [ports_matching {feature_*}] [lsearch -all -inline -exact -not [ports_matching {fused_*}] fused_tready]]
set east_start [track [expr {$east_x + 2.0}] $m7_offset_track $m7_track]
set east_end [place_pin_row $east_ports M7 north $east_start $north_pitch $m7_keepouts]
if {$east_end > $die_width - $core_inset_x} {
  fail "feature and fused pins run past the east edge"
}

# south edge
# Ring and ring_clk take the channel between the south partitions, and scan sits beside them.
set south_ports [concat [ports_matching {ring_clk ring_rst_n}] [ports_matching {ring_in_*}] \
  [ports_matching {ring_out_*}] [ports_matching {scan_*}]]
set south_pitch [expr {2 * $track_x}]
set south_width [expr {[llength $south_ports] * $south_pitch}]
place_pin_row $south_ports M5 south [track [expr {$channel_centre - $south_width / 2}] $track_offset $track_x] $south_pitch

# link
# The link enters on the west edge and leaves on the east, within the spine's height, on M6 over
# the offset SRAMs, with the credit next to its flits.
set m6_offset_track 0.016
set m6_track 0.064
set link_pitch [expr {2 * $m6_track}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
foreach {edge patterns} {west {link_in_* link_credit_out} east {link_out_* link_credit_in}} {
  set names [ports_matching $patterns]
  set span [expr {[llength $names] * $link_pitch}]
  if {$span > $spine_top - $spine_bottom - 2 * $sram_halo} {
    fail "the $edge link pins do not fit the spine"
  }
  place_pin_row $names M6 $edge [track [expr {$spine_middle - $span / 2}] $m6_offset_track $m6_track] $link_pitch
}
