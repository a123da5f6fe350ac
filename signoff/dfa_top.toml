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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's chains are added in the layout, and functional mode holds scan_en low"

# bumps of the 222.072 x 473.040 um outline, from reports/bump_sources.txt of the pdn step
[power]
macro_mw.fakeram7_64x256 = 1.0
sources.VDD = [["M9", 33.536, 26.520], ["M9", 33.536, 36.520], ["M9", 33.536, 46.520], ["M9", 43.536, 26.520], ["M9", 43.536, 36.520], ["M9", 43.536, 46.520], ["M9", 33.536, 126.520], ["M9", 33.536, 136.520], ["M9", 33.536, 146.520], ["M9", 43.536, 126.520], ["M9", 43.536, 136.520], ["M9", 43.536, 146.520], ["M9", 33.536, 226.520], ["M9", 33.536, 236.520], ["M9", 33.536, 246.520], ["M9", 43.536, 226.520], ["M9", 43.536, 236.520], ["M9", 43.536, 246.520], ["M9", 33.536, 326.520], ["M9", 33.536, 336.520], ["M9", 33.536, 346.520], ["M9", 43.536, 326.520], ["M9", 43.536, 336.520], ["M9", 43.536, 346.520], ["M9", 33.536, 426.520], ["M9", 33.536, 436.520], ["M9", 33.536, 446.520], ["M9", 43.536, 426.520], ["M9", 43.536, 436.520], ["M9", 43.536, 446.520], ["M9", 83.536, 76.520], ["M9", 83.536, 86.520], ["M9", 83.536, 96.520], ["M9", 93.536, 76.520], ["M9", 93.536, 86.520], ["M9", 93.536, 96.520], ["M9", 83.536, 176.520], ["M9", 83.536, 186.520], ["M9", 83.536, 196.520], ["M9", 93.536, 176.520], ["M9", 93.536, 186.520], ["M9", 93.536, 196.520], ["M9", 83.536, 276.520], ["M9", 83.536, 286.520], ["M9", 83.536, 296.520], ["M9", 93.536, 276.520], ["M9", 93.536, 286.520], ["M9", 93.536, 296.520], ["M9", 83.536, 376.520], ["M9", 83.536, 386.520], ["M9", 83.536, 396.520], ["M9", 93.536, 376.520], ["M9", 93.536, 386.520], ["M9", 93.536, 396.520], ["M9", 133.536, 26.520], ["M9", 133.536, 36.520], ["M9", 133.536, 46.520], ["M9", 143.536, 26.520], ["M9", 143.536, 36.520], ["M9", 143.536, 46.520], ["M9", 133.536, 126.520], ["M9", 133.536, 136.520], ["M9", 133.536, 146.520], ["M9", 143.536, 126.520], ["M9", 143.536, 136.520], ["M9", 143.536, 146.520], ["M9", 133.536, 226.520], ["M9", 133.536, 236.520], ["M9", 133.536, 246.520], ["M9", 143.536, 226.520], ["M9", 143.536, 236.520], ["M9", 143.536, 246.520], ["M9", 133.536, 326.520], ["M9", 133.536, 336.520], ["M9", 133.536, 346.520], ["M9", 143.536, 326.520], ["M9", 143.536, 336.520], ["M9", 143.536, 346.520], ["M9", 133.536, 426.520], ["M9", 133.536, 436.520], ["M9", 133.536, 446.520], ["M9", 143.536, 426.520], ["M9", 143.536, 436.520], ["M9", 143.536, 446.520], ["M9", 183.536, 76.520], ["M9", 183.536, 86.520], ["M9", 183.536, 96.520], ["M9", 193.536, 76.520], ["M9", 193.536, 86.520], ["M9", 193.536, 96.520], ["M9", 183.536, 176.520], ["M9", 183.536, 186.520], ["M9", 183.536, 196.520], ["M9", 193.536, 176.520], ["M9", 193.536, 186.520], ["M9", 193.536, 196.520], ["M9", 183.536, 276.520], ["M9", 183.536, 286.520], ["M9", 183.536, 296.520], ["M9", 193.536, 276.520], ["M9", 193.536, 286.520], ["M9", 193.536, 296.520], ["M9", 183.536, 376.520], ["M9", 183.536, 386.520], ["M9", 183.536, 396.520], ["M9", 193.536, 376.520], ["M9", 193.536, 386.520], ["M9", 193.536, 396.520]]
sources.VSS = [["M9", 28.536, 76.520], ["M9", 28.536, 86.520], ["M9", 28.536, 96.520], ["M9", 38.536, 76.520], ["M9", 38.536, 86.520], ["M9", 38.536, 96.520], ["M9", 28.536, 176.520], ["M9", 28.536, 186.520], ["M9", 28.536, 196.520], ["M9", 38.536, 176.520], ["M9", 38.536, 186.520], ["M9", 38.536, 196.520], ["M9", 28.536, 276.520], ["M9", 28.536, 286.520], ["M9", 28.536, 296.520], ["M9", 38.536, 276.520], ["M9", 38.536, 286.520], ["M9", 38.536, 296.520], ["M9", 28.536, 376.520], ["M9", 28.536, 386.520], ["M9", 28.536, 396.520], ["M9", 38.536, 376.520], ["M9", 38.536, 386.520], ["M9", 38.536, 396.520], ["M9", 78.536, 26.520], ["M9", 78.536, 36.520], ["M9", 78.536, 46.520], ["M9", 88.536, 26.520], ["M9", 88.536, 36.520], ["M9", 88.536, 46.520], ["M9", 78.536, 126.520], ["M9", 78.536, 136.520], ["M9", 78.536, 146.520], ["M9", 88.536, 126.520], ["M9", 88.536, 136.520], ["M9", 88.536, 146.520], ["M9", 78.536, 226.520], ["M9", 78.536, 236.520], ["M9", 78.536, 246.520], ["M9", 88.536, 226.520], ["M9", 88.536, 236.520], ["M9", 88.536, 246.520], ["M9", 78.536, 326.520], ["M9", 78.536, 336.520], ["M9", 78.536, 346.520], ["M9", 88.536, 326.520], ["M9", 88.536, 336.520], ["M9", 88.536, 346.520], ["M9", 78.536, 426.520], ["M9", 78.536, 436.520], ["M9", 78.536, 446.520], ["M9", 88.536, 426.520], ["M9", 88.536, 436.520], ["M9", 88.536, 446.520], ["M9", 128.536, 76.520], ["M9", 128.536, 86.520], ["M9", 128.536, 96.520], ["M9", 138.536, 76.520], ["M9", 138.536, 86.520], ["M9", 138.536, 96.520], ["M9", 128.536, 176.520], ["M9", 128.536, 186.520], ["M9", 128.536, 196.520], ["M9", 138.536, 176.520], ["M9", 138.536, 186.520], ["M9", 138.536, 196.520], ["M9", 128.536, 276.520], ["M9", 128.536, 286.520], ["M9", 128.536, 296.520], ["M9", 138.536, 276.520], ["M9", 138.536, 286.520], ["M9", 138.536, 296.520], ["M9", 128.536, 376.520], ["M9", 128.536, 386.520], ["M9", 128.536, 396.520], ["M9", 138.536, 376.520], ["M9", 138.536, 386.520], ["M9", 138.536, 396.520], ["M9", 178.536, 26.520], ["M9", 178.536, 36.520], ["M9", 178.536, 46.520], ["M9", 188.536, 26.520], ["M9", 188.536, 36.520], ["M9", 188.536, 46.520], ["M9", 178.536, 126.520], ["M9", 178.536, 136.520], ["M9", 178.536, 146.520], ["M9", 188.536, 126.520], ["M9", 188.536, 136.520], ["M9", 188.536, 146.520], ["M9", 178.536, 226.520], ["M9", 178.536, 236.520], ["M9", 178.536, 246.520], ["M9", 188.536, 226.520], ["M9", 188.536, 236.520], ["M9", 188.536, 246.520], ["M9", 178.536, 326.520], ["M9", 178.536, 336.520], ["M9", 178.536, 346.520], ["M9", 188.536, 326.520], ["M9", 188.536, 336.520], ["M9", 188.536, 346.520], ["M9", 178.536, 426.520], ["M9", 178.536, 436.520], ["M9", 178.536, 446.520], ["M9", 188.536, 426.520], ["M9", 188.536, 436.520], ["M9", 188.536, 446.520]]
