create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source [file join [file dirname [info script]] dfa_top_common.sdc]

# scan enable
# Functional mode holds scan_en low and shift mode times it against the 10 ns shift clock,
# so no sign-off mode times it against the core period. The flow leaves it free (design
# review R11) and bounds it by the shift period, so that repair does not build its tree
# for 937 ps.
set_max_delay 10000 -from [get_ports scan_en]
