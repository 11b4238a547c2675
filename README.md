# Sparse INT8 matrix engine

A four-tile structured-sparse INT8 matrix engine with its own PLL, for ASAP7 at 1.0 GHz. Each tile
holds 16 lanes that multiply bank-balanced N:16 sparse weights by INT8 activations into INT32 sums,
with eight SRAMs for weights, positions and masks, activations and accumulators. A north-south spine
carries the command sequencer, the multicast and response links, the register ring head and the PLL
control. Commands and results travel on 128-bit AXI4-Stream ports at the north edge. The tile is
hardened once and placed four times around the spine, and the PLL is a black box at the south-west
corner.

![Routed engine](doc/images/engine_routed.png)

The picture is the routed engine from its final GDS, built by the whole `make signoff` run of commit
800dc32 and drawn by `make doc-images`: the tiles' SRAMs (white columns) and cells, the spine between
them, the PLL at the south-west corner, and the hand-placed clock trunk, branch and delay cells in
red. Only the layers up to M5 are drawn. The routed tile is in `doc/images/tile_routed.png`, and the
placed views beside it.

## Status

The design is signed off. `make signoff` ran whole from an empty build on commit 800dc32 at 10
threads (record `runs/release_1.1.rst`, 38 minutes): SIGNOFF PASS for the tile, SIGNOFF PASS for
the engine, and every own check passing, flat timing over both levels included, and `make
checks-faults` saw every own check fail on its bad input. The pending list is empty. The commits after
800dc32 change the records, the documents and one fault target of the hand-off, and none of the
flow's inputs. `make handoff` on that
build wrote every hand-off view, and its read-backs of the constraints and of the engine's models
against sign-off passed, the models within 3 ps both ways at every port. Since release 1.0 each stream
input has a buffer under its pin (`runs/stream_inputs.rst`), the spine's core flip-flops are spliced
into the tiles' core scan chains so that no core chain is longer than 2,834 (`runs/scan_balance.rst`),
the bump list is generated from the grid (`runs/bump_list.rst`), the PLL's drop is judged at each via
stack on its supply pins (`runs/pll_drop.rst`), and the flat timing report classes paths by their
launching and capturing level (`runs/flat_boundaries.rst`). Release 1.1 stands on commit 5fc5510:
`signoff run --release` gave SIGNOFF PASS at both levels on the build of the whole run
(`runs/release_1.1.rst`). Release 1.0 stands on commit 5067ba6 (`runs/release_1.0.rst`).
The RTL is frozen at commit 733b776.

Open items and estimates:

- The SRAM views are typical only, and the PLL views are written from the requirements' figures
  with the bypass arc scaled by corner as a buffer chain, so every figure on a path through them is an
  estimate.
- Three engine mutants survive (28 of 30 and 19 of 20 caught, above the 85% and 70% bars); none can
  be told apart at the engine's ports within what the interface defines (`runs/engine_mutants.rst`).
- The PLL's supply drop is judged at each via stack on its pins by the router's drop analysis, which
  draws a macro's current along its pins where sign-off draws it at their centres
  (`runs/pll_drop.rst`).
- Release 1.0 was signed off with three VSS bump columns fed on the strap at the pad's edge; the
  generated list corrects them, and the top's VSS drop reads 1.14% where release 1.0 gave 1.12%.
- The engine's worst setup path is now a stream input (+25.8 ps at SS, +12.0 ps in the flat check,
  whose budget reference register differs from sign-off's), after hold repair at FF put six buffers
  behind the pin buffer.
- The flat timing report shows each class's worst path only, does not split classes by clock, and
  times SS and FF only; its refusal of an unclassified path is tested on the session's figures, not
  on a path that the timer classes wrongly. The spliced scan segments start 15 to 64 um from their tile pins, and their size (275) is a
  fixed figure of the placement script, which the chain bound in the scan check guards.
- Sign-off's design rule deck runs on a sample of windows (57 of 285 in the tile, 284 of 1,419 in the
  engine); four more draws of the tile passed on its unchanged layout and two more of the engine on
  its release 1.1 layout, but part of each die is still unchecked. The kit has no LVS deck, so the
  GDS's metal was traced to the cells' pins without device extraction.
