Runs
====

Each row is one run of the flow at the stage it reached, at the SS corner with 5% derates and 30 ps
setup uncertainty. Slack before the clock tree is taken with ideal clocks and placement parasitics.
Overflow and DRC are given once global and detailed routing have run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - :doc:`first_synthesis`
     - 8223372
     - tile
     - synthesis
     -
     -
     -
     -
     -
     - 20,285
     -
   * - :doc:`first_synthesis`
     - 8223372
     - engine
     - synthesis
     -
     -
     -
     -
     -
     - 16,453
     -
   * - :doc:`tile_placement`
     - 3ede2b9
     - tile
     - placement
     - 0 (worst +49)
     - 0
     - +12
     - not run
     - not run
     - 22,288
     - 52.3%
   * - :doc:`engine_reset_path`
     - 3ede2b9
     - engine
     - placement
     - -74
     - -287
     - +54
     - not run
     - not run
     - 18,423
     - 81.3%
   * - :doc:`engine_reset_path`
     - 0e4980b
     - tile
     - placement
     - 0 (worst +43)
     - 0
     - +9
     - not run
     - not run
     - 22,380
     - 52.2%
   * - :doc:`engine_reset_path`
     - 0e4980b
     - engine
     - placement
     - 0 (worst +91)
     - 0
     - +54
     - not run
     - not run
     - 23,155 with taps
     - 81.4%
   * - :doc:`tile_clock_tree`
     - ddfcf47
     - tile
     - clock tree
     - 0 (worst +44)
     - 0
     - +10
     - not run
     - not run
     - 24,525
     -
   * - :doc:`tile_signoff` (run 1)
     - ddfcf47
     - tile
     - sign-off
     - 0 (worst +21)
     - 0
     - +9 (FF)
     - 0
     - 0
     -
     - 53.7%
   * - :doc:`tile_signoff` (run 2)
     - ddfcf47
     - tile
     - sign-off
     - 0 (worst +61)
     - 0
     - +11 (FF)
     - 0 (4 gcells over adjusted capacity)
     - 0
     - 26,349
     - 53.6%
   * - :doc:`tile_signoff` (third layout)
     - ddfcf47
     - tile
     - sign-off, timing, layout, decks and logic
     - 0 (worst +59)
     - 0
     - +10 (FF)
     - 0 (2 gcells over adjusted capacity)
     - 0
     - 25,516
     - 53.3%
   * - :doc:`engine_clock_tree`
     - 0e78902
     - engine
     - clock tree, buffer trunk
     - 0 (worst +73)
     - 0
     - +20
     - not run
     - not run
     - 
     - 81.4%
   * - :doc:`engine_clock_tree`
     - 0e78902
     - engine
     - clock tree, inverter trunk
     - 0 (worst +3)
     - 0
     - +20
     - not run
     - not run
     - 
     - 81.5%
   * - :doc:`engine_shift_hold`
     - 0e78902
     - engine
     - routed, functional repair alone
     - 0 (worst +108)
     - 0
     - +16
     - 0
     - 0
     - 
     - 81.6%
   * - :doc:`engine_signoff`
     - 0e78902
     - engine
     - sign-off run 1
     - 0 (worst +19)
     - 0
     - +14
     - 0
     - 0
     - 26,665
     - 81.6%
   * - :doc:`engine_signoff`
     - 0e78902
     - engine
     - sign-off run 2
     - 0 (worst +2)
     - 0
     - +17
     - 0
     - 0
     - 27,297
     - 81.6%
   * - :doc:`engine_signoff`
     - 0e78902
     - engine
     - sign-off, registered spine resets, after the ECO
     - -0.9
     - -1.1
     - +33
     - 0
     - 0
     - 
     - 81.6%
   * - :doc:`tile_signoff_pass`
     - ddfcf47
     - tile
     - sign-off, SIGNOFF PASS
     - 0 (worst +59)
     - 0
     - +8 (FF)
     - 0
     - 0
     - 26,070
     - 53.5%
   * - :doc:`tile_signoff_pass`
     - 0e78902
     - tile
     - sign-off, SIGNOFF PASS
     - 0 (worst +51)
     - 0
     - +9 (FF)
     - 0
     - 0
     - 24,921
     - 53.3%
   * - :doc:`engine_signoff`
     - 0e78902
     - engine
     - sign-off, SIGNOFF PASS
     - 0 (worst +42)
     - 0
     - +12 (shift, FF)
     - 0
     - 0
     - 25,773
     - 93.1% with macros
   * - :doc:`engine_mutants`
     - 0e78902
     - engine
     - bench, mutant survivors 9, 14 and 98 on hand-mutated copies
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`ring_balance`
     - 1a27f6b
     - engine
     - routed, ring balance and narrowed crossing bounds, flat timing on own extraction
     - 0 (flat worst +26)
     - 0
     - +10 (flat, FF)
     -
     -
     -
     -
   * - :doc:`whole_signoff`
     - c5bdaf3
     - tile
     - make signoff from an empty build, SIGNOFF PASS
     - 0 (worst +51)
     - 0
     - +10 (FF)
     - 0
     - 0
     - 25,225
     - 53.5%
   * - :doc:`whole_signoff`
     - c5bdaf3
     - engine
     - make signoff from an empty build, SIGNOFF PASS
     - 0 (worst +40, flat +46)
     - 0
     - +29 (shift, FF), flat +10
     - 0
     - 0
     - 26,412
     - 93.2% with macros
   * - :doc:`exceptions`
     - c5bdaf3
     - both
     - timing exceptions and the endpoints they cover
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`pll_interface`
     - c5bdaf3
     - engine
     - PLL keep-out, supply drop and interface timing
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`release_1.0`
     - 5067ba6
     - both
     - release runs, SIGNOFF PASS, and a clean make signoff of the release commit
     - 0 (worst +40)
     - 0
     - +10 (tile, FF)
     - 0
     - 0
     - 127,312 in all
     -
   * - :doc:`flat_boundaries`
     - 4fa416d
     - both
     - hand-off flat timing report, worst path of each launch and capture class
     - 0 (flat +46.2)
     - 0
     - +9.7 (flat, FF)
     -
     -
     -
     -
   * - :doc:`scan_balance`
     - 6a82bd1
     - engine
     - spliced core scan chains, routed, sign-off slack and electrical
     - 0 (worst +52)
     - 0
     - +22 (shift, FF)
     - 0
     - 0
     - 21,903 with taps (placement)
     - 81.1%
   * - :doc:`bump_list`
     - f1a5b79
     - engine
     - bump sources written from the grid, sign-off drop analysis alone
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`pll_drop`
     - c22fed1
     - engine
     - static drop at each via stack on the PLL's supply pins, own analysis of the grid
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`stream_inputs`
     - 800dc32
     - engine
     - stream input buffers at the pins, whole sign-off run and model read-back
     - 0 (worst +25.8)
     - 0
     - +30.2 (shift, FF)
     - 0
     - 0
     - 26,334 placed
     - 93.2% (sign-off)
   * - :doc:`release_1.1`
     - 5fc5510
     - both
     - whole make signoff of 800dc32, hand-off, release runs, SIGNOFF PASS
     - 0 (worst +25.8)
     - 0
     - +9.7 (tile, FF)
     - 0
     - 0
     - 127,234 in all
     -
   * - :doc:`power_release_1.1`
     - 800dc32
     - both
     - power by part and by unit from the whole run's power by instance, TT workload
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`stream_input_paths`
     - 97789f5
     - engine
     - model read-back against each input's own hold path, hold padding on the worst setup path
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`sram_clock_gates`
     - 9ca754a
     - both
     - gated RTL, SRAM gates fed from the nearest leaf input; flat clock check
     - 0 (worst +38.7 flat)
     - 0
     - +6.3 (flat, FF)
     - 0
     - 0
     - 19,998 tile synthesized
     - 54.0%
   * - :doc:`sram_clock_gates`
     - 8fb668a
     - both
     - SRAM gates fed by their own buffer where the pin meets the mean; flat clock check
     - 0 (worst +31.7 flat)
     - 0
     - +9.4 (flat, FF)
     - 0
     - 0
     - 19,990 tile synthesized
     - 53.4%
   * - :doc:`release_1.2`
     - eaa87d3
     - both
     - whole make signoff of 50cde71, hand-off, release runs, SIGNOFF PASS
     - 0 (worst +39.5)
     - 0
     - +9.3 (tile, FF)
     - 0
     - 0
     - 124,537 in all
     -
   * - :doc:`power_release_1.2`
     - 50cde71
     - both
     - power by part and by unit after the power recovery, TT workload
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`mutants_release_1.2`
     - 50cde71
     - both
     - mutant survivors of the gated RTL
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`mutants_release_2.0`
     - dd3b105
     - both
     - mutant survivors of three tile draws and the engine's draw, with the checks that kill five of them
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`spare_base_checks`
     - 8fbe637
     - both
     - spare check, base netlists and base digests on release 1.2 and the spare build
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`metal_eco_trial`
     - d96795e
     - tile
     - trial of the metal-only change stage on the spares of the release 1.3 base of 119f35c, a change
       outside the release
     - 0 (worst +63.2)
     - 0
     - +9.9 (FF)
     -
     - 0
     - 40 spares taken
     - 53.6%
   * - :doc:`stream_input_hold`
     - 1c91d82
     - engine
     - stream inputs padded to their own hold need after the tree and in the routed round, timing and flat checks
     - 0 (worst +66.1)
     - 0
     - +9.3 (shift, FF)
     - 0
     - 0
     -
     -
   * - :doc:`spares_release_1.3`
     - 8fbe637
     - tile
     - sign-off of the tile with spares, first layout (26 groups) and second layout (30 groups), and the tap buffers tried beside their gates
     - 0 (worst +63.2)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 25,246
     - 53.6%
   * - :doc:`release_1.3`
     - 4466483
     - both
     - whole make signoff from a clean checkout, again of 91e3f3b on a second host, base netlists and digests matched, hand-off, release runs, SIGNOFF PASS
     - 0 (worst +63.2)
     - 0
     - +7.7 (engine, shift, FF)
     - 0
     - 0
     - 127,491 in all
     -
   * - :doc:`sum_overflow_change`
     - ecd6e17 to c141282
     - both
     - metal-only change on the rebuilt base of release 1.3: gate patch, tile and engine stages, development sign-off runs of the change
     - 0 (worst +63.2)
     - 0
     - +9.9 (tile, FF)
     - 0
     - 0
     - 25,246 (tile)
     - 53.6%
   * - :doc:`release_1.4`
     - c0de9e2
     - both
     - whole make signoff from a clean checkout, base and change, hand-off of the change, release runs of the change, SIGNOFF PASS at all four configurations
     - 0 (worst +63.2)
     - 0
     - +7.7 (engine, shift, FF)
     - 0
     - 0
     - 127,491 in all
     -
   * - :doc:`release_1.4`
     - a1a5a02
     - both
     - second whole make signoff from a clean checkout with the scan check's two-step build, and the faults of the own checks, SIGNOFF PASS at all four configurations
     - 0 (worst +63.2)
     - 0
     - +7.7 (engine, shift, FF)
     - 0
     - 0
     - 127,491 in all
     -
   * - :doc:`settle_counter`
     - 9d00dcf to c70e8d3
     - engine
     - settle counter in PLL control: the divider 12 cases on release 1.4's block, the new block and three faulty copies, both simulators, sign-off function checks
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`drop_1200mhz`
     - c0de9e2
     - both
     - static drop and power of release 1.4's layouts at 1.2 GHz with the scaled supply figures, PLL supply pins, tile grid what-ifs at other M5 pitches
     -
     -
     -
     -
     -
     -
     -

   * - :doc:`closure_1200mhz`
     - 66195da
     - tile
     - 833 ps, attempt 0, after the tree
     - 0 (worst +25.9)
     - 0
     - +10.0
     - not run
     - not run
     - 24,201
     - 53.4%
   * - :doc:`closure_1200mhz`
     - 66195da
     - engine
     - 833 ps, attempt 0, after the tree
     - -64.5
     - -4,049
     - +9.97
     - not run
     - not run
     - 117,581 in all
     - 81.2% (placed)
   * - :doc:`closure_1200mhz`
     - da12429
     - tile
     - 833 ps, attempt 1, after the tree
     - 0 (worst +22.7)
     - 0
     - +10.0
     - not run
     - not run
     - 24,428
     - 53.5%
   * - :doc:`closure_1200mhz`
     - da12429
     - engine
     - 833 ps, attempt 1, after the tree
     - -46.8
     - -6,959
     - +10.02
     - not run
     - not run
     - 118,281 in all
     - 81.3% (placed)
   * - :doc:`release_2.0_whole_run`
     - cc0e20d
     - both
     - whole make signoff from a clean checkout at 833 ps and 1,000 ps: SIGNOFF PASS tile and tile_1200mhz, SIGNOFF FAIL engine (drc, goals) and engine_1200mhz (drc), engine scan chain bound missed
     - 0 (worst +27.8, engine at 833 ps)
     - 0
     - +8.0 (engine, FF)
     - 0
     - 14 (M4.S.2, in the tile copies)
     - 128,704 in all
     - 53.78% (tile)
   * - :doc:`release_2.0`
     - 9c5f41c
     - both
     - whole make signoff from a clean checkout at 1,000 and 833 ps: four SIGNOFF PASS; own checks missed the scan bound and the spine's spare reach (25.74 um)
     - 0 (worst +25.3, flat at 833 ps)
     - 0
     - +8.2 (engine, FF)
     - 0
     - 0
     - 136,289 in all
     - 54.45% (tile)
   * - :doc:`release_2.0`
     - 3c0c80d
     - both
     - as above: four SIGNOFF PASS; own checks missed the scan bound and flat timing at 833 ps (-23.5 ps, rst_n to the south tiles' reset synchronizers)
     - -23.5 (flat, 833 ps)
     - -76.8 (flat)
     - +6.5 (engine, FF)
     - 0
     - 0
     - 136,585 in all
     - 54.45% (tile)
   * - :doc:`release_2.0`
     - e78d4e3
     - both
     - the release's build: four SIGNOFF PASS; own checks pass at both periods but the scan bound (eight core chains of 2,852 against 2,850)
     - 0 (worst +28.8, flat at 833 ps)
     - 0
     - +7.6 (engine, FF)
     - 0
     - 0
     - 136,448 in all
     - 54.45% (tile)
   * - :doc:`release_2.0_scan`
     - 569d117
     - both
     - 10-thread build of main with two core spares a tile: own checks all pass (scan bound met); sign-off failed only its record of the former figures
     - 0 (worst +13.8, flat at 833 ps)
     - 0
     - +6.1 (tile, FF)
     - 0
     - 0
     - 131,054 in all
     - 54.47% (tile)
   * - :doc:`release_2.0_scan`
     - 569d117
     - both
     - the release's build: four SIGNOFF PASS; every own check passes at both periods
     - 0 (worst +13.8, flat at 833 ps)
     - 0
     - +6.1 (tile, FF)
     - 0
     - 0
     - 131,054 in all
     - 54.47% (tile)
   * - :doc:`mutant_survivors`
     - 569d117
     - both
     - survivors tile 13 and engine 15 and 97 read against the RTL and traced on hand-mutated copies, none of them changing a transfer
     -
     -
     -
     -
     -
     -
     -
Engine utilization counts the four tiles and the PLL as macros. The flow's figure (81%) takes the core
inside the rows' halo, and sign-off's (93%) the core of the final database. Flat timing over both levels
of commit 0e78902 (``make check-flat-timing``) gave setup +33.8 ps at SS and hold -4.0 ps at FF on the
ring inputs, and on the whole run of c5bdaf3 setup +46.2 ps and hold +9.7 ps.
