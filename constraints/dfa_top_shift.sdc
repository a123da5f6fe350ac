create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# shift mode holds the scan enable high for the whole test
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dfa_top_common.sdc]
