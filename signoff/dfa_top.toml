include = "signoff/dfa_top.limits.toml"
design = "design.json"

[files]
synth = "build/dfa_top/1_synth.v"
odb = "build/dfa_top/6_final.odb"
gds = "build/dfa_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfa_top_shift.sdc"]

# port budgets of shift mode, equal to the functional ones
[[timing.port]]
name = "offset_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "feature_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "fused_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan ports, against the clock of their chain
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "dfa_group"
lef = "build/dfa_group/dfa_group.lef"
gds = "build/dfa_group/6_final.gds"
lib = { slow = "build/dfa_group/dfa_group_slow.lib", typical = "build/dfa_group/dfa_group_typical.lib", fast = "build/dfa_group/dfa_group_fast.lib" }

# clock-domain crossings, as the specification's sections Settings transfer and Clocks and resets give them
[[crossing]]
scheme = "synchroniser"
from = ["u_control_ring.u_settings_sender.settings_request", "u_core.u_frame_control.status", "u_settings_core.settings_acknowledge", "u_settings_core.settings_want"]
reason = "four-phase settings request and acknowledge, the core's request for a copy, and the STATUS bits read by the ring, each through a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_control_ring.u_settings_sender.held_clear", "u_control_ring.u_settings_sender.held_zero_point", "u_control_ring.u_settings_sender.held_strips", "u_control_ring.u_settings_sender.held_shift", "u_control_ring.u_settings_sender.held_scale", "u_control_ring.u_settings_sender.held_row_pairs"]
reason = "the held settings set is loaded a ring cycle before the request rises and stays still until the acknowledge returns; the core copies it only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_second", "u_stream_reset_sync.u_sync.stage_first", "u_stream_reset_sync.u_sync.stage_second"]
reason = "the core reset pin asserts at once and is released through the two reset synchronizers of the core domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage_first", "u_ring_reset_sync.stage_second"]
reason = "the ring reset pin asserts at once and is released through the ring domain's reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chains are added in the layout, and functional mode holds scan_en low"

