add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
# The M6 straps are the block's supply pins, so the top joins them from above anywhere along their
# length. The partition's share of the drop is 0.5%, and the drop is set by the distance between the
# M5 straps and the count of their via stacks down to the rails. With 0.12 um straps every 5.4 um the
# flow's own analysis read 26 mV, and with 0.216 um every 2.16 um and M6 every 2.7 um 6 mV (both at the
# default activity and 204 mW, the same placement). Signals use 14% of M5 and 1% of M6, so the straps
# take a quarter of each.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# tile banks
# The banks' supply pins are M4 bars across their whole width. The core's M5 straps pass over them,
# and this grid adds the vias.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macros -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
