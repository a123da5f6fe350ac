add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
# A 50 um checkerboard centred on the die, VDD where row and column add up to an even number. Each
# landing is 25 um wide and feeds its rail through the M9 straps beneath it.
set bump_pitch 50.0
set landing 25.0
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
set bump_columns {}
for {set x [expr {$centre_x - $bump_pitch / 2 - $bump_pitch * floor(($centre_x - $bump_pitch / 2 - $landing / 2) / $bump_pitch)}]} \
    {$x + $landing / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
  lappend bump_columns $x
}
set bump_rows {}
for {set y [expr {$centre_y - $bump_pitch * floor(($centre_y - $landing / 2) / $bump_pitch)}]} \
    {$y + $landing / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
  lappend bump_rows $y
}

# mesh straps
# VDD and VSS straps alternate every 3 um on M8 and M9, each 1.9 um wide, just under the deck's
# 2 um limit on those layers. With 1.6 um straps every 5 um the top dropped 2.46% on VDD against
# its 1.7% (run r16). A landing covers three or four straps of its rail. Stripe offsets give the
# centre of the first VDD strap.
set mesh_width 1.9
set mesh_pitch 6.0
set m9_offset [expr {fmod([lindex $bump_columns 0] - $mesh_pitch / 4 - $core_inset_x, $mesh_pitch)}]
set m8_offset [expr {fmod([lindex $bump_rows 0] - $mesh_pitch / 4 - $core_inset_y, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -starts_with POWER -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -starts_with POWER -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -starts_with POWER -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -starts_with POWER -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -starts_with POWER -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays above M6 break the deck's cut spacing, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the M6 straps of the partition grid, joined from the top's M7 straps.
define_pdn_grid -name groups -voltage_domains CORE -macro -cells dfa_group -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid groups -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins are M4 bars across the whole macro, crossed by the spine's M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# bump pins and feed points
# The block's supply pins are the M9 strap lengths under each landing of their rail. The same
# places, at five heights a strap, are the sign-off configuration's feed points.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set first_vdd [expr {$core_inset_x + $m9_offset}]
set channel [open [file join $build_dir reports bump_sources.txt] w]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set bterm [odb::dbBTerm_create $net $rail]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
  set points {}
  foreach x $bump_columns column [lsearch -all $bump_columns *] {
    foreach y $bump_rows row [lsearch -all $bump_rows *] {
      if {($row + $column) % 2 != ($rail eq "VDD" ? 0 : 1)} {
        continue
      }
      set strap [expr {$first_vdd + ($rail eq "VDD" ? 0 : $mesh_pitch / 2)}]
      set strap [expr {$strap + $mesh_pitch * ceil(($x - $landing / 2 + $mesh_width / 2 - $strap) / $mesh_pitch)}]
      for {} {$strap + $mesh_width / 2 <= $x + $landing / 2} {set strap [expr {$strap + $mesh_pitch}]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 [expr {round(($strap - $mesh_width / 2) * $dbu)}] [expr {round(($y - $landing / 2) * $dbu)}] \
          [expr {round(($strap + $mesh_width / 2) * $dbu)}] [expr {round(($y + $landing / 2) * $dbu)}]
        $pin setPlacementStatus FIRM
        foreach offset {-10 -5 0 5 10} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
  puts $channel "sources.$rail = \[[join $points {, }]\]"
  puts "bumps: [llength $points] feed points on $rail"
}
close $channel
