include = "signoff/tile.limits.toml"
design = "designs/tile_sum_overflow.json"

[files]
synth = "build/sum_overflow/tile_synth/synth.v"
def = "build/sum_overflow/tile/final.def"
gds = "build/sum_overflow/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tile_id"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement; the spare cells that the change leaves unused (spare_*) have no RTL counterpart, and with their data inputs tied and their outputs reaching only scan inputs they are inert while scan_en is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.bad_command_q", "u_ring.busy_q", "u_ring.run_rejected_q", "u_ring.sum_overflow_q"]
reason = "status bits of the core domain, each read by the ring node through a two-stage synchroniser of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.clear_q"]
reason = "clear requests written from the ring, each taken into the core domain through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_q", "unit_rst_n", "rst_n"]
to = ["u_ring.u_status_reset.stage1_q"]
reason = "the core reset state, which the ring node reports, crosses through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the tile's two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through the ring's two-stage reset synchroniser"

[[crossing]]
scheme = "static"
from = ["tile_id"]
to = ["u_ring.id_q", "tile_id_q"]
reason = "tile_id is tied at the top and never changes while the ring reads it"

[[coverage.exclude]]
module = "skip_controller"
text = ["default: begin"]
reason = "the state register holds only the six named states from reset on, so the other two codes are never reached"

# metal-only change on the base of release 1.3
# a renamed spare flip-flop reads as one clock sink removed and one added at the same pin and place
[frozen]
start = "build/tile/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "spare_g01_ff0", "spare_g03_ff0", "spare_g05_ff0", "spare_g06_ff0", "spare_g08_ff0", "spare_g00_rff0",
  "spare_sync_c2r_stage1", "spare_sync_c2r_stage2", "spare_sync_r2c_stage1", "spare_sync_r2c_stage2",
  "u_writeback.wrapped_q[0]$_DFF_P_", "u_writeback.wrapped_q[1]$_DFF_P_", "u_writeback.wrapped_q[2]$_DFF_P_",
  "u_writeback.wrapped_q[3]$_DFF_P_", "u_ring.sum_overflow_q$_DFF_P_", "u_ring.clear_q[2]$_DFFE_PP_",
  "u_ring.u_status_overflow.stage1_q$_DFF_P_", "u_ring.u_status_overflow.stage2_q$_DFF_P_",
  "u_ring.u_clear_overflow.stage1_q$_DFF_P_", "u_ring.u_clear_overflow.stage2_q$_DFF_P_",
]
reason = "the change takes ten spare flip-flops and renames each after the register of the changed RTL that it implements, and the clock tree check pairs sinks by name"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch's 45 cells are renamed spares, each counted once removed and once added
[[goal]]
figure = "cells_added"
min = 45
max = 45

[[goal]]
figure = "cells_removed"
min = 45
max = 45

# power, at TT on the workload run
[[goal]]
figure = "power_mw"
max = 49.5
