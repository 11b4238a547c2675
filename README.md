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
50cde71 and drawn by `make doc-images`: the tiles' SRAMs (white columns) and cells, the spine between
them, the PLL at the south-west corner, and the hand-placed clock trunk, branch and delay cells in
red. Only the layers up to M5 are drawn. The routed tile is in `doc/images/tile_routed.png`, and the
placed views beside it.

## Status

The design is signed off at release 1.2, which recovers power. `make signoff` ran whole from an empty
build on commit 50cde71 at 10 threads (record `runs/release_1.2.rst`, 45 minutes): SIGNOFF PASS for
the tile, SIGNOFF PASS for the engine, every own check passing, flat timing over both levels
included, and `make checks-faults` saw every own check fail on its bad input. The pending list is
empty. The tile draws 44.1 mW and the engine 188.4 mW at TT on the unchanged workload runs, within
the specification's goals of 49.5 mW and 210 mW, where release 1.1 drew 60.3 mW and 253.3 mW
(`runs/power_release_1.2.rst`). Each SRAM is clocked through a gate of its own, the activation bank
is read once a block, and the registers that were clocked without new data are gated (the plan's
section "Power recovery"). Of the tile's 16.2 mW saving, 14.7 mW is at the SRAM clock pins and rests
on the kit's SRAM views, which charge every clock edge. A compiled SRAM's view usually charges little
for an edge with the chip enable low, so with such a view that part of the saving would be smaller,
while the 1.6 mW saved in the registers, clock tree and logic would stand.

`make handoff` on that build wrote every hand-off view, and its read-backs of the constraints and of
the engine's models passed. The models are within 3 ps of the engine's timing both ways at every
compared port: setup at the inputs and both checks at the outputs against sign-off, and hold at all
131 stream and 9 ring inputs against each port's own worst hold path on the routed engine
(`runs/stream_input_paths.rst`). Release 1.2 stands on commit eaa87d3: `signoff run --release` gave
SIGNOFF PASS at both levels at that commit on the build of the whole run, and CI passed on it
(`runs/release_1.2.rst`). The commits between 50cde71 and it change the records, the documents and
the pictures only. Release 1.1 stands on commit 5fc5510 (`runs/release_1.1.rst`) and release 1.0 on commit 5067ba6
(`runs/release_1.0.rst`). The RTL, frozen at commit 733b776, was changed for the power recovery alone.

Open items and estimates:

- The SRAM views are typical only, and the PLL views are written from the requirements' figures
  with the bypass arc scaled by corner as a buffer chain, so every figure on a path through them is an
  estimate. The power saving at the SRAM clock pins rests on the SRAM views, as said above.
- Four mutants survive: the tile's 14 (29 of 30 and 20 of 20 caught) and the engine's 9, 14 and 98
  (28 of 30 and 19 of 20), above the 85% and 70% bars. None can be told apart at the ports within
  what the interface defines (`runs/mutants_release_1.2.rst`, `runs/engine_mutants.rst`).
- Scratch copies of the RTL showed two changes that no bench run sees: a lane's gate enables without
  their reset term, and the lane array's valid bits without their reset. The first only adds or
  drops clock edges on registers whose value the zero flag masks. The second is masked because no
  step issues during reset, so the valid bits drain within five cycles; a core reset shorter than
  that was not tried.
- The locked engine bench sends the first beat after a core reset twice when the step before the
  reset is a ring read or a wait. The engine's `reset_run` case times its resets from a short drain to
  stay clear of it.
- At N = 16 a vector never stalls (16 steps meet both minimum pitches), so the tile's `stall` run
  stalls in mid-block at N = 2 and 4 and runs N = 16 without stalls.
- The SRAM clock gates are tapped off the tree where each SRAM pin's estimated arrival is nearest the
  registers' mean. Flat, the SRAM pins lie 429 to 474 ps at SS, and the latest sinks are now gated
  hold registers (skew 50.0 ps, 34.8 ps in release 1.1). The tile's VDD drop rose to 0.456% of its
  0.5% share (0.37% in release 1.1), with its peak at the tree buffer that feeds two of the taps'
  buffers, which stand beside it.
- The weight and position banks' hold registers are clocked in the cycle after each read although
  no unit uses the held word (tile survivor 14).
- The PLL's supply drop is judged at each via stack on its pins by the router's drop analysis, which
  draws a macro's current along its pins where sign-off draws it at their centres
  (`runs/pll_drop.rst`).
- The engine's worst setup path is a stream input (+39.5 ps at SS, +25.4 ps in the flat check,
  whose budget reference register differs from sign-off's). Hold repair puts more padding behind the
  pin buffers than hold needs: on the worst path of release 1.1, 93 ps at FF where 36 ps would meet
  hold (`runs/stream_input_paths.rst`). The flow now pads each stream input to its own need with 10 ps of
  margin and keeps the generic repair off it, and sign-off's timing check then read setup +66.1 ps and hold
  +9.3 ps in the shift mode at FF (`runs/stream_input_hold.rst`, not yet a release).
