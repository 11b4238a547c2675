include = "signoff/tile_1200mhz.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/base.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func_1200mhz.sdc"]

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
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "rsp_*"
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tile_id"
input_ns = [0.0, 0.415]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement; the spare cells (spare_*) are placed with the floorplan and have no RTL counterpart, and with their data inputs tied and their outputs reaching only scan inputs they are inert while scan_en is 0"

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

# the workload run at the speed grade's period, which the bench takes for its clock
[power]
workload = "test=workload +period_ns=0.833"
