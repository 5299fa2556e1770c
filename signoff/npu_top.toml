include = "signoff/npu_top.limits.toml"
design = "designs/npu_top.json"

[[macro]]
name = "fakeram7_256x32"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[[macro]]
name = "npu_tile"
lef = "build/npu_tile/abstract/npu_tile.lef"
gds = "build/npu_tile/final/npu_tile.gds"
lib = { slow = "build/npu_tile/abstract/npu_tile_slow.lib", typical = "build/npu_tile/abstract/npu_tile_typical.lib", fast = "build/npu_tile/abstract/npu_tile_fast.lib" }
