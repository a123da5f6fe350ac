create_clock -name core_clk -period 937 [get_ports core_clk]

# functional mode keeps the scan enable low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dfa_group_common.sdc]
