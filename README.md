# Sparse INT8 matrix engine

A four-tile structured-sparse INT8 matrix engine with its own PLL, for ASAP7 at 1.0 GHz. Each tile
holds 16 lanes that multiply bank-balanced N:16 sparse weights by INT8 activations into INT32 sums,
with eight SRAMs for weights, positions and masks, activations and accumulators. A north-south spine
carries the command sequencer, multicast and response links, the register ring head and the PLL
control. Commands and results travel on 128-bit AXI4-Stream ports at the north edge. The tile is
hardened once and placed four times around the spine, and the PLL is a black box at the south-west
corner.

![Placed engine](doc/images/engine_placed.png)

The picture is the placed engine of commit 0e4980b, made by `make doc-images`. The tiles are drawn
as their abstracts. The placed tile is in `doc/images/tile_placed.png`.

## Status

Both levels are synthesized at full size and placed on their floorplans. Nothing is signed off yet:
clock trees, routing, GDS and the whole sign-off run are still to come, and every figure below is from
placement with ideal clocks unless it says otherwise.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +43 ps, engine +91 ps (placement, ideal clocks) | runs/engine_reset_path.rst, 0e4980b |
| hold, SS and FF | >= 0 | tile +9 ps, engine +54 ps at SS (placement); FF not run | runs/engine_reset_path.rst, 0e4980b |
| lane utilization, sustained workload | >= 90% | 97.8% (engine bench on the RTL) | engine bench `workload`, 0e4980b |
| tile utilization | 53% | 52.2% | runs/engine_reset_path.rst, 0e4980b |
| tile aspect, long edge on the spine | 1.3:1 | 1.31:1, west edge (139.97 x 183.60 um core) | runs/tile_placement.rst, 3ede2b9 |
| channels between tiles | <= 12 um | 5.4 um | engine floorplan, 3ede2b9 |
| SLVT share | <= 35% of cells | tile 3.3%, spine 1.0% (synthesis) | runs/first_synthesis.rst, 0e4980b |
| insertion delay, skew | <= 600 ps, <= 100 ps | not built | |
| static IR drop | 2% per rail, 1% at the PLL | not run | |
| AXI4-Stream, ring budgets | 450 ps, 4.0 ns | in the constraints; judged at placement only | |
| tile cells | about 26,000 (estimate) | 20,361 synthesized, 22,380 placed | runs/first_synthesis.rst |
| spine cells | about 12,000 (estimate) | 16,404 synthesized | runs/first_synthesis.rst |

Open items are listed in `signoff/pending` once a whole sign-off run has been made.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `tile/`, `engine/` (spine, top and the PLL stub) |
| `model/` | bit-exact reference model and the case generator |
| `tb/`, `tests/` | self-checking benches, model tests, generated cases, the four-state check |
| `sim/models/` | simulation models of the SRAMs, the clock gate cell and the PLL |
| `views/pll/` | the PLL's LEF and Liberty views |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts: `lib/` shared procedures, `tile/`, `engine/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configuration and the locked limits |
| `runs/` | the run table and records |

## Building and testing

The tools are those named in `tools/README.rst`, the open tools of the ASAP7 flow, and the sign-off
command `signoff`, which the project needs for its checks and for CI.

    make ci                 # the test command: model tests, sign-off function checks, flows, early checks
    make tile engine        # both levels through placement
    make sim                # both benches in both simulators and the four-state check
    make doc-images         # the layout pictures

`make ci` is what `.ci/run` calls. Builds go to `build/`, which may be a link to a cache folder.
