# Sparse INT8 matrix engine

A four-tile structured-sparse INT8 matrix engine with its own PLL, for ASAP7 at 1.0 GHz. Each tile
holds 16 lanes that multiply bank-balanced N:16 sparse weights by INT8 activations into INT32 sums,
with eight SRAMs for weights, positions and masks, activations and accumulators. A north-south spine
carries the command sequencer, the multicast and response links, the register ring head and the PLL
control. Commands and results travel on 128-bit AXI4-Stream ports at the north edge. The tile is
hardened once and placed four times around the spine, and the PLL is a black box at the south-west
corner.

![Placed engine](doc/images/engine_placed.png)

The picture is the placed engine of commit 0e78902, made by `make doc-images`, with the tiles drawn as
their abstracts. The placed tile is in `doc/images/tile_placed.png`.

## Status

Both levels are routed to GDS. The whole sign-off run gives SIGNOFF PASS for the tile and
SIGNOFF PASS for the engine, on commit 0e78902. The design is not signed off: flat timing across
both levels misses hold at FF by 4.0 ps on the ring inputs, which `signoff/pending` lists with its
cause. The PLL views are written from the requirements' figures, and the SRAM and PLL timing views are
typical only, so every figure on a path that touches them is an estimate. The RTL is frozen at commit
733b776; later RTL changes need a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | tile +51.0 ps, engine +41.8 ps, flat +33.8 ps | sign-off of each level; `make check-flat-timing` |
| hold at SS and FF, with OCV | slack >= 0 | tile +9.1 ps (FF), engine +31.4 ps (FF), +12.5 ps in shift, flat -4.0 ps at FF (miss) | as above |
| scan shift at 100 MHz, shift mode | slack >= 0 | tile +5.66 ns setup, engine +5.28 ns setup | sign-off of each level |
| insertion delay, PLL output to every flop and SRAM | <= 600 ps | 395 to 440 ps at SS, flat | `make check-flat-timing` |
| skew over every flop and SRAM | <= 100 ps | 44.6 ps at SS, 40.6 ps at FF, flat | `make check-flat-timing` |
| PLL output to every tile clock pin | <= 220 ps | 152 ps at SS | runs/engine_clock_tree.rst |
| tile tree from its clock pin | <= 330 ps | 237 ps mean, 22 ps skew at SS | tile sign-off |
| AXI4-Stream and ring budgets | 450 ps, 4.0 ns | met in both modes at SS and FF | sign-off checks sdc and slack |
| static IR drop per rail | 2% (tile 0.5%, top 1.5%) | tile 0.44%, top 1.30% VDD and 1.12% VSS, sum 1.68% | sign-off ir; `make check-pll-ir` |
| IR drop at the PLL supply pins | <= 1% | 0.19% VDD, 0.30% VSS | `make check-pll-ir` |
| PLL keep-out | 5 um, no cells, no routing below M8 but its own nets | clean | `make check-pll-keepout` |
| tile utilization and outline | 53%, 1.3:1, long edge on the spine | 53.3%, 1.30:1, west edge | `make check-tile-outline` |
| channels between tiles | <= 12 um | 5.4 um, no rows | `make check-channels` |
| SLVT share | <= 35% of cells | 2.0% overall (tile 2.4%, spine 0.5%) | `make check-slvt` |
| scan chains | every chain shifts | 14 chains, 25,641 flops, intact | `make check-scan-tile check-scan-engine` |
| lane utilization, sustained workload | >= 90% | 97.8% (engine), 98.2% (tile) | bench run `workload` |
| cells | about 116,000 and 32 SRAMs | 125,457 placed, taps and fill aside (4 x 24,921 and 25,773), 32 SRAMs | `make check-slvt` |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines and branches at both levels; tile 30 of 30 and 20 of 20, engine 28 of 30 and 19 of 20 | sign-off |

Sizes, clocking, grid and budgets are derived in `doc/plan.rst`, ports and registers are specified in
`doc/interface.rst`, and `doc/design_review.rst` lists the review findings with the test or run that
covers each. `runs/` holds the run table, a record of each run that decided something, and the
figures that sign-off holds the design to (`runs/signoff.csv`).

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
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/`, `designs/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the run table and records |

## Building and testing

The tools are those listed in `tools/README.rst`, the open tools of the ASAP7 flow, and the sign-off
command `signoff`, which the project needs for its checks and for CI.

    make ci                 # the test command: model tests, sign-off function checks, flows, early checks
    make tile engine        # both levels to GDS
    make signoff            # every level from a clean build, the sign-off command and the own checks
    make handoff            # GDS, LEF, Liberty, netlists, SPEF and SDC for integration
    make sim                # both benches in both simulators and the four-state check

`make ci` is what `.ci/run` calls. Builds go to `build/`, which may be a link to a cache folder.
