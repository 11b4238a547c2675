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
4466483 and drawn by `make doc-images`: the tiles' SRAMs (white columns) and cells, the spine between
them, the PLL at the south-west corner, the hand-placed clock trunk, branch and delay cells in red and
the spine's spare cell groups in magenta. Only the layers up to M5 are drawn. The routed tile, with its
spare groups marked, is in `doc/images/tile_routed.png`, and the placed views beside it, which do not
mark the spares.

## Status

The design is signed off at release 1.3, which puts spare cells into the base layers of both levels
and keeps that base for metal-only changes. `make signoff` ran whole from an empty build on a clean
checkout of commit 4466483 at 10 threads (record `runs/release_1.3.rst`, 45 minutes): SIGNOFF PASS for the tile,
SIGNOFF PASS for the engine, every own check passing, and `make checks-faults` saw every own check
fail on its bad input. The pending list is empty.

Each tile carries 480 spare cells in 30 groups and the spine 477 in 33, fixed before placement, with
one tie-low cell a group and outputs open (the plan's section "Spare cells"). The tile's ten
writeback groups stand every 18 um along the link strip beside the accumulate adders, and a group
with ring-domain flip-flops, extra NOR cells and two spare synchronizers stands at the ring node and
at the ring head. Every standard cell lies within 22.9 um of a spare of each gate kind. The spare
flip-flops are stitched into the chains, which hold at most 2,850 core flip-flops as before.
`make check-spares` checks counts, ties, open outputs, fixed placement, the synchronizers' place off
the chains and the reach. Each level's netlist as it entered layout is committed as its base netlist
(`base/`), both layouts are built from it, and digests of each level's base layers, taken over their
geometry, are committed beside it. The whole run rebuilt both levels from a clean checkout, and its
base layers equal the committed digests at both levels (`make check-base-digest`). The metal-only
change stage (`make tile-metal-eco`) was tried once, on a scratch copy of the tile's base, with the
planned sticky overflow bit of release 1.4: 40 spares served it, sign-off's rtl check against the
changed RTL and its frozen check of the base layers, ports, pins, pin order, outline and clock tree
passed, and its worst new path at SS has +54.4 ps (`runs/metal_eco_trial.rst`). That RTL change is not
part of this release.

The stream inputs are now padded to their own hold need after the clock tree and in the routed round,
so the engine's worst setup path is no longer a stream input: setup +65.4 ps at SS (+39.5 ps in
release 1.2) and +62.7 ps flat (+25.4 ps), with stream input hold at +7.7 ps in the shift mode at FF
(`runs/stream_input_hold.rst`). The tile draws 43.96 mW and the engine 187.8 mW at TT, within the
goals of 49.5 mW and 210 mW.

`make handoff` on the build of the whole run wrote every hand-off view, and its read-backs of the
constraints and of the engine's models passed; the models are within 3 ps of the engine's timing both
ways at every compared port, inputs against each port's own worst paths. Release 1.3 stands on the
commit that first carries this README, 91e3f3b. A second whole `make signoff` of 91e3f3b from an empty
build on a new build host gave the same verdicts, own check lines and recorded figures, and its base
layers equal the committed digests; on that build, `make handoff` passed its read-backs and
`signoff run --release` gave SIGNOFF PASS for the tile and for the engine (`runs/release_1.3.rst`,
section "Release runs"). The commits between 4466483 and
91e3f3b change the records, the documents, the pictures and the model read-back only. Release 1.2 stands on commit eaa87d3
(`runs/release_1.2.rst`), release 1.1 on commit 5fc5510 and release 1.0 on commit 5067ba6. The RTL,
frozen at commit 733b776, was changed for the power recovery of release 1.2 alone.

Open items and estimates:

- The core spare flip-flops are six a tile and one in the spine, in the writeback groups and at the
  ring head only, not in every group as first planned, because the nine core chains hold 25,650
  flip-flops at their bound of 2,850 and release 1.2 already had 25,621. The trial used five of a
  tile's six and both of its spare synchronizers, so a second change of that size would not fit.