- The RTL assertions in the skip controller and the writeback are guarded by a registered reset copy
  that has no reset of its own, so from a random start state they could judge before the first
  reset; the benches hold assertions off until the first reset ends.
- The scan stitching's clock trace (`flow/lib/scan.tcl`) stops at the first port on a clock net,
  output ports included, so the engine buffers its outputs before the chains are stitched.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | tile +50.7 ps, engine +25.8 ps, flat +12.0 ps | sign-off of each level; `make check-flat-timing` |
| hold at SS and FF, with OCV | slack >= 0 | tile +9.7 ps (FF), engine +31.9 ps (FF), +30.2 ps in shift, flat +9.7 ps (FF) | as above |
| scan shift at 100 MHz, shift mode | slack >= 0 | engine +5.27 ns setup at SS, flat +5.26 ns | as above |
| insertion delay, PLL output to every flop and SRAM | <= 600 ps | 424 to 459 ps at SS, flat | `make check-flat-timing` |
| skew over every flop and SRAM | <= 100 ps | 34.8 ps at SS, 38.3 ps at FF, flat | `make check-flat-timing` |
| PLL output to every tile clock pin | <= 220 ps | 174 ps at SS | `make pll-report` |
| AXI4-Stream and ring budgets | 450 ps, 4.0 ns | met in both modes at SS and FF | sign-off checks sdc and slack |
| static IR drop per rail | 2% (tile 0.5%, top 1.5%) | tile 0.37% VDD and 0.43% VSS, top 1.31% and 1.14%, sum 1.68% and 1.56% | sign-off ir |
| IR drop at the PLL supply pins | <= 1% | 0.20% VDD, 0.51% VSS at the worst of 30 via stacks a rail | `make check-pll-ir` |
| PLL keep-out | 5 um, no cells, no routing below M8 but its own nets | clean | `make check-pll-keepout` |
| tile utilization and outline | 53%, 1.3:1, long edge on the spine | 53.5%, 1.30:1, west edge; 27,195.8 um2 (goal 27,200) | `make check-tile-outline`, sign-off goals |
| engine outline | goal 139,000 um2 | 138,928 um2 | sign-off goals |
| channels between tiles | <= 12 um | 5.4 um, no rows | `make check-channels` |
| SLVT share | <= 35% of cells | 1.6% over 127,234 cells | `make check-slvt` |
| scan chains | every chain shifts | 14 chains, 25,641 flops, intact; longest core chain 2,834 (bound 2,850) | `make check-scan-tile check-scan-engine` |
| lane utilization, sustained workload | >= 90% | 97.8% (engine), 98.2% (tile) | bench run `workload` |
| cells | about 116,000 and 32 SRAMs | 127,234 placed, taps and fill aside (4 x 25,225 and 26,334), 32 SRAMs | `make check-slvt` |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines and branches at both levels; tile 100% and 100%, engine 28 of 30 and 19 of 20 | sign-off |
| power, sustained workload at TT | | tile 60.3 mW, engine 253.3 mW | sign-off power |

Every figure is from the whole run of commit 800dc32. The hand-off (`make handoff`) adds the engine's
abstract and timing models, stand-alone constraints, the flat timing report and the PLL report, and
`doc/integration.rst` is the chip team's reference for placing and timing the engine.

Sizes, clocking, grid and budgets are derived in `doc/plan.rst`, ports and registers are specified in
`doc/interface.rst`, and `doc/design_review.rst` lists the review findings with the test or run that
covers each. `runs/` holds the run table, a record of each run that decided something, and the
figures that sign-off holds the design to (`runs/signoff.csv`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, the design review, the integration notes, pictures |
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
    make handoff            # both levels' views, the engine abstract and models, stand-alone SDC, flat report
    make sim                # both benches in both simulators and the four-state check

`make ci` is what `.ci/run` calls. Builds go to `build/`, which may be a link to a cache folder.
