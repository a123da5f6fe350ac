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
from = ["u_control_ring.u_settings_sender.held_clear", "u_control_ring.u_settings_sender.held_commit", "u_control_ring.u_settings_sender.held_zero_point", "u_control_ring.u_settings_sender.held_strips", "u_control_ring.u_settings_sender.held_shift", "u_control_ring.u_settings_sender.held_scale", "u_control_ring.u_settings_sender.held_row_pairs"]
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

# bumps of the 222.840 x 503.280 um outline, from reports/bump_sources.txt of the pdn step
[power]
macro_mw.fakeram7_64x256 = 1.0
sources.VDD = [["M9", 28.920, 41.640], ["M9", 28.920, 46.640], ["M9", 28.920, 51.640], ["M9", 28.920, 56.640], ["M9", 28.920, 61.640], ["M9", 34.920, 41.640], ["M9", 34.920, 46.640], ["M9", 34.920, 51.640], ["M9", 34.920, 56.640], ["M9", 34.920, 61.640], ["M9", 40.920, 41.640], ["M9", 40.920, 46.640], ["M9", 40.920, 51.640], ["M9", 40.920, 56.640], ["M9", 40.920, 61.640], ["M9", 46.920, 41.640], ["M9", 46.920, 46.640], ["M9", 46.920, 51.640], ["M9", 46.920, 56.640], ["M9", 46.920, 61.640], ["M9", 28.920, 141.640], ["M9", 28.920, 146.640], ["M9", 28.920, 151.640], ["M9", 28.920, 156.640], ["M9", 28.920, 161.640], ["M9", 34.920, 141.640], ["M9", 34.920, 146.640], ["M9", 34.920, 151.640], ["M9", 34.920, 156.640], ["M9", 34.920, 161.640], ["M9", 40.920, 141.640], ["M9", 40.920, 146.640], ["M9", 40.920, 151.640], ["M9", 40.920, 156.640], ["M9", 40.920, 161.640], ["M9", 46.920, 141.640], ["M9", 46.920, 146.640], ["M9", 46.920, 151.640], ["M9", 46.920, 156.640], ["M9", 46.920, 161.640], ["M9", 28.920, 241.640], ["M9", 28.920, 246.640], ["M9", 28.920, 251.640], ["M9", 28.920, 256.640], ["M9", 28.920, 261.640], ["M9", 34.920, 241.640], ["M9", 34.920, 246.640], ["M9", 34.920, 251.640], ["M9", 34.920, 256.640], ["M9", 34.920, 261.640], ["M9", 40.920, 241.640], ["M9", 40.920, 246.640], ["M9", 40.920, 251.640], ["M9", 40.920, 256.640], ["M9", 40.920, 261.640], ["M9", 46.920, 241.640], ["M9", 46.920, 246.640], ["M9", 46.920, 251.640], ["M9", 46.920, 256.640], ["M9", 46.920, 261.640], ["M9", 28.920, 341.640], ["M9", 28.920, 346.640], ["M9", 28.920, 351.640], ["M9", 28.920, 356.640], ["M9", 28.920, 361.640], ["M9", 34.920, 341.640], ["M9", 34.920, 346.640], ["M9", 34.920, 351.640], ["M9", 34.920, 356.640], ["M9", 34.920, 361.640], ["M9", 40.920, 341.640], ["M9", 40.920, 346.640], ["M9", 40.920, 351.640], ["M9", 40.920, 356.640], ["M9", 40.920, 361.640], ["M9", 46.920, 341.640], ["M9", 46.920, 346.640], ["M9", 46.920, 351.640], ["M9", 46.920, 356.640], ["M9", 46.920, 361.640], ["M9", 28.920, 441.640], ["M9", 28.920, 446.640], ["M9", 28.920, 451.640], ["M9", 28.920, 456.640], ["M9", 28.920, 461.640], ["M9", 34.920, 441.640], ["M9", 34.920, 446.640], ["M9", 34.920, 451.640], ["M9", 34.920, 456.640], ["M9", 34.920, 461.640], ["M9", 40.920, 441.640], ["M9", 40.920, 446.640], ["M9", 40.920, 451.640], ["M9", 40.920, 456.640], ["M9", 40.920, 461.640], ["M9", 46.920, 441.640], ["M9", 46.920, 446.640], ["M9", 46.920, 451.640], ["M9", 46.920, 456.640], ["M9", 46.920, 461.640], ["M9", 76.920, 91.640], ["M9", 76.920, 96.640], ["M9", 76.920, 101.640], ["M9", 76.920, 106.640], ["M9", 76.920, 111.640], ["M9", 82.920, 91.640], ["M9", 82.920, 96.640], ["M9", 82.920, 101.640], ["M9", 82.920, 106.640], ["M9", 82.920, 111.640], ["M9", 88.920, 91.640], ["M9", 88.920, 96.640], ["M9", 88.920, 101.640], ["M9", 88.920, 106.640], ["M9", 88.920, 111.640], ["M9", 94.920, 91.640], ["M9", 94.920, 96.640], ["M9", 94.920, 101.640], ["M9", 94.920, 106.640], ["M9", 94.920, 111.640], ["M9", 76.920, 191.640], ["M9", 76.920, 196.640], ["M9", 76.920, 201.640], ["M9", 76.920, 206.640], ["M9", 76.920, 211.640], ["M9", 82.920, 191.640], ["M9", 82.920, 196.640], ["M9", 82.920, 201.640], ["M9", 82.920, 206.640], ["M9", 82.920, 211.640], ["M9", 88.920, 191.640], ["M9", 88.920, 196.640], ["M9", 88.920, 201.640], ["M9", 88.920, 206.640], ["M9", 88.920, 211.640], ["M9", 94.920, 191.640], ["M9", 94.920, 196.640], ["M9", 94.920, 201.640], ["M9", 94.920, 206.640], ["M9", 94.920, 211.640], ["M9", 76.920, 291.640], ["M9", 76.920, 296.640], ["M9", 76.920, 301.640], ["M9", 76.920, 306.640], ["M9", 76.920, 311.640], ["M9", 82.920, 291.640], ["M9", 82.920, 296.640], ["M9", 82.920, 301.640], ["M9", 82.920, 306.640], ["M9", 82.920, 311.640], ["M9", 88.920, 291.640], ["M9", 88.920, 296.640], ["M9", 88.920, 301.640], ["M9", 88.920, 306.640], ["M9", 88.920, 311.640], ["M9", 94.920, 291.640], ["M9", 94.920, 296.640], ["M9", 94.920, 301.640], ["M9", 94.920, 306.640], ["M9", 94.920, 311.640], ["M9", 76.920, 391.640], ["M9", 76.920, 396.640], ["M9", 76.920, 401.640], ["M9", 76.920, 406.640], ["M9", 76.920, 411.640], ["M9", 82.920, 391.640], ["M9", 82.920, 396.640], ["M9", 82.920, 401.640], ["M9", 82.920, 406.640], ["M9", 82.920, 411.640], ["M9", 88.920, 391.640], ["M9", 88.920, 396.640], ["M9", 88.920, 401.640], ["M9", 88.920, 406.640], ["M9", 88.920, 411.640], ["M9", 94.920, 391.640], ["M9", 94.920, 396.640], ["M9", 94.920, 401.640], ["M9", 94.920, 406.640], ["M9", 94.920, 411.640], ["M9", 124.920, 41.640], ["M9", 124.920, 46.640], ["M9", 124.920, 51.640], ["M9", 124.920, 56.640], ["M9", 124.920, 61.640], ["M9", 130.920, 41.640], ["M9", 130.920, 46.640], ["M9", 130.920, 51.640], ["M9", 130.920, 56.640], ["M9", 130.920, 61.640], ["M9", 136.920, 41.640], ["M9", 136.920, 46.640], ["M9", 136.920, 51.640], ["M9", 136.920, 56.640], ["M9", 136.920, 61.640], ["M9", 142.920, 41.640], ["M9", 142.920, 46.640], ["M9", 142.920, 51.640], ["M9", 142.920, 56.640], ["M9", 142.920, 61.640], ["M9", 124.920, 141.640], ["M9", 124.920, 146.640], ["M9", 124.920, 151.640], ["M9", 124.920, 156.640], ["M9", 124.920, 161.640], ["M9", 130.920, 141.640], ["M9", 130.920, 146.640], ["M9", 130.920, 151.640], ["M9", 130.920, 156.640], ["M9", 130.920, 161.640], ["M9", 136.920, 141.640], ["M9", 136.920, 146.640], ["M9", 136.920, 151.640], ["M9", 136.920, 156.640], ["M9", 136.920, 161.640], ["M9", 142.920, 141.640], ["M9", 142.920, 146.640], ["M9", 142.920, 151.640], ["M9", 142.920, 156.640], ["M9", 142.920, 161.640], ["M9", 124.920, 241.640], ["M9", 124.920, 246.640], ["M9", 124.920, 251.640], ["M9", 124.920, 256.640], ["M9", 124.920, 261.640], ["M9", 130.920, 241.640], ["M9", 130.920, 246.640], ["M9", 130.920, 251.640], ["M9", 130.920, 256.640], ["M9", 130.920, 261.640], ["M9", 136.920, 241.640], ["M9", 136.920, 246.640], ["M9", 136.920, 251.640], ["M9", 136.920, 256.640], ["M9", 136.920, 261.640], ["M9", 142.920, 241.640], ["M9", 142.920, 246.640], ["M9", 142.920, 251.640], ["M9", 142.920, 256.640], ["M9", 142.920, 261.640], ["M9", 124.920, 341.640], ["M9", 124.920, 346.640], ["M9", 124.920, 351.640], ["M9", 124.920, 356.640], ["M9", 124.920, 361.640], ["M9", 130.920, 341.640], ["M9", 130.920, 346.640], ["M9", 130.920, 351.640], ["M9", 130.920, 356.640], ["M9", 130.920, 361.640], ["M9", 136.920, 341.640], ["M9", 136.920, 346.640], ["M9", 136.920, 351.640], ["M9", 136.920, 356.640], ["M9", 136.920, 361.640], ["M9", 142.920, 341.640], ["M9", 142.920, 346.640], ["M9", 142.920, 351.640], ["M9", 142.920, 356.640], ["M9", 142.920, 361.640], ["M9", 124.920, 441.640], ["M9", 124.920, 446.640], ["M9", 124.920, 451.640], ["M9", 124.920, 456.640], ["M9", 124.920, 461.640], ["M9", 130.920, 441.640], ["M9", 130.920, 446.640], ["M9", 130.920, 451.640], ["M9", 130.920, 456.640], ["M9", 130.920, 461.640], ["M9", 136.920, 441.640], ["M9", 136.920, 446.640], ["M9", 136.920, 451.640], ["M9", 136.920, 456.640], ["M9", 136.920, 461.640], ["M9", 142.920, 441.640], ["M9", 142.920, 446.640], ["M9", 142.920, 451.640], ["M9", 142.920, 456.640], ["M9", 142.920, 461.640], ["M9", 178.920, 91.640], ["M9", 178.920, 96.640], ["M9", 178.920, 101.640], ["M9", 178.920, 106.640], ["M9", 178.920, 111.640], ["M9", 184.920, 91.640], ["M9", 184.920, 96.640], ["M9", 184.920, 101.640], ["M9", 184.920, 106.640], ["M9", 184.920, 111.640], ["M9", 190.920, 91.640], ["M9", 190.920, 96.640], ["M9", 190.920, 101.640], ["M9", 190.920, 106.640], ["M9", 190.920, 111.640], ["M9", 196.920, 91.640], ["M9", 196.920, 96.640], ["M9", 196.920, 101.640], ["M9", 196.920, 106.640], ["M9", 196.920, 111.640], ["M9", 178.920, 191.640], ["M9", 178.920, 196.640], ["M9", 178.920, 201.640], ["M9", 178.920, 206.640], ["M9", 178.920, 211.640], ["M9", 184.920, 191.640], ["M9", 184.920, 196.640], ["M9", 184.920, 201.640], ["M9", 184.920, 206.640], ["M9", 184.920, 211.640], ["M9", 190.920, 191.640], ["M9", 190.920, 196.640], ["M9", 190.920, 201.640], ["M9", 190.920, 206.640], ["M9", 190.920, 211.640], ["M9", 196.920, 191.640], ["M9", 196.920, 196.640], ["M9", 196.920, 201.640], ["M9", 196.920, 206.640], ["M9", 196.920, 211.640], ["M9", 178.920, 291.640], ["M9", 178.920, 296.640], ["M9", 178.920, 301.640], ["M9", 178.920, 306.640], ["M9", 178.920, 311.640], ["M9", 184.920, 291.640], ["M9", 184.920, 296.640], ["M9", 184.920, 301.640], ["M9", 184.920, 306.640], ["M9", 184.920, 311.640], ["M9", 190.920, 291.640], ["M9", 190.920, 296.640], ["M9", 190.920, 301.640], ["M9", 190.920, 306.640], ["M9", 190.920, 311.640], ["M9", 196.920, 291.640], ["M9", 196.920, 296.640], ["M9", 196.920, 301.640], ["M9", 196.920, 306.640], ["M9", 196.920, 311.640], ["M9", 178.920, 391.640], ["M9", 178.920, 396.640], ["M9", 178.920, 401.640], ["M9", 178.920, 406.640], ["M9", 178.920, 411.640], ["M9", 184.920, 391.640], ["M9", 184.920, 396.640], ["M9", 184.920, 401.640], ["M9", 184.920, 406.640], ["M9", 184.920, 411.640], ["M9", 190.920, 391.640], ["M9", 190.920, 396.640], ["M9", 190.920, 401.640], ["M9", 190.920, 406.640], ["M9", 190.920, 411.640], ["M9", 196.920, 391.640], ["M9", 196.920, 396.640], ["M9", 196.920, 401.640], ["M9", 196.920, 406.640], ["M9", 196.920, 411.640]]
sources.VSS = [["M9", 25.920, 91.640], ["M9", 25.920, 96.640], ["M9", 25.920, 101.640], ["M9", 25.920, 106.640], ["M9", 25.920, 111.640], ["M9", 31.920, 91.640], ["M9", 31.920, 96.640], ["M9", 31.920, 101.640], ["M9", 31.920, 106.640], ["M9", 31.920, 111.640], ["M9", 37.920, 91.640], ["M9", 37.920, 96.640], ["M9", 37.920, 101.640], ["M9", 37.920, 106.640], ["M9", 37.920, 111.640], ["M9", 43.920, 91.640], ["M9", 43.920, 96.640], ["M9", 43.920, 101.640], ["M9", 43.920, 106.640], ["M9", 43.920, 111.640], ["M9", 25.920, 191.640], ["M9", 25.920, 196.640], ["M9", 25.920, 201.640], ["M9", 25.920, 206.640], ["M9", 25.920, 211.640], ["M9", 31.920, 191.640], ["M9", 31.920, 196.640], ["M9", 31.920, 201.640], ["M9", 31.920, 206.640], ["M9", 31.920, 211.640], ["M9", 37.920, 191.640], ["M9", 37.920, 196.640], ["M9", 37.920, 201.640], ["M9", 37.920, 206.640], ["M9", 37.920, 211.640], ["M9", 43.920, 191.640], ["M9", 43.920, 196.640], ["M9", 43.920, 201.640], ["M9", 43.920, 206.640], ["M9", 43.920, 211.640], ["M9", 25.920, 291.640], ["M9", 25.920, 296.640], ["M9", 25.920, 301.640], ["M9", 25.920, 306.640], ["M9", 25.920, 311.640], ["M9", 31.920, 291.640], ["M9", 31.920, 296.640], ["M9", 31.920, 301.640], ["M9", 31.920, 306.640], ["M9", 31.920, 311.640], ["M9", 37.920, 291.640], ["M9", 37.920, 296.640], ["M9", 37.920, 301.640], ["M9", 37.920, 306.640], ["M9", 37.920, 311.640], ["M9", 43.920, 291.640], ["M9", 43.920, 296.640], ["M9", 43.920, 301.640], ["M9", 43.920, 306.640], ["M9", 43.920, 311.640], ["M9", 25.920, 391.640], ["M9", 25.920, 396.640], ["M9", 25.920, 401.640], ["M9", 25.920, 406.640], ["M9", 25.920, 411.640], ["M9", 31.920, 391.640], ["M9", 31.920, 396.640], ["M9", 31.920, 401.640], ["M9", 31.920, 406.640], ["M9", 31.920, 411.640], ["M9", 37.920, 391.640], ["M9", 37.920, 396.640], ["M9", 37.920, 401.640], ["M9", 37.920, 406.640], ["M9", 37.920, 411.640], ["M9", 43.920, 391.640], ["M9", 43.920, 396.640], ["M9", 43.920, 401.640], ["M9", 43.920, 406.640], ["M9", 43.920, 411.640], ["M9", 79.920, 41.640], ["M9", 79.920, 46.640], ["M9", 79.920, 51.640], ["M9", 79.920, 56.640], ["M9", 79.920, 61.640], ["M9", 85.920, 41.640], ["M9", 85.920, 46.640], ["M9", 85.920, 51.640], ["M9", 85.920, 56.640], ["M9", 85.920, 61.640], ["M9", 91.920, 41.640], ["M9", 91.920, 46.640], ["M9", 91.920, 51.640], ["M9", 91.920, 56.640], ["M9", 91.920, 61.640], ["M9", 97.920, 41.640], ["M9", 97.920, 46.640], ["M9", 97.920, 51.640], ["M9", 97.920, 56.640], ["M9", 97.920, 61.640], ["M9", 79.920, 141.640], ["M9", 79.920, 146.640], ["M9", 79.920, 151.640], ["M9", 79.920, 156.640], ["M9", 79.920, 161.640], ["M9", 85.920, 141.640], ["M9", 85.920, 146.640], ["M9", 85.920, 151.640], ["M9", 85.920, 156.640], ["M9", 85.920, 161.640], ["M9", 91.920, 141.640], ["M9", 91.920, 146.640], ["M9", 91.920, 151.640], ["M9", 91.920, 156.640], ["M9", 91.920, 161.640], ["M9", 97.920, 141.640], ["M9", 97.920, 146.640], ["M9", 97.920, 151.640], ["M9", 97.920, 156.640], ["M9", 97.920, 161.640], ["M9", 79.920, 241.640], ["M9", 79.920, 246.640], ["M9", 79.920, 251.640], ["M9", 79.920, 256.640], ["M9", 79.920, 261.640], ["M9", 85.920, 241.640], ["M9", 85.920, 246.640], ["M9", 85.920, 251.640], ["M9", 85.920, 256.640], ["M9", 85.920, 261.640], ["M9", 91.920, 241.640], ["M9", 91.920, 246.640], ["M9", 91.920, 251.640], ["M9", 91.920, 256.640], ["M9", 91.920, 261.640], ["M9", 97.920, 241.640], ["M9", 97.920, 246.640], ["M9", 97.920, 251.640], ["M9", 97.920, 256.640], ["M9", 97.920, 261.640], ["M9", 79.920, 341.640], ["M9", 79.920, 346.640], ["M9", 79.920, 351.640], ["M9", 79.920, 356.640], ["M9", 79.920, 361.640], ["M9", 85.920, 341.640], ["M9", 85.920, 346.640], ["M9", 85.920, 351.640], ["M9", 85.920, 356.640], ["M9", 85.920, 361.640], ["M9", 91.920, 341.640], ["M9", 91.920, 346.640], ["M9", 91.920, 351.640], ["M9", 91.920, 356.640], ["M9", 91.920, 361.640], ["M9", 97.920, 341.640], ["M9", 97.920, 346.640], ["M9", 97.920, 351.640], ["M9", 97.920, 356.640], ["M9", 97.920, 361.640], ["M9", 79.920, 441.640], ["M9", 79.920, 446.640], ["M9", 79.920, 451.640], ["M9", 79.920, 456.640], ["M9", 79.920, 461.640], ["M9", 85.920, 441.640], ["M9", 85.920, 446.640], ["M9", 85.920, 451.640], ["M9", 85.920, 456.640], ["M9", 85.920, 461.640], ["M9", 91.920, 441.640], ["M9", 91.920, 446.640], ["M9", 91.920, 451.640], ["M9", 91.920, 456.640], ["M9", 91.920, 461.640], ["M9", 97.920, 441.640], ["M9", 97.920, 446.640], ["M9", 97.920, 451.640], ["M9", 97.920, 456.640], ["M9", 97.920, 461.640], ["M9", 127.920, 91.640], ["M9", 127.920, 96.640], ["M9", 127.920, 101.640], ["M9", 127.920, 106.640], ["M9", 127.920, 111.640], ["M9", 133.920, 91.640], ["M9", 133.920, 96.640], ["M9", 133.920, 101.640], ["M9", 133.920, 106.640], ["M9", 133.920, 111.640], ["M9", 139.920, 91.640], ["M9", 139.920, 96.640], ["M9", 139.920, 101.640], ["M9", 139.920, 106.640], ["M9", 139.920, 111.640], ["M9", 145.920, 91.640], ["M9", 145.920, 96.640], ["M9", 145.920, 101.640], ["M9", 145.920, 106.640], ["M9", 145.920, 111.640], ["M9", 127.920, 191.640], ["M9", 127.920, 196.640], ["M9", 127.920, 201.640], ["M9", 127.920, 206.640], ["M9", 127.920, 211.640], ["M9", 133.920, 191.640], ["M9", 133.920, 196.640], ["M9", 133.920, 201.640], ["M9", 133.920, 206.640], ["M9", 133.920, 211.640], ["M9", 139.920, 191.640], ["M9", 139.920, 196.640], ["M9", 139.920, 201.640], ["M9", 139.920, 206.640], ["M9", 139.920, 211.640], ["M9", 145.920, 191.640], ["M9", 145.920, 196.640], ["M9", 145.920, 201.640], ["M9", 145.920, 206.640], ["M9", 145.920, 211.640], ["M9", 127.920, 291.640], ["M9", 127.920, 296.640], ["M9", 127.920, 301.640], ["M9", 127.920, 306.640], ["M9", 127.920, 311.640], ["M9", 133.920, 291.640], ["M9", 133.920, 296.640], ["M9", 133.920, 301.640], ["M9", 133.920, 306.640], ["M9", 133.920, 311.640], ["M9", 139.920, 291.640], ["M9", 139.920, 296.640], ["M9", 139.920, 301.640], ["M9", 139.920, 306.640], ["M9", 139.920, 311.640], ["M9", 145.920, 291.640], ["M9", 145.920, 296.640], ["M9", 145.920, 301.640], ["M9", 145.920, 306.640], ["M9", 145.920, 311.640], ["M9", 127.920, 391.640], ["M9", 127.920, 396.640], ["M9", 127.920, 401.640], ["M9", 127.920, 406.640], ["M9", 127.920, 411.640], ["M9", 133.920, 391.640], ["M9", 133.920, 396.640], ["M9", 133.920, 401.640], ["M9", 133.920, 406.640], ["M9", 133.920, 411.640], ["M9", 139.920, 391.640], ["M9", 139.920, 396.640], ["M9", 139.920, 401.640], ["M9", 139.920, 406.640], ["M9", 139.920, 411.640], ["M9", 145.920, 391.640], ["M9", 145.920, 396.640], ["M9", 145.920, 401.640], ["M9", 145.920, 406.640], ["M9", 145.920, 411.640], ["M9", 175.920, 41.640], ["M9", 175.920, 46.640], ["M9", 175.920, 51.640], ["M9", 175.920, 56.640], ["M9", 175.920, 61.640], ["M9", 181.920, 41.640], ["M9", 181.920, 46.640], ["M9", 181.920, 51.640], ["M9", 181.920, 56.640], ["M9", 181.920, 61.640], ["M9", 187.920, 41.640], ["M9", 187.920, 46.640], ["M9", 187.920, 51.640], ["M9", 187.920, 56.640], ["M9", 187.920, 61.640], ["M9", 193.920, 41.640], ["M9", 193.920, 46.640], ["M9", 193.920, 51.640], ["M9", 193.920, 56.640], ["M9", 193.920, 61.640], ["M9", 175.920, 141.640], ["M9", 175.920, 146.640], ["M9", 175.920, 151.640], ["M9", 175.920, 156.640], ["M9", 175.920, 161.640], ["M9", 181.920, 141.640], ["M9", 181.920, 146.640], ["M9", 181.920, 151.640], ["M9", 181.920, 156.640], ["M9", 181.920, 161.640], ["M9", 187.920, 141.640], ["M9", 187.920, 146.640], ["M9", 187.920, 151.640], ["M9", 187.920, 156.640], ["M9", 187.920, 161.640], ["M9", 193.920, 141.640], ["M9", 193.920, 146.640], ["M9", 193.920, 151.640], ["M9", 193.920, 156.640], ["M9", 193.920, 161.640], ["M9", 175.920, 241.640], ["M9", 175.920, 246.640], ["M9", 175.920, 251.640], ["M9", 175.920, 256.640], ["M9", 175.920, 261.640], ["M9", 181.920, 241.640], ["M9", 181.920, 246.640], ["M9", 181.920, 251.640], ["M9", 181.920, 256.640], ["M9", 181.920, 261.640], ["M9", 187.920, 241.640], ["M9", 187.920, 246.640], ["M9", 187.920, 251.640], ["M9", 187.920, 256.640], ["M9", 187.920, 261.640], ["M9", 193.920, 241.640], ["M9", 193.920, 246.640], ["M9", 193.920, 251.640], ["M9", 193.920, 256.640], ["M9", 193.920, 261.640], ["M9", 175.920, 341.640], ["M9", 175.920, 346.640], ["M9", 175.920, 351.640], ["M9", 175.920, 356.640], ["M9", 175.920, 361.640], ["M9", 181.920, 341.640], ["M9", 181.920, 346.640], ["M9", 181.920, 351.640], ["M9", 181.920, 356.640], ["M9", 181.920, 361.640], ["M9", 187.920, 341.640], ["M9", 187.920, 346.640], ["M9", 187.920, 351.640], ["M9", 187.920, 356.640], ["M9", 187.920, 361.640], ["M9", 193.920, 341.640], ["M9", 193.920, 346.640], ["M9", 193.920, 351.640], ["M9", 193.920, 356.640], ["M9", 193.920, 361.640], ["M9", 175.920, 441.640], ["M9", 175.920, 446.640], ["M9", 175.920, 451.640], ["M9", 175.920, 456.640], ["M9", 175.920, 461.640], ["M9", 181.920, 441.640], ["M9", 181.920, 446.640], ["M9", 181.920, 451.640], ["M9", 181.920, 456.640], ["M9", 181.920, 461.640], ["M9", 187.920, 441.640], ["M9", 187.920, 446.640], ["M9", 187.920, 451.640], ["M9", 187.920, 456.640], ["M9", 187.920, 461.640], ["M9", 193.920, 441.640], ["M9", 193.920, 446.640], ["M9", 193.920, 451.640], ["M9", 193.920, 456.640], ["M9", 193.920, 461.640]]
