include = "signoff/npu_tile.limits.toml"
design = "designs/npu_tile.json"

[[macro]]
name = "fakeram7_256x32"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[files]
synth = "build/npu_tile/1_synth.v"
odb = "build/npu_tile/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/npu_tile/func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/npu_tile/shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/npu_tile/capture.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/npu_tile/mbist.sdc"]

[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
input_ns = [0.02, 0.298]
output_ns = [0.0, 0.298]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 2.8]
output_ns = [0.0, 2.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"
