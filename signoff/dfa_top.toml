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

# bumps of the 222.840 x 501.660 um outline, from reports/bump_sources.txt of the pdn step
[power]
macro_mw.fakeram7_64x256 = 1.0
sources.VDD = [["M9", 33.920, 40.830], ["M9", 33.920, 50.830], ["M9", 33.920, 60.830], ["M9", 43.920, 40.830], ["M9", 43.920, 50.830], ["M9", 43.920, 60.830], ["M9", 33.920, 140.830], ["M9", 33.920, 150.830], ["M9", 33.920, 160.830], ["M9", 43.920, 140.830], ["M9", 43.920, 150.830], ["M9", 43.920, 160.830], ["M9", 33.920, 240.830], ["M9", 33.920, 250.830], ["M9", 33.920, 260.830], ["M9", 43.920, 240.830], ["M9", 43.920, 250.830], ["M9", 43.920, 260.830], ["M9", 33.920, 340.830], ["M9", 33.920, 350.830], ["M9", 33.920, 360.830], ["M9", 43.920, 340.830], ["M9", 43.920, 350.830], ["M9", 43.920, 360.830], ["M9", 33.920, 440.830], ["M9", 33.920, 450.830], ["M9", 33.920, 460.830], ["M9", 43.920, 440.830], ["M9", 43.920, 450.830], ["M9", 43.920, 460.830], ["M9", 83.920, 90.830], ["M9", 83.920, 100.830], ["M9", 83.920, 110.830], ["M9", 93.920, 90.830], ["M9", 93.920, 100.830], ["M9", 93.920, 110.830], ["M9", 83.920, 190.830], ["M9", 83.920, 200.830], ["M9", 83.920, 210.830], ["M9", 93.920, 190.830], ["M9", 93.920, 200.830], ["M9", 93.920, 210.830], ["M9", 83.920, 290.830], ["M9", 83.920, 300.830], ["M9", 83.920, 310.830], ["M9", 93.920, 290.830], ["M9", 93.920, 300.830], ["M9", 93.920, 310.830], ["M9", 83.920, 390.830], ["M9", 83.920, 400.830], ["M9", 83.920, 410.830], ["M9", 93.920, 390.830], ["M9", 93.920, 400.830], ["M9", 93.920, 410.830], ["M9", 133.920, 40.830], ["M9", 133.920, 50.830], ["M9", 133.920, 60.830], ["M9", 143.920, 40.830], ["M9", 143.920, 50.830], ["M9", 143.920, 60.830], ["M9", 133.920, 140.830], ["M9", 133.920, 150.830], ["M9", 133.920, 160.830], ["M9", 143.920, 140.830], ["M9", 143.920, 150.830], ["M9", 143.920, 160.830], ["M9", 133.920, 240.830], ["M9", 133.920, 250.830], ["M9", 133.920, 260.830], ["M9", 143.920, 240.830], ["M9", 143.920, 250.830], ["M9", 143.920, 260.830], ["M9", 133.920, 340.830], ["M9", 133.920, 350.830], ["M9", 133.920, 360.830], ["M9", 143.920, 340.830], ["M9", 143.920, 350.830], ["M9", 143.920, 360.830], ["M9", 133.920, 440.830], ["M9", 133.920, 450.830], ["M9", 133.920, 460.830], ["M9", 143.920, 440.830], ["M9", 143.920, 450.830], ["M9", 143.920, 460.830], ["M9", 183.920, 90.830], ["M9", 183.920, 100.830], ["M9", 183.920, 110.830], ["M9", 193.920, 90.830], ["M9", 193.920, 100.830], ["M9", 193.920, 110.830], ["M9", 183.920, 190.830], ["M9", 183.920, 200.830], ["M9", 183.920, 210.830], ["M9", 193.920, 190.830], ["M9", 193.920, 200.830], ["M9", 193.920, 210.830], ["M9", 183.920, 290.830], ["M9", 183.920, 300.830], ["M9", 183.920, 310.830], ["M9", 193.920, 290.830], ["M9", 193.920, 300.830], ["M9", 193.920, 310.830], ["M9", 183.920, 390.830], ["M9", 183.920, 400.830], ["M9", 183.920, 410.830], ["M9", 193.920, 390.830], ["M9", 193.920, 400.830], ["M9", 193.920, 410.830]]
sources.VSS = [["M9", 28.920, 90.830], ["M9", 28.920, 100.830], ["M9", 28.920, 110.830], ["M9", 38.920, 90.830], ["M9", 38.920, 100.830], ["M9", 38.920, 110.830], ["M9", 28.920, 190.830], ["M9", 28.920, 200.830], ["M9", 28.920, 210.830], ["M9", 38.920, 190.830], ["M9", 38.920, 200.830], ["M9", 38.920, 210.830], ["M9", 28.920, 290.830], ["M9", 28.920, 300.830], ["M9", 28.920, 310.830], ["M9", 38.920, 290.830], ["M9", 38.920, 300.830], ["M9", 38.920, 310.830], ["M9", 28.920, 390.830], ["M9", 28.920, 400.830], ["M9", 28.920, 410.830], ["M9", 38.920, 390.830], ["M9", 38.920, 400.830], ["M9", 38.920, 410.830], ["M9", 78.920, 40.830], ["M9", 78.920, 50.830], ["M9", 78.920, 60.830], ["M9", 88.920, 40.830], ["M9", 88.920, 50.830], ["M9", 88.920, 60.830], ["M9", 78.920, 140.830], ["M9", 78.920, 150.830], ["M9", 78.920, 160.830], ["M9", 88.920, 140.830], ["M9", 88.920, 150.830], ["M9", 88.920, 160.830], ["M9", 78.920, 240.830], ["M9", 78.920, 250.830], ["M9", 78.920, 260.830], ["M9", 88.920, 240.830], ["M9", 88.920, 250.830], ["M9", 88.920, 260.830], ["M9", 78.920, 340.830], ["M9", 78.920, 350.830], ["M9", 78.920, 360.830], ["M9", 88.920, 340.830], ["M9", 88.920, 350.830], ["M9", 88.920, 360.830], ["M9", 78.920, 440.830], ["M9", 78.920, 450.830], ["M9", 78.920, 460.830], ["M9", 88.920, 440.830], ["M9", 88.920, 450.830], ["M9", 88.920, 460.830], ["M9", 128.920, 90.830], ["M9", 128.920, 100.830], ["M9", 128.920, 110.830], ["M9", 138.920, 90.830], ["M9", 138.920, 100.830], ["M9", 138.920, 110.830], ["M9", 128.920, 190.830], ["M9", 128.920, 200.830], ["M9", 128.920, 210.830], ["M9", 138.920, 190.830], ["M9", 138.920, 200.830], ["M9", 138.920, 210.830], ["M9", 128.920, 290.830], ["M9", 128.920, 300.830], ["M9", 128.920, 310.830], ["M9", 138.920, 290.830], ["M9", 138.920, 300.830], ["M9", 138.920, 310.830], ["M9", 128.920, 390.830], ["M9", 128.920, 400.830], ["M9", 128.920, 410.830], ["M9", 138.920, 390.830], ["M9", 138.920, 400.830], ["M9", 138.920, 410.830], ["M9", 178.920, 40.830], ["M9", 178.920, 50.830], ["M9", 178.920, 60.830], ["M9", 188.920, 40.830], ["M9", 188.920, 50.830], ["M9", 188.920, 60.830], ["M9", 178.920, 140.830], ["M9", 178.920, 150.830], ["M9", 178.920, 160.830], ["M9", 188.920, 140.830], ["M9", 188.920, 150.830], ["M9", 188.920, 160.830], ["M9", 178.920, 240.830], ["M9", 178.920, 250.830], ["M9", 178.920, 260.830], ["M9", 188.920, 240.830], ["M9", 188.920, 250.830], ["M9", 188.920, 260.830], ["M9", 178.920, 340.830], ["M9", 178.920, 350.830], ["M9", 178.920, 360.830], ["M9", 188.920, 340.830], ["M9", 188.920, 350.830], ["M9", 188.920, 360.830], ["M9", 178.920, 440.830], ["M9", 178.920, 450.830], ["M9", 178.920, 460.830], ["M9", 188.920, 440.830], ["M9", 188.920, 450.830], ["M9", 188.920, 460.830]]