- The flat timing report shows each class's worst path only, does not split classes by clock, and
  times SS and FF only; its refusal of an unclassified path is tested on the session's figures, not
  on a path that the timer classes wrongly. The spliced scan segments start 15 to 64 um from their
  tile pins, and their size (275) is a fixed figure of the placement script, which the chain bound in
  the scan check guards. The longest core chains are now at the bound (2,850).
- Sign-off's design rule deck runs on a sample of windows (57 of 285 in the tile, 284 of 1,419 in the
  engine); four more draws of the tile and three of the engine passed on the release 1.2 layouts, but
  part of each die is still unchecked. The kit has no LVS deck, so the GDS's metal was traced to the
  cells' pins without device extraction.
- The RTL assertions in the skip controller and the writeback are guarded by a registered reset copy
  that has no reset of its own, so from a random start state they could judge before the first
  reset; the benches hold assertions off until the first reset ends.
- The scan stitching's clock trace (`flow/lib/scan.tcl`) stops at the first port on a clock net,
  output ports included, so the engine buffers its outputs before the chains are stitched.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | tile +53.9 ps, engine +39.5 ps, flat +25.4 ps | sign-off of each level; `make check-flat-timing` |
| hold at SS and FF, with OCV | slack >= 0 | tile +9.3 ps (FF), engine +30.4 ps (FF), +24.5 ps in shift, flat +9.9 ps (FF) | as above |
| scan shift at 100 MHz, shift mode | slack >= 0 | engine +5.30 ns setup at SS, flat +5.29 ns | as above |
| insertion delay, PLL output to every flop and SRAM | <= 600 ps | 429 to 479 ps at SS, flat, 32 SRAM pins among 25,681 sinks | `make check-flat-timing` |
| skew over every flop and SRAM | <= 100 ps | 50.0 ps at SS, 41.1 ps at FF, flat | `make check-flat-timing` |
| clock gate enables | slack >= 0 | 224 gates, setup +210.3 ps at SS, hold +49.0 ps at FF, flat | `make check-flat-timing` |
| PLL output to every tile clock pin | <= 220 ps | 181 ps at SS | `make pll-report` |
| AXI4-Stream and ring budgets | 450 ps, 4.0 ns | met in both modes at SS and FF | sign-off checks sdc and slack |
| static IR drop per rail | 2% (tile 0.5%, top 1.5%) | tile 0.46% VDD and 0.40% VSS, top 0.96% and 0.83%, sum 1.41% and 1.23% | sign-off ir |
| IR drop at the PLL supply pins | <= 1% | 0.20% VDD, 0.50% VSS at the worst of 30 via stacks a rail | `make check-pll-ir` |
| PLL keep-out | 5 um, no cells, no routing below M8 but its own nets | clean | `make check-pll-keepout` |
| tile utilization and outline | 53%, 1.3:1, long edge on the spine | 53.4%, 1.30:1, west edge; 27,196 um2 (goal 27,200) | `make check-tile-outline`, sign-off goals |
| engine outline | goal 139,000 um2 | 138,928 um2 | sign-off goals |
| channels between tiles | <= 12 um | 5.4 um, no rows | `make check-channels` |
| SLVT share | <= 35% of cells | 2.7% over 124,537 cells | `make check-slvt` |
| scan chains | every chain shifts, core chains <= 2,850 flops | 14 chains, 25,769 flops, intact; longest core chain 2,850 | `make check-scan-tile check-scan-engine` |
| lane utilization, sustained workload | >= 90% | 97.8% (engine), 98.2% (tile) | bench run `workload` |
| cells | about 116,000 and 32 SRAMs | 124,537 placed, taps and fill aside (4 x 24,682 and 25,809), 32 SRAMs | `make check-slvt` |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines and branches at both levels; tile 29 of 30 and 20 of 20, engine 28 of 30 and 19 of 20 | sign-off |
| power, sustained workload at TT | tile <= 49.5 mW, engine <= 210 mW | tile 44.1 mW, engine 188.4 mW (release 1.1: 60.3 and 253.3) | sign-off power and goals |

Every figure is from the whole run of commit 50cde71. The hand-off (`make handoff`) adds the engine's
abstract and timing models, stand-alone constraints, the flat timing report and the PLL report, and
`doc/integration.rst` is the chip team's reference for placing and timing the engine.

Sizes, clocking, grid, budgets and the power recovery are derived in `doc/plan.rst`, ports and
registers are specified in `doc/interface.rst`, and `doc/design_review.rst` lists the review findings
with the test or run that covers each. `runs/` holds the run table, a record of each run that decided
something, and the figures that sign-off holds the design to (`runs/signoff.csv`).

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
    make tile-metal-eco ECO_PATCH=FILE   # a gate-level patch on the spares of the routed tile (runs/metal_eco_trial.rst)

`make ci` is what `.ci/run` calls. Builds go to `build/`, which may be a link to a cache folder.
