set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

set banks [lsort -dictionary [lmap inst [find_insts fakeram_256x64] {$inst getName}]]
if {[llength $banks] != 8} {
  fail "expected eight tile banks, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# outline
# The macro pins sit on M4 tracks only when a bank's origin is a multiple of the 48 nm pitch.
set row_height 0.27
set site_width 0.054
set track_y 0.048
set margin_x 1.08
set margin_y 2.16
set pin_halo 2.16
set end_halo 0.54
set bank_gap 1.104
set bank_step [snap [expr {$bank_height + $bank_gap}] $track_y]
set stack_height [expr {3 * $bank_step + $bank_height}]
set core_height [snap [expr {$stack_height + 2 * $end_halo}] [expr {2 * $row_height}]]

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
set target_utilization 0.54

# Port buffers, electrical repair and the chain's buffers grew the cell area by 5.4% from synthesis
# to the checked placement of the partition, and the target holds there.
set placement_growth 1.054
set column_width [expr {$bank_width + $pin_halo}]
set centre_width [snap [expr {$cell_area * $placement_growth / $target_utilization / $core_height}] $site_width]
set core_width [expr {2 * $column_width + $centre_width}]
set core_width [snap $core_width $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, centre column %.3f um" \
  $die_width $die_height $core_width $core_height $centre_width]
puts [format "cell area with scan flops %.1f um2, utilization of the free core %.1f%%" \
  $cell_area [expr {100 * $cell_area / ($core_height * ($core_width - 2 * $column_width))}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# banks
# Two columns of four along the west and east edges, with the pins facing the centre column, so the
# west column is mirrored. Banks are taken in name order: bank b of parity p goes to row b of column p.
set stack_bottom [snap [expr {$margin_y + ($core_height - $stack_height) / 2}] $track_y]
set west_x $margin_x
set east_x [expr {floor(($margin_x + $core_width - $bank_width) / $site_width + 1e-9) * $site_width}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index % 4}]
  set y [expr {$stack_bottom + $row * $bank_step}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  }
}

# rows and taps
tapcell -distance 25 -tapcell_master [cell_name TAPCELL $main_vt] -endcap_master [cell_name TAPCELL $main_vt] \
  -halo_width_x $pin_halo -halo_width_y $end_halo

# room for hold buffers
# Each bank input may need about five hold buffers, about 30 um2 a bank. A soft blockage keeps a band
# in front of the pins free of logic in global placement, and the repair after the clock tree
# legalizes its buffers into it.
set buffer_band 1.62
set core_top [expr {$margin_y + $core_height}]
set west_pins [expr {$west_x + $bank_width + $pin_halo}]
set east_pins [expr {$east_x - $pin_halo}]
create_blockage -region [list $west_pins $margin_y [expr {$west_pins + $buffer_band}] $core_top] -soft
create_blockage -region [list [expr {$east_pins - $buffer_band}] $margin_y $east_pins $core_top] -soft

# ports
# All ports are on the south edge, which faces the spine: tap pins at the west end, clock, reset and scan
# in the middle, tile and aligned pins at the east end. M5 tracks are 48 nm apart, and every pin is
# on a track.
set track_x 0.048
set track_offset 0.012
set tap_ports [ports_matching {tap_*}]
set middle_ports [concat [ports_matching {core_clk rst_n}] [ports_matching {scan_*}]]
set east_ports [concat [ports_matching {tile_*}] [ports_matching {aligned_*}]]
set pin_count [expr {[llength $tap_ports] + [llength $middle_ports] + [llength $east_ports]}]
set span_start [expr {$west_pins + $buffer_band}]
set span_end [expr {$east_pins - $buffer_band}]
set pin_pitch [expr {min(0.288, floor(($span_end - $span_start) / ($pin_count + 8) / $track_x) * $track_x)}]
if {$pin_pitch < 2 * $track_x} {
  fail "the centre column is too narrow for $pin_count ports"
}
set first_track [expr {$track_offset + ceil(($span_start - $track_offset) / $track_x) * $track_x}]
set tap_end [place_edge_pins $tap_ports M5 $first_track 0 $pin_pitch]
set east_start [expr {$track_offset + floor(($span_end - $track_offset - [llength $east_ports] * $pin_pitch) / $track_x) * $track_x}]
place_edge_pins $east_ports M5 $east_start 0 $pin_pitch
set middle_width [expr {[llength $middle_ports] * $pin_pitch}]
set middle_start [expr {$track_offset + round((($tap_end + $east_start - $middle_width) / 2 - $track_offset) / $track_x) * $track_x}]
place_edge_pins $middle_ports M5 $middle_start 0 $pin_pitch
