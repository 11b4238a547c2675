# Sparse INT8 matrix engine

A four-tile structured-sparse INT8 matrix engine with its own PLL, for ASAP7 at 1.0 GHz. Each tile
holds 16 lanes that multiply bank-balanced N:16 sparse weights by INT8 activations into INT32 sums,
with eight SRAMs for weights, positions and masks, activations and accumulators. A north-south spine
carries the command sequencer, the multicast and response links, the register ring head and the PLL
control. Commands and results travel on 128-bit AXI4-Stream ports at the north edge. The tile is
hardened once and placed four times around the spine, and the PLL is a black box at the south-west
corner.

![Routed engine](doc/images/engine_routed.png)

The routed engine of release 2.0 from its final GDS (the release's build of commit 569d117, drawn by
`make doc-images`): the tiles' SRAMs (white columns) and cells, the spine between them, the PLL at the
south-west corner, the hand-placed clock cells in red and the spine's spare groups in magenta, layers
up to M5. The routed tile, with its spare groups, is in `doc/images/tile_routed.png`.

## Status

Release 2.0, on main, adds a 1.2 GHz speed grade (core clock period 833 ps, PLL divider 12) on a new
base and signs off one layout at both periods. Its release's build, the whole run `make signoff
THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` of commit 569d117 from an empty `build/` on a clean
clone (48 min 14 s, exit status 0), gave SIGNOFF PASS for `tile`, `tile_1200mhz`, `engine` and
`engine_1200mhz`, and every own check passed at both periods, the scan chain bound among them
(`runs/release_2.0_scan.rst`). On that build the own checks' faults all failed on their bad inputs at
both periods, `make handoff` passed its read-backs, and `signoff run --release` gave SIGNOFF PASS for
the four configurations; CI passed on commit cda49fb, the record of that build, and on 31deae2, which
adds the targets of the survivors' traces and proofs.

Release 1.4 stands on commit c0de9e2 and is rebuilt from it: `git checkout c0de9e2`, then `make
signoff THREADS=10` from an empty `build/`; its metal-only change's patches are kept in `eco/`, which
runs only there. Release 1.3 stands on 91e3f3b.

Open items of release 2.0 (details in `runs/release_2.0_scan.rst`, `runs/release_2.0.rst` and the
records they name):

- Surviving mutants: tile no. 13; engine no. 10 (the tile's port reset, which no engine port can show),
  no. 15 and control no. 97. By the argument and port traces of `runs/mutant_survivors.rst` (`make
  mutant-traces`), tile 13 and engine 97 change no port in any cycle and engine 15 changes only
  `m_axis_tdata` while `m_axis_tvalid` is low, so no case step can catch them. The argument's main steps
  are proved (`make survivor-proofs`); equal outputs of design and mutant are not.
- The `lock_split` case of the reset-edge bench forces internal registers to stand in for path delays,
  so it runs on RTL only; the structure it guards is the core-run synchronizer of PLL control.
- A ring or core reset asserted inside the setup window of a clock edge leaves that edge's transfer
  undetermined at the port and behind it alike; only assertions outside that window are specified.
- The speed grade's cases run as sign-off's extra benches, since the design's list of runs is full; the
  engine's 1.2 GHz power window (from 2,700 ns of the divider 12 workload) comes from a probe run.
- The PLL's jitter at 1.2 GHz is taken as its 1.0 GHz figure (20 ps), for the clocking team to confirm.
- In shift mode the chip must hold the stream inputs 100 ps past the test clock at the engine.
- SRAM views are typical only and the PLL views are estimates, so figures on paths through them are
  estimates. Sign-off's design rule deck samples windows, and the kit has no LVS deck.
- The drop study's halo rule was not taken, and the share of each change in the two closure attempts
  at 833 ps was not measured.
- Sign-off's RTL check of the tile is not a full proof: 133 of its 16,726 compare points rest on 20,000
  random cycles.
- The core spare flip-flops are as many as the scan bound leaves, two a tile and one in the spine, so a
  metal-only change that needs more than two new core registers in a tile needs a new base.
- The tile's clock tree on this base is three levels deeper than on the build of e78d4e3 (327 to 334 ps
  at SS against 292 to 303 ps), which took the flat setup margin at 833 ps from 28.8 to 13.8 ps and the
  tile's hold margin from 9.5 to 6.1 ps; its depth was not brought back in this revision.

| Target | Limit | 1.0 GHz (1,000 ps) | 1.2 GHz (833 ps) | Run |
|---|---|---|---|---|
| core clock, setup at SS | slack >= 0 | tile +115.1 ps, engine +194.8 ps, flat +180.8 ps | tile +33.1 ps, engine +27.8 ps, flat +13.8 ps | sign-off of each level; `make check-flat-timing` |
| hold at FF, with OCV | slack >= 0 | tile +6.1 ps, engine +7.8 ps, flat +9.2 ps | the same | as above |
| scan shift at 100 MHz, shift mode | slack >= 0 | engine +5.22 ns setup at SS | the same | as above |
| insertion delay, PLL output to every flop and SRAM | <= 600 ps | 462.6 to 495.8 ps at SS, flat, 25,728 sinks with 32 SRAM pins | the same layout | `make check-flat-timing` |
| skew over every flop and SRAM | <= 100 ps | 33.3 ps at SS, 30.4 ps at FF, flat | the same layout | `make check-flat-timing` |
| clock gate enables | slack >= 0 | 224 gates, setup +265.2 ps at SS, hold +53.6 ps at FF | setup +98.2 ps, hold +53.6 ps | `make check-flat-timing` |
| PLL output to every tile clock pin | <= 220 ps | 175.0 to 175.2 ps at SS | the same layout | `make pll-report` |
| AXI4-Stream and ring budgets | 450 ps, 4.0 ns | met in both modes at SS and FF | met | sign-off checks sdc and slack |
| static IR drop per rail | 2% (tile 0.5%, top 1.5%) | tile 0.142% VDD, 0.167% VSS; top 0.967% and 0.842% | tile 0.170% and 0.200%; top 1.157% and 1.008% | sign-off ir |
| IR drop at the PLL supply pins | <= 1% | 0.201% VDD, 0.495% VSS, worst of 30 via stacks a rail | the same | `make check-pll-ir` |
| PLL keep-out | 5 um, no cells, no routing below M8 but its own nets | clean | the same layout | `make check-pll-keepout` |
| tile utilization and outline | 53%, 1.3:1, long edge on the spine | 54.47%, 1.299:1, west edge; 27,196 um2 (goal 27,200) | the same layout | `make check-tile-outline`, sign-off goals |
| engine outline | goal 139,000 um2 | 138,928 um2 | the same layout | sign-off goals |
| channels between tiles | <= 12 um | 5.4 um | the same layout | `make check-channels` |
| SLVT share | <= 35% of cells | 7.1% of 131,054 cells | the same layout | `make check-slvt` |
| scan chains | every chain shifts, core chains <= 2,850 flops | 14 chains, 25,813 flops, all intact; nine core chains of 2,850 | the same layout | `make check-scan-tile check-scan-engine` |
| spare cells | groups as planned, free spares tied and open by kind, reach <= 24 um | tile 476 in 30 groups, 22.41 um; spine 491 in 34 groups, 22.88 um | the same layout | `make check-spares` |
| base of release 2.0 | rebuild equals the committed netlist and layer digests | both levels equal | the same layout | `make check-base-netlist check-base-digest` |
| lane utilization, sustained workload | >= 90% | 97.76% (engine), 98.23% (tile) | 97.76% (engine, divider 12) | bench runs `workload`, `speed_workload` |
| cells | about 116,000 and 32 SRAMs | 131,054 placed, taps and fill aside, 32 SRAMs | the same layout | `make check-slvt` |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% lines and branches; tile 29 of 30 and 20 of 20, engine 28 of 30 and 19 of 20 | the same | sign-off |
| power, sustained workload at TT | tile <= 49.5 mW, engine <= 210 mW; at 1.2 GHz 59.4 and 252 mW | tile 44.60 mW, engine 190.23 mW | tile 53.40 mW, engine 230.19 mW | sign-off power and goals |

Every figure is from the release's build of commit 569d117 named above; `runs/signoff.csv` holds the
sign-off figures that it recorded. `doc/plan.rst` derives sizes, clocking, budgets and the spares,
`doc/interface.rst` specifies ports and registers, `doc/design_review.rst` lists the review findings
with what covers each, `doc/integration.rst` is the chip team's reference, and `runs/` holds the run
table and records.

## Building and testing

The tools are listed in `tools/README.rst`, with the open tools of the ASAP7 flow and the sign-off
command `signoff`, which the project needs for its checks and for CI.

    make ci                 # the test command: model tests, the reset-edge bench, sign-off function checks, flows, early checks
    make signoff            # both levels from a clean build, sign-off and own checks
    make handoff            # hand-off views, read-backs and flat report
    make sim                # benches in both simulators

`make ci` is what `.ci/run` calls. Builds go to `build/`, which may be a link to a cache folder.
