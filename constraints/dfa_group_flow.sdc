create_clock -name core_clk -period 937 [get_ports core_clk]

source [file join [file dirname [info script]] dfa_group_common.sdc]
