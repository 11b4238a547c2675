# Sparse INT8 matrix engine

A four-tile structured-sparse INT8 matrix engine with its own PLL, for ASAP7 at 1.0 GHz. Each tile
holds 16 lanes that multiply bank-balanced N:16 sparse weights by INT8 activations into INT32 sums,
with eight SRAMs for weights, positions and masks, activations and accumulators. A north-south spine
carries the command sequencer, the multicast and response links, the register ring head and the PLL
control. Commands and results travel on 128-bit AXI4-Stream ports at the north edge. The tile is
hardened once and placed four times around the spine, and the PLL is a black box at the south-west
corner.

![Routed engine](doc/images/engine_routed.png)

The routed engine of release 1.4 from its final GDS (whole `make signoff` run of commit 071a884, drawn by
`make doc-images`; the release's build of c0de9e2 draws the same picture byte for byte): the tiles' SRAMs (white columns) and cells, the spine between them, the PLL at the
south-west corner, the hand-placed clock cells in red and the spine's spare groups in magenta, layers
up to M5. The routed tile, with its used and free spares, is in `doc/images/tile_routed.png`.

## Status

Release 1.4 stands on commit c0de9e2. It added a sticky `sum_overflow` bit to each tile's `STATUS`
register, with its clear in `CLEAR` bit 2, as a change in the metal and via layers of release 1.3's
base, and its whole run from an empty build on a clean clone (92 minutes, exit status 0) gave SIGNOFF
PASS for the tile and the engine of the base and of the change (`runs/release_1.4.rst`). It is rebuilt
from its own commit: `git checkout c0de9e2`, then `make signoff THREADS=10` from an empty `build/`.
Release 1.3 stands on 91e3f3b.

Main is the next revision, release 2.0, which adds a 1.2 GHz speed grade (core clock period 833 ps)
on a new base, signed off at both periods on one layout. Its sources now hold `sum_overflow` as
ordinary RTL, the testbench and the speed grade's limits are the specification's, and the base
netlists are no longer committed, only their digests. Nothing of release 2.0 is signed off yet. Its
whole run of commit cc0e20d (`runs/release_2.0_whole_run.rst`) gave SIGNOFF PASS for `tile` and
`tile_1200mhz` (setup +154.1 ps at 1,000 ps and +35.2 ps at 833 ps, hold +9.6 ps) and SIGNOFF FAIL for
`engine` (drc, goals) and `engine_1200mhz` (drc): 14 M4 spacing markers at the position SRAMs' pin edge
inside the tile, where the new 2.16 um strap pitch puts an SRAM grid via 37 nm from a pin wire; the
1.0 GHz engine run counting each tile at its 1.2 GHz power; and two engine scan chains 2 flip-flops over
their bound of 2,850. Those three fixes, the faults, hand-off and release runs are open. The
figures below are release 1.4's, from the whole run of commit c0de9e2.

Open items of release 1.4 (details in `runs/release_1.4.rst`):

- A tile of release 1.4 keeps one core spare flip-flop, one ring flip-flop and no spare synchronizer.
- A wrap stored during a held clear that sets the bit for one core cycle is not caught by any bench.
- SRAM views are typical only and the PLL views are estimates, so figures on paths through them are estimates.
- Sign-off's design rule deck samples windows, and the kit has no LVS deck.
- The tile's RTL check leaves 210 compare points to random cycles, and mutants survive at both levels.
- The engine's hold margin in shift mode at FF is +7.7 ps, at a stream input.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | tile +63.2 ps, engine +65.4 ps, flat +62.7 ps | sign-off of each level; `make check-flat-timing` |
| hold at SS and FF, with OCV | slack >= 0 | tile +9.9 ps (FF), engine +7.7 ps in shift (FF), flat +9.5 ps (FF) | as above |
| scan shift at 100 MHz, shift mode | slack >= 0 | engine +5.24 ns setup at SS | as above |
| insertion delay, PLL output to every flop and SRAM | <= 600 ps | 401 to 457 ps at SS, flat, 32 SRAM pins among 25,716 sinks | `make check-flat-timing` |
| skew over every flop and SRAM | <= 100 ps | 56.3 ps at SS, 33.8 ps at FF, flat | `make check-flat-timing` |
| clock gate enables | slack >= 0 | 224 gates, setup +153.2 ps at SS (base +168.6 ps), hold +51.3 ps at FF, flat | `make check-flat-timing` |
| PLL output to every tile clock pin | <= 220 ps | 174 ps at SS | `make pll-report` |
| AXI4-Stream and ring budgets | 450 ps, 4.0 ns | met in both modes at SS and FF | sign-off checks sdc and slack |
| static IR drop per rail | 2% (tile 0.5%, top 1.5%) | tile 0.34% VDD and 0.40% VSS, top 0.95% and 0.83% | sign-off ir |
| IR drop at the PLL supply pins | <= 1% | 0.20% VDD, 0.50% VSS at the worst of 30 via stacks a rail | `make check-pll-ir` |
| PLL keep-out | 5 um, no cells, no routing below M8 but its own nets | clean | `make check-pll-keepout` |
| tile utilization and outline | 53%, 1.3:1, long edge on the spine | 53.6%, 1.30:1, west edge; 27,196 um2 (goal 27,200) | `make check-tile-outline`, sign-off goals |
| engine outline | goal 139,000 um2 | 138,928 um2 | sign-off goals |
| channels between tiles | <= 12 um | 5.4 um | `make check-channels` |
| SLVT share | <= 35% of cells | 2.9% over 127,491 cells | `make check-slvt` |
| scan chains | every chain shifts, core chains <= 2,850 flops | 14 chains, 25,804 flops, intact | `make check-scan-tile check-scan-engine` |
| spare cells | groups as planned, free spares tied and open by kind, used ones named by the change | tile 435 free and 45 used, spine 477 free; reach of the base's sites 22.4 um | `make check-spares` |
| metal-only change `sum_overflow` | no cell moved or resized, cells added equal to the patch's, abstract unchanged | tile 45 renamed spares, 0 moved or resized, LEF equal; engine 0 added, moved or resized | sign-off frozen and goals of the change |
| base of release 1.3 | rebuild equals the committed base netlists and digests | both levels equal; the change differs in M1.drawing alone | `make check-base-netlist check-base-digest` and the change's layer check, at c0de9e2 |
| lane utilization, sustained workload | >= 90% | 97.8% (engine), 98.2% (tile) | bench run `workload` |
| cells | about 116,000 and 32 SRAMs | 127,491 placed, taps and fill aside, 32 SRAMs | `make check-slvt` |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines and branches, base and change; tile 29 of 30 and 20 of 20, engine 28 of 30 and 19 of 20 | sign-off |
| power, sustained workload at TT | tile <= 49.5 mW, engine <= 210 mW | tile 43.96 mW, engine 187.8 mW, base and change | sign-off power and goals |

Every figure is from the whole run of commit c0de9e2 (the release's build), on the change's layouts
unless the row names the base; the run of 071a884 that recorded `runs/signoff.csv` gave the same. `doc/plan.rst` derives sizes, clocking, budgets, the spares and the change, `doc/interface.rst`
specifies ports and registers, `doc/design_review.rst` lists the review findings with what covers
each, `doc/integration.rst` is the chip team's reference, and `runs/` holds the run table and records.

## Building and testing

The tools are listed in `tools/README.rst`, with the open tools of the ASAP7 flow and the sign-off
command `signoff`, which the project needs for its checks and for CI.

    make ci                 # the test command: model tests, the reset-edge bench, sign-off function checks, flows, early checks
    make signoff            # both levels from a clean build, sign-off and own checks
    make handoff            # hand-off views, read-backs and flat report
    make sim                # benches in both simulators

`make ci` is what `.ci/run` calls. Builds go to `build/`, which may be a link to a cache folder.
