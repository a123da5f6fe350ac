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

# reserved stream bits, as the interface's section Streams gives them
[[allow]]
what = "constant_output"
names = ["fused_tuser[2]", "fused_tuser[3]", "fused_tuser[4]", "fused_tuser[5]", "fused_tuser[6]", "fused_tuser[7]"]
reason = "TUSER bit 2 is 0 on the fused stream and bits 3 to 7 are reserved and sent as 0"

[[allow]]
what = "unread_input"
names = ["offset_tuser[3]", "offset_tuser[4]", "offset_tuser[5]", "offset_tuser[6]", "offset_tuser[7]", "feature_tuser[3]", "feature_tuser[4]", "feature_tuser[5]", "feature_tuser[6]", "feature_tuser[7]"]
reason = "TUSER bits 3 to 7 are reserved and not checked on input"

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

# bumps of the 222.840 x 502.740 um outline, from reports/bump_sources.txt of the pdn step
[power]
macro_mw.fakeram7_64x256 = 1.0
sources.VDD = [["M9", 33.920, 41.370], ["M9", 33.920, 51.370], ["M9", 33.920, 61.370], ["M9", 43.920, 41.370], ["M9", 43.920, 51.370], ["M9", 43.920, 61.370], ["M9", 33.920, 141.370], ["M9", 33.920, 151.370], ["M9", 33.920, 161.370], ["M9", 43.920, 141.370], ["M9", 43.920, 151.370], ["M9", 43.920, 161.370], ["M9", 33.920, 241.370], ["M9", 33.920, 251.370], ["M9", 33.920, 261.370], ["M9", 43.920, 241.370], ["M9", 43.920, 251.370], ["M9", 43.920, 261.370], ["M9", 33.920, 341.370], ["M9", 33.920, 351.370], ["M9", 33.920, 361.370], ["M9", 43.920, 341.370], ["M9", 43.920, 351.370], ["M9", 43.920, 361.370], ["M9", 33.920, 441.370], ["M9", 33.920, 451.370], ["M9", 33.920, 461.370], ["M9", 43.920, 441.370], ["M9", 43.920, 451.370], ["M9", 43.920, 461.370], ["M9", 83.920, 91.370], ["M9", 83.920, 101.370], ["M9", 83.920, 111.370], ["M9", 93.920, 91.370], ["M9", 93.920, 101.370], ["M9", 93.920, 111.370], ["M9", 83.920, 191.370], ["M9", 83.920, 201.370], ["M9", 83.920, 211.370], ["M9", 93.920, 191.370], ["M9", 93.920, 201.370], ["M9", 93.920, 211.370], ["M9", 83.920, 291.370], ["M9", 83.920, 301.370], ["M9", 83.920, 311.370], ["M9", 93.920, 291.370], ["M9", 93.920, 301.370], ["M9", 93.920, 311.370], ["M9", 83.920, 391.370], ["M9", 83.920, 401.370], ["M9", 83.920, 411.370], ["M9", 93.920, 391.370], ["M9", 93.920, 401.370], ["M9", 93.920, 411.370], ["M9", 133.920, 41.370], ["M9", 133.920, 51.370], ["M9", 133.920, 61.370], ["M9", 143.920, 41.370], ["M9", 143.920, 51.370], ["M9", 143.920, 61.370], ["M9", 133.920, 141.370], ["M9", 133.920, 151.370], ["M9", 133.920, 161.370], ["M9", 143.920, 141.370], ["M9", 143.920, 151.370], ["M9", 143.920, 161.370], ["M9", 133.920, 241.370], ["M9", 133.920, 251.370], ["M9", 133.920, 261.370], ["M9", 143.920, 241.370], ["M9", 143.920, 251.370], ["M9", 143.920, 261.370], ["M9", 133.920, 341.370], ["M9", 133.920, 351.370], ["M9", 133.920, 361.370], ["M9", 143.920, 341.370], ["M9", 143.920, 351.370], ["M9", 143.920, 361.370], ["M9", 133.920, 441.370], ["M9", 133.920, 451.370], ["M9", 133.920, 461.370], ["M9", 143.920, 441.370], ["M9", 143.920, 451.370], ["M9", 143.920, 461.370], ["M9", 183.920, 91.370], ["M9", 183.920, 101.370], ["M9", 183.920, 111.370], ["M9", 193.920, 91.370], ["M9", 193.920, 101.370], ["M9", 193.920, 111.370], ["M9", 183.920, 191.370], ["M9", 183.920, 201.370], ["M9", 183.920, 211.370], ["M9", 193.920, 191.370], ["M9", 193.920, 201.370], ["M9", 193.920, 211.370], ["M9", 183.920, 291.370], ["M9", 183.920, 301.370], ["M9", 183.920, 311.370], ["M9", 193.920, 291.370], ["M9", 193.920, 301.370], ["M9", 193.920, 311.370], ["M9", 183.920, 391.370], ["M9", 183.920, 401.370], ["M9", 183.920, 411.370], ["M9", 193.920, 391.370], ["M9", 193.920, 401.370], ["M9", 193.920, 411.370]]
sources.VSS = [["M9", 28.920, 91.370], ["M9", 28.920, 101.370], ["M9", 28.920, 111.370], ["M9", 38.920, 91.370], ["M9", 38.920, 101.370], ["M9", 38.920, 111.370], ["M9", 28.920, 191.370], ["M9", 28.920, 201.370], ["M9", 28.920, 211.370], ["M9", 38.920, 191.370], ["M9", 38.920, 201.370], ["M9", 38.920, 211.370], ["M9", 28.920, 291.370], ["M9", 28.920, 301.370], ["M9", 28.920, 311.370], ["M9", 38.920, 291.370], ["M9", 38.920, 301.370], ["M9", 38.920, 311.370], ["M9", 28.920, 391.370], ["M9", 28.920, 401.370], ["M9", 28.920, 411.370], ["M9", 38.920, 391.370], ["M9", 38.920, 401.370], ["M9", 38.920, 411.370], ["M9", 78.920, 41.370], ["M9", 78.920, 51.370], ["M9", 78.920, 61.370], ["M9", 88.920, 41.370], ["M9", 88.920, 51.370], ["M9", 88.920, 61.370], ["M9", 78.920, 141.370], ["M9", 78.920, 151.370], ["M9", 78.920, 161.370], ["M9", 88.920, 141.370], ["M9", 88.920, 151.370], ["M9", 88.920, 161.370], ["M9", 78.920, 241.370], ["M9", 78.920, 251.370], ["M9", 78.920, 261.370], ["M9", 88.920, 241.370], ["M9", 88.920, 251.370], ["M9", 88.920, 261.370], ["M9", 78.920, 341.370], ["M9", 78.920, 351.370], ["M9", 78.920, 361.370], ["M9", 88.920, 341.370], ["M9", 88.920, 351.370], ["M9", 88.920, 361.370], ["M9", 78.920, 441.370], ["M9", 78.920, 451.370], ["M9", 78.920, 461.370], ["M9", 88.920, 441.370], ["M9", 88.920, 451.370], ["M9", 88.920, 461.370], ["M9", 128.920, 91.370], ["M9", 128.920, 101.370], ["M9", 128.920, 111.370], ["M9", 138.920, 91.370], ["M9", 138.920, 101.370], ["M9", 138.920, 111.370], ["M9", 128.920, 191.370], ["M9", 128.920, 201.370], ["M9", 128.920, 211.370], ["M9", 138.920, 191.370], ["M9", 138.920, 201.370], ["M9", 138.920, 211.370], ["M9", 128.920, 291.370], ["M9", 128.920, 301.370], ["M9", 128.920, 311.370], ["M9", 138.920, 291.370], ["M9", 138.920, 301.370], ["M9", 138.920, 311.370], ["M9", 128.920, 391.370], ["M9", 128.920, 401.370], ["M9", 128.920, 411.370], ["M9", 138.920, 391.370], ["M9", 138.920, 401.370], ["M9", 138.920, 411.370], ["M9", 178.920, 41.370], ["M9", 178.920, 51.370], ["M9", 178.920, 61.370], ["M9", 188.920, 41.370], ["M9", 188.920, 51.370], ["M9", 188.920, 61.370], ["M9", 178.920, 141.370], ["M9", 178.920, 151.370], ["M9", 178.920, 161.370], ["M9", 188.920, 141.370], ["M9", 188.920, 151.370], ["M9", 188.920, 161.370], ["M9", 178.920, 241.370], ["M9", 178.920, 251.370], ["M9", 178.920, 261.370], ["M9", 188.920, 241.370], ["M9", 188.920, 251.370], ["M9", 188.920, 261.370], ["M9", 178.920, 341.370], ["M9", 178.920, 351.370], ["M9", 178.920, 361.370], ["M9", 188.920, 341.370], ["M9", 188.920, 351.370], ["M9", 188.920, 361.370], ["M9", 178.920, 441.370], ["M9", 178.920, 451.370], ["M9", 178.920, 461.370], ["M9", 188.920, 441.370], ["M9", 188.920, 451.370], ["M9", 188.920, 461.370]]
