include = "signoff/dfa_group.limits.toml"
design = "designs/dfa_group.json"

[files]
synth = "build/dfa_group/1_synth.v"
odb = "build/dfa_group/6_final.odb"
gds = "build/dfa_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfa_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfa_group_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the bench instantiates the whole top, so the top's offset buffers need their model here too
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

# partition ports, registered on both sides of a top wire of up to 150 um
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and functional mode holds scan_en low"