# bumps of the 222.840 x 499.500 um outline, from reports/bump_sources.txt of the pdn step
[power]
macro_mw.fakeram7_64x256 = 1.0
sources.VDD = [["M9", 33.920, 39.750], ["M9", 33.920, 49.750], ["M9", 33.920, 59.750], ["M9", 43.920, 39.750], ["M9", 43.920, 49.750], ["M9", 43.920, 59.750], ["M9", 33.920, 139.750], ["M9", 33.920, 149.750], ["M9", 33.920, 159.750], ["M9", 43.920, 139.750], ["M9", 43.920, 149.750], ["M9", 43.920, 159.750], ["M9", 33.920, 239.750], ["M9", 33.920, 249.750], ["M9", 33.920, 259.750], ["M9", 43.920, 239.750], ["M9", 43.920, 249.750], ["M9", 43.920, 259.750], ["M9", 33.920, 339.750], ["M9", 33.920, 349.750], ["M9", 33.920, 359.750], ["M9", 43.920, 339.750], ["M9", 43.920, 349.750], ["M9", 43.920, 359.750], ["M9", 33.920, 439.750], ["M9", 33.920, 449.750], ["M9", 33.920, 459.750], ["M9", 43.920, 439.750], ["M9", 43.920, 449.750], ["M9", 43.920, 459.750], ["M9", 83.920, 89.750], ["M9", 83.920, 99.750], ["M9", 83.920, 109.750], ["M9", 93.920, 89.750], ["M9", 93.920, 99.750], ["M9", 93.920, 109.750], ["M9", 83.920, 189.750], ["M9", 83.920, 199.750], ["M9", 83.920, 209.750], ["M9", 93.920, 189.750], ["M9", 93.920, 199.750], ["M9", 93.920, 209.750], ["M9", 83.920, 289.750], ["M9", 83.920, 299.750], ["M9", 83.920, 309.750], ["M9", 93.920, 289.750], ["M9", 93.920, 299.750], ["M9", 93.920, 309.750], ["M9", 83.920, 389.750], ["M9", 83.920, 399.750], ["M9", 83.920, 409.750], ["M9", 93.920, 389.750], ["M9", 93.920, 399.750], ["M9", 93.920, 409.750], ["M9", 133.920, 39.750], ["M9", 133.920, 49.750], ["M9", 133.920, 59.750], ["M9", 143.920, 39.750], ["M9", 143.920, 49.750], ["M9", 143.920, 59.750], ["M9", 133.920, 139.750], ["M9", 133.920, 149.750], ["M9", 133.920, 159.750], ["M9", 143.920, 139.750], ["M9", 143.920, 149.750], ["M9", 143.920, 159.750], ["M9", 133.920, 239.750], ["M9", 133.920, 249.750], ["M9", 133.920, 259.750], ["M9", 143.920, 239.750], ["M9", 143.920, 249.750], ["M9", 143.920, 259.750], ["M9", 133.920, 339.750], ["M9", 133.920, 349.750], ["M9", 133.920, 359.750], ["M9", 143.920, 339.750], ["M9", 143.920, 349.750], ["M9", 143.920, 359.750], ["M9", 133.920, 439.750], ["M9", 133.920, 449.750], ["M9", 133.920, 459.750], ["M9", 143.920, 439.750], ["M9", 143.920, 449.750], ["M9", 143.920, 459.750], ["M9", 183.920, 89.750], ["M9", 183.920, 99.750], ["M9", 183.920, 109.750], ["M9", 193.920, 89.750], ["M9", 193.920, 99.750], ["M9", 193.920, 109.750], ["M9", 183.920, 189.750], ["M9", 183.920, 199.750], ["M9", 183.920, 209.750], ["M9", 193.920, 189.750], ["M9", 193.920, 199.750], ["M9", 193.920, 209.750], ["M9", 183.920, 289.750], ["M9", 183.920, 299.750], ["M9", 183.920, 309.750], ["M9", 193.920, 289.750], ["M9", 193.920, 299.750], ["M9", 193.920, 309.750], ["M9", 183.920, 389.750], ["M9", 183.920, 399.750], ["M9", 183.920, 409.750], ["M9", 193.920, 389.750], ["M9", 193.920, 399.750], ["M9", 193.920, 409.750]]
sources.VSS = [["M9", 28.920, 89.750], ["M9", 28.920, 99.750], ["M9", 28.920, 109.750], ["M9", 38.920, 89.750], ["M9", 38.920, 99.750], ["M9", 38.920, 109.750], ["M9", 28.920, 189.750], ["M9", 28.920, 199.750], ["M9", 28.920, 209.750], ["M9", 38.920, 189.750], ["M9", 38.920, 199.750], ["M9", 38.920, 209.750], ["M9", 28.920, 289.750], ["M9", 28.920, 299.750], ["M9", 28.920, 309.750], ["M9", 38.920, 289.750], ["M9", 38.920, 299.750], ["M9", 38.920, 309.750], ["M9", 28.920, 389.750], ["M9", 28.920, 399.750], ["M9", 28.920, 409.750], ["M9", 38.920, 389.750], ["M9", 38.920, 399.750], ["M9", 38.920, 409.750], ["M9", 78.920, 39.750], ["M9", 78.920, 49.750], ["M9", 78.920, 59.750], ["M9", 88.920, 39.750], ["M9", 88.920, 49.750], ["M9", 88.920, 59.750], ["M9", 78.920, 139.750], ["M9", 78.920, 149.750], ["M9", 78.920, 159.750], ["M9", 88.920, 139.750], ["M9", 88.920, 149.750], ["M9", 88.920, 159.750], ["M9", 78.920, 239.750], ["M9", 78.920, 249.750], ["M9", 78.920, 259.750], ["M9", 88.920, 239.750], ["M9", 88.920, 249.750], ["M9", 88.920, 259.750], ["M9", 78.920, 339.750], ["M9", 78.920, 349.750], ["M9", 78.920, 359.750], ["M9", 88.920, 339.750], ["M9", 88.920, 349.750], ["M9", 88.920, 359.750], ["M9", 78.920, 439.750], ["M9", 78.920, 449.750], ["M9", 78.920, 459.750], ["M9", 88.920, 439.750], ["M9", 88.920, 449.750], ["M9", 88.920, 459.750], ["M9", 128.920, 89.750], ["M9", 128.920, 99.750], ["M9", 128.920, 109.750], ["M9", 138.920, 89.750], ["M9", 138.920, 99.750], ["M9", 138.920, 109.750], ["M9", 128.920, 189.750], ["M9", 128.920, 199.750], ["M9", 128.920, 209.750], ["M9", 138.920, 189.750], ["M9", 138.920, 199.750], ["M9", 138.920, 209.750], ["M9", 128.920, 289.750], ["M9", 128.920, 299.750], ["M9", 128.920, 309.750], ["M9", 138.920, 289.750], ["M9", 138.920, 299.750], ["M9", 138.920, 309.750], ["M9", 128.920, 389.750], ["M9", 128.920, 399.750], ["M9", 128.920, 409.750], ["M9", 138.920, 389.750], ["M9", 138.920, 399.750], ["M9", 138.920, 409.750], ["M9", 178.920, 39.750], ["M9", 178.920, 49.750], ["M9", 178.920, 59.750], ["M9", 188.920, 39.750], ["M9", 188.920, 49.750], ["M9", 188.920, 59.750], ["M9", 178.920, 139.750], ["M9", 178.920, 149.750], ["M9", 178.920, 159.750], ["M9", 188.920, 139.750], ["M9", 188.920, 149.750], ["M9", 188.920, 159.750], ["M9", 178.920, 239.750], ["M9", 178.920, 249.750], ["M9", 178.920, 259.750], ["M9", 188.920, 239.750], ["M9", 188.920, 249.750], ["M9", 188.920, 259.750], ["M9", 178.920, 339.750], ["M9", 178.920, 349.750], ["M9", 178.920, 359.750], ["M9", 188.920, 339.750], ["M9", 188.920, 349.750], ["M9", 188.920, 359.750], ["M9", 178.920, 439.750], ["M9", 178.920, 449.750], ["M9", 178.920, 459.750], ["M9", 188.920, 439.750], ["M9", 188.920, 449.750], ["M9", 188.920, 459.750]]