- The metal-only trial wrote its patch by hand and relies on sign-off's rtl check to prove it; the
  mapper assigns spares by wire length, and the patch's pairing had to be checked against the new
  base by hand. No bench reads the trial's `STATUS` bit 4 or writes `CLEAR` bit 2, and the trial's
  result was not run through the function checks, the drop or power analysis, or the engine.
- The base digests cover the base layers hierarchically: the same geometry written flat, or a change
  in the kit's cell layouts, would read as a difference. The SRAMs and the PLL are empty in the GDS,
  so only their names and places are digested. The rebuild was compared with this machine's tools
  only, at 10 threads, on two build hosts in turn.
- `make check-base-netlist` holds the base netlists to this checkout's synthesis, so it will fail by
  design once the RTL moves on to a metal-only change, and the engine's base netlist follows the
  tile's timing views.
- Hold repair in the engine buffers the link between the two stages of each spare synchronizer,
  which would add to the settling time of a crossing built from them.
- The engine's hold margin in the shift mode at FF is +7.7 ps, at a stream input
  (`s_axis_tdata[77]`), whose padding is sized to its need with a 10 ps margin that sign-off's
  extraction takes part of.
- The SRAM views are typical only, and the PLL views are written from the requirements' figures
  with the bypass arc scaled by corner as a buffer chain, so every figure on a path through them is an
  estimate. 14.7 mW of release 1.2's tile power saving is at the SRAM clock pins and rests on the SRAM
  views, which charge every clock edge.
- Four mutants survive: the tile's 14 (29 of 30 and 20 of 20 caught) and the engine's 9, 14 and 98
  (28 of 30 and 19 of 20), above the 85% and 70% bars. None can be told apart at the ports within
  what the interface defines (`runs/mutants_release_1.2.rst`, `runs/engine_mutants.rst`).
- Scratch copies of the RTL showed two changes that no bench run sees: a lane's gate enables without
  their reset term, and the lane array's valid bits without their reset (`runs/mutants_release_1.2.rst`).
- The locked engine bench sends the first beat after a core reset twice when the step before the
  reset is a ring read or a wait. The engine's `reset_run` case times its resets to stay clear of it.
- At N = 16 a vector never stalls, so the tile's `stall` run stalls in mid-block at N = 2 and 4 only.
- Flat skew over every flip-flop and SRAM pin is 56.3 ps at SS (50.0 ps in release 1.2), with the
  latest sinks among the loader's registers. The placed pictures do not mark the spares, because the
  router's picture command cannot highlight cells outside its GUI.
- The PLL's supply drop is judged at each via stack on its pins by the project's own analysis
  (`runs/pll_drop.rst`).
- The flat timing report shows each class's worst path only, does not split classes by clock, and
  times SS and FF only. The spliced scan segments start 26 to 77 um from their tile pins, and their
  size (272) is a fixed figure of the placement script, which the chain bound in the scan check
  guards. The longest core chains are at the bound (2,850).
- Sign-off's design rule deck runs on a sample of windows (57 of 285 in the tile, 284 of 1,419 in the
  engine), so part of each die is unchecked. The kit has no LVS deck, so the GDS's metal was traced
  to the cells' pins without device extraction.
- The RTL assertions in the skip controller and the writeback are guarded by a registered reset copy
  that has no reset of its own; the benches hold assertions off until the first reset ends. The scan
  stitching's clock trace stops at the first port on a clock net, so the engine buffers its outputs
  before the chains are stitched, and the spare insertion names the PLL output's port for the same
  reason.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | tile +63.2 ps, engine +65.4 ps, flat +62.7 ps | sign-off of each level; `make check-flat-timing` |
