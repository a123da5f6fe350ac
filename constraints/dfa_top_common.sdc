set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# write_timing_model counts a clock port's driver into every arc, so the top's
# timing views are written with TIMING_VIEW set and no driver there
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# both SRAM Liberty files have a typical corner only, so their arcs carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# clock crossings
# The two clocks are asynchronous. Every path between them ends in a sync_bit first
# stage, or in a settings capture register that loads only after the request has
# passed its synchronizer, so each is bounded to one core period with no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# asynchronous resets
# Both reset pins reach only the clear pins of their reset_sync, which retimes the
# release, so the pins are bounded to one core period instead of timed to a clock.
set_max_delay 937 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# offset stream
set_input_delay {*}$core_outside -max 500 [get_ports -filter "direction == input" offset_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" offset_*]
set_output_delay {*}$core_outside -max 500 [get_ports offset_tready]
set_output_delay {*}$core_outside -min 0 [get_ports offset_tready]

# feature stream
set_input_delay {*}$core_outside -max 420 [get_ports -filter "direction == input" feature_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" feature_*]
set_output_delay {*}$core_outside -max 420 [get_ports feature_tready]
set_output_delay {*}$core_outside -min 0 [get_ports feature_tready]

# fused stream
set_input_delay {*}$core_outside -max 450 [get_ports fused_tready]
set_input_delay {*}$core_outside -min 0 [get_ports fused_tready]
set_output_delay {*}$core_outside -max 450 [get_ports -filter "direction == output" fused_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" fused_*]

# link
set_input_delay {*}$core_outside -max 330 [get_ports -filter "direction == input" link_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" link_*]
set_output_delay {*}$core_outside -max 330 [get_ports -filter "direction == output" link_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" link_*]

# control ring
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan
# Chains 0 to 3 are the partitions' and 4 and 5 the top's core registers. Chain 6
# holds the ring registers and shifts on ring_clk.
set_input_delay {*}$core_outside -max 200 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_outside -max 200 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$ring_outside -max 200 [get_ports {scan_in[6]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$ring_outside -max 200 [get_ports {scan_out[6]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[6]}]

# reset pins
# Both are asynchronous, so their delay of 0 only gives the timer a start point; the bound
# of one core period above is what constrains them. The delay is set against the clock alone,
# without the registers' mean arrival: the bound ignores clock latency, and with the mean as
# its start a reset pin lost the whole tree's latency, 906 ps, after the clock tree (run r14).
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
