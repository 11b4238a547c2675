include = "signoff/engine.limits.toml"
design = "designs/engine.json"
patience = 3

[files]
synth = "build/engine/synth.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "pll"
lef = "views/pll/pll.lef"
lib = { slow = "views/pll/pll_ss.lib", typical = "views/pll/pll_tt.lib", fast = "views/pll/pll_ff.lib" }
model = ["sim/models/pll_model_ctrl.sv", "sim/models/pll.sv"]

[[macro]]
name = "tile"
lef = "build/tile/views/tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/tile_ss.lib", typical = "build/tile/views/tile_tt.lib", fast = "build/tile/views/tile_ff.lib" }

[[timing.analog_port]]
name = ["clk_ref"]
reason = "the PLL reference goes straight from its port to the PLL's own input, and is a clock only in shift mode"

[[timing.port]]
name = "ring_in_ready"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "axis_rst_n"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement"