| hold at SS and FF, with OCV | slack >= 0 | tile +9.9 ps (FF), engine +32.4 ps (FF), +7.7 ps in shift, flat +9.5 ps (FF) | as above |
| scan shift at 100 MHz, shift mode | slack >= 0 | engine +5.24 ns setup at SS, flat +5.23 ns | as above |
| insertion delay, PLL output to every flop and SRAM | <= 600 ps | 401 to 457 ps at SS, flat, 32 SRAM pins among 25,716 sinks | `make check-flat-timing` |
| skew over every flop and SRAM | <= 100 ps | 56.3 ps at SS, 33.8 ps at FF, flat | `make check-flat-timing` |
| clock gate enables | slack >= 0 | 224 gates, setup +168.6 ps at SS, hold +51.3 ps at FF, flat | `make check-flat-timing` |
| PLL output to every tile clock pin | <= 220 ps | 174 ps at SS | `make pll-report` |
| AXI4-Stream and ring budgets | 450 ps, 4.0 ns | met in both modes at SS and FF | sign-off checks sdc and slack |
| static IR drop per rail | 2% (tile 0.5%, top 1.5%) | tile 0.34% VDD and 0.40% VSS, top 0.95% and 0.83%, sum 1.30% and 1.23% | sign-off ir |
| IR drop at the PLL supply pins | <= 1% | 0.20% VDD, 0.50% VSS at the worst of 30 via stacks a rail | `make check-pll-ir` |
| PLL keep-out | 5 um, no cells, no routing below M8 but its own nets | clean, no spare in it | `make check-pll-keepout` |
| tile utilization and outline | 53%, 1.3:1, long edge on the spine | 53.6%, 1.30:1, west edge; 27,196 um2 (goal 27,200) | `make check-tile-outline`, sign-off goals |
| engine outline | goal 139,000 um2 | 138,928 um2 | sign-off goals |
| channels between tiles | <= 12 um | 5.4 um, no rows, no spares | `make check-channels` |
| SLVT share | <= 35% of cells | 2.9% over 127,491 cells | `make check-slvt` |
| scan chains | every chain shifts, core chains <= 2,850 flops | 14 chains, 25,804 flops, intact; longest core chains 2,850 | `make check-scan-tile check-scan-engine` |
| spare cells | groups as planned, inputs tied, outputs open, fixed, synchronizers off the chains, reach <= 24 um | tile 480 in 30 groups, spine 477 in 33; worst reach 22.4 um (tile) and 22.9 um (spine) | `make check-spares` |
| base of release 1.3 | rebuild equals the committed base netlists and base-layer digests | both levels equal, from a clean checkout | `make check-base-netlist check-base-digest` |
| lane utilization, sustained workload | >= 90% | 97.8% (engine), 98.2% (tile) | bench run `workload` |
| cells | about 116,000 and 32 SRAMs | 127,491 placed, taps and fill aside (4 x 25,246 and 26,507), 32 SRAMs | `make check-slvt` |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines and branches at both levels; tile 29 of 30 and 20 of 20, engine 28 of 30 and 19 of 20 | sign-off |
| power, sustained workload at TT | tile <= 49.5 mW, engine <= 210 mW | tile 43.96 mW, engine 187.8 mW | sign-off power and goals |

Every figure is from the whole run of commit 4466483. The hand-off (`make handoff`) adds the engine's
abstract and timing models, stand-alone constraints, the flat timing report and the PLL report, and
`doc/integration.rst` is the chip team's reference for placing and timing the engine.

Sizes, clocking, grid, budgets, the power recovery and the spare cells are derived in `doc/plan.rst`,
ports and registers are specified in `doc/interface.rst`, and `doc/design_review.rst` lists the review
findings with the test or run that covers each. `runs/` holds the run table, a record of each run that
decided something, and the figures that sign-off holds the design to (`runs/signoff.csv`).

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
| `signoff/`, `designs/` | sign-off configuration, the locked limits and the open items; the spare plan (`designs/spares.json`) |
| `base/` | the base netlists and base-layer digests of the current release, generated and committed |
| `runs/` | the run table and records |

## Building and testing

The tools are those listed in `tools/README.rst`, the open tools of the ASAP7 flow, and the sign-off
command `signoff`, which the project needs for its checks and for CI.

    make ci                 # the test command: model tests, sign-off function checks, flows, early checks
    make tile engine        # both levels to GDS
    make signoff            # every level from a clean build, the sign-off command and the own checks
    make handoff            # both levels' views, the engine abstract and models, stand-alone SDC, flat report
    make sim                # both benches in both simulators and the four-state check
    make tile-metal-eco ECO_PATCH=FILE   # a gate-level patch on the spares of the routed tile (runs/metal_eco_trial.rst)

`make ci` is what `.ci/run` calls. Builds go to `build/`, which may be a link to a cache folder.
