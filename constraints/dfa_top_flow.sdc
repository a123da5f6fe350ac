create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source [file join [file dirname [info script]] dfa_top_common.sdc]
