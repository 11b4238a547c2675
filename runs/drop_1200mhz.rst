Supply drop at 1.2 GHz
======================

The 1.2 GHz speed grade runs clk_core at 833 ps on a new base. Its supply figures scale with the
clock (4.8 mW a 256x128 SRAM, 2.4 mW a 256x64 SRAM, 3.6 mW for the PLL), and the drop shares stay
those of release 1.4: 0.5% a rail in the tile, 1.5% in the top grid and 1.0% at the PLL's supply
pins (Sparse engine plan, section "Release 2.0: a 1.2 GHz speed grade on a new base", item 6). The
plan asks for the release 1.4 layouts to be measured with these figures before the new floorplan is
set, and for the tile's M5 and M6 straps to be sized for at most 0.45% a rail at 1.2 GHz.

At 1.2 GHz the release 1.4 tile drops 0.411% on VDD and 0.484% on VSS, so VSS is over 0.45% as the
design review's finding 26 foretold. The top grid (1.141% and 0.993%) and the PLL's pins (0.241% and
0.594%) keep their limits. The tile's drop sits at the ends of cell rows beside the SRAM halos, where
the M1 and M2 rails run on past their last M5 strap, and its size follows the distance from the row
end to that strap more than the strap pitch.

Runs
----

Every run reads the build of the second whole run of release 1.4 (commit a1a5a02, whose design
inputs are those of c0de9e2, record "Release 1.4"), with the build's own copy of the change's sources
and benches, and this branch's constraints and design descriptions, which equal c0de9e2's.
``runs/drop_1200mhz.mk`` holds the steps:

.. code-block:: text

   make -f Makefile -f runs/drop_1200mhz.mk drop-1200mhz DROP_BUILD=/var/cache/rel14d DROP_OUT=/var/cache/ir1200/measure
   signoff run runs/tile_drop_1200mhz.toml --only power,ir -D build=... -D inputs=... --out .../tile -j 3
   signoff run runs/engine_drop_1200mhz.toml --only power,ir -D build=... -D inputs=... --out .../engine -j 3
   make check-pll-ir CHECKS=.../checks PLL_CONFIG=runs/engine_drop_1200mhz.toml \
     PLL_LIMITS=signoff/engine_1200mhz.limits.toml CHECK_ENGINE_DEF=... CHECK_POWER_ENGINE=... (the runs above)

The configurations ``runs/tile_drop_1200mhz.toml`` and ``runs/engine_drop_1200mhz.toml`` include the
locked ``signoff/tile_1200mhz.limits.toml`` and ``signoff/engine_1200mhz.limits.toml`` and take the
change's layouts from the build folder given as ``build``. The make file writes their inputs into
the output folder. Each ``func`` SDC is the committed one with clk_core's ``create_clock`` at 833 ps
and nothing else changed, so the reset and crossing bounds stay at 1000 ps, which power and drop do
not read. Each design description is the change's with its first clock at the new rate. The tile's
bench runs clk at 833 ps, and the engine's runs clk_ref at 8.33 ns, which the PLL's divider of 10
after reset turns into clk_core at 833 ps because the workload never applies another divider.

.. code-block:: text

   PASS  power    the workload test=workload,cases=cases runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns
   PASS  power    the workload test=workload,cases=cases runs clk_ref at 8.33 ns, and the mode func signs it off at 8.33 ns
   SIGNOFF PARTIAL tile_drop_1200mhz (not signed off): 2 passed
   SIGNOFF PARTIAL engine_drop_1200mhz (not signed off): 2 passed

The engine draws each tile at the tile run's 52.629 mW through ``power.macro_mw``, which the make
file writes from the tile run's report into ``inputs/tile_power.toml``. Sign-off would take a
block's own run by itself, but it finds that run by the digest of the block's GDS among the inputs
that the run recorded, and it records only files inside the project, which the release build is
not. The engine run's note therefore reads that the tile's power is only what Liberty and
``power.macro_mw`` state. The PLL drop check takes its configuration and limits from
``PLL_CONFIG`` and ``PLL_LIMITS``, so the grid's loads carry the PLL at 3.6 mW.

Results
-------

.. list-table:: Static drop at TT on the workload run. The 1.0 GHz figures are release 1.4's, from the change's sign-off runs and ``make check-pll-ir`` of the whole run's build.
   :header-rows: 1

   * - Rail
     - Level
     - 1.0 GHz
     - 1.2 GHz
     - Share
     - Run at 1.2 GHz
   * - VDD
     - tile
     - 0.343% (2.40 mV)
     - 0.411% (2.87 mV)
     - 0.5%
     - ``tile_drop_1200mhz``, ir
   * - VSS
     - tile
     - 0.404% (2.83 mV)
     - 0.484% (3.39 mV)
     - 0.5%
     - ``tile_drop_1200mhz``, ir
   * - VDD
     - top
     - 0.953% (6.67 mV)
     - 1.141% (7.98 mV)
     - 1.5%
     - ``engine_drop_1200mhz``, ir
   * - VSS
     - top
     - 0.829% (5.81 mV)
     - 0.993% (6.95 mV)
     - 1.5%
     - ``engine_drop_1200mhz``, ir
   * - VDD
     - PLL supply pins
     - 0.201%
     - 0.241%
     - 1.0%
     - ``make check-pll-ir`` on the runs above
   * - VSS
     - PLL supply pins
     - 0.495%
     - 0.594%
     - 1.0%
     - ``make check-pll-ir`` on the runs above

.. list-table:: Power at TT on the workload run
   :header-rows: 1

   * - Level
     - 1.0 GHz
     - 1.2 GHz
     - Goal at 1.2 GHz
     - Run at 1.2 GHz
   * - tile
     - 43.96 mW
     - 52.63 mW (SRAMs 43.19, logic 9.44)
     - 59.4 mW
     - ``tile_drop_1200mhz``, power
   * - engine
     - 187.81 mW
     - 224.48 mW (tiles and PLL 214.12)
     - 252 mW
     - ``engine_drop_1200mhz``, power

Every figure grew by close to the ratio of the clocks (1.198 for the tile's VSS drop and 1.197 for its
power), since the workload's energy barely moved (126.67 nJ against 125.97 nJ in the tile). The goals
were not judged in these runs. Each level's worst place is the same as at 1.0 GHz: the tile's at
``clkbuf_leaf_17_clk`` (88.07, 140.40 um) on both rails, the top's at the tiles' pins (``u_tile0``
on VDD, ``u_tile1`` on VSS), where sign-off draws a macro's current.

.. code-block:: text

   drop/VDD  0.41071 % (at most 0.5), 2.87 mV at clkbuf_leaf_17_clk (88.074, 140.67)
   drop/VSS  0.484 % (at most 0.5), 3.39 mV at clkbuf_leaf_17_clk (88.074, 140.4)
   drop/VDD  1.1407 % (at most 1.5), 7.98 mV at u_tile0 (72.36, 329.757)
   drop/VSS  0.993 % (at most 1.5), 6.95 mV at u_tile1 (253.098, 329.373)
   VDD: u_pll 30 via stacks, worst 0.241 % (0.698315 V at 33.9, 8.1 um on M8)
   VSS: u_pll 30 via stacks, worst 0.594 % (0.004158 V at 11.8, 10.6 um on M8)
   VDD     0.411%   0.5%   1.141%   1.5%   1.551%   2.0%
   VSS     0.484%   0.5%   0.993%   1.5%   1.477%   2.0%
   PLL IR PASS: static drop at every via stack on the PLL's supply pins at most 1.0 % of 0.7 V, split reported

The PLL's worst stacks are where they were at 1.0 GHz. The grid draws 320.71 mA against the 320.68
mA of the loads at 0.7 V, and the standard-cell pins agree with sign-off's drop maps within 0.76 mV.

Where the tile drops
--------------------

In the tile's own analysis the M6 straps are its supply pins and are held ideal, so the tile's
share lies in the M1 and M2 rails, the M2 to M5 via stacks and the M5 straps. Every pin above 0.30% at
1.2 GHz lies within 5 um of an SRAM halo's edge, except three pins of one cluster of clock buffers
in mid-row (0.351% on VSS at ``clkbuf_gate_u_memory_g_bank_1_u_accumulator_u_ram_gate_u_icg``,
66.04, 88.56 um). The SRAM clock gates and the clock leaf buffers stand at the SRAMs' edges, which
are the rows' ends. The worst row ends at x = 88.78 um, beside the west halo of bank 1's activation
SRAM. Its last M5 pair that reaches the rails is at x = 84.54 and 84.73 um, since the next pair
(88.86 and 89.05 um) lies inside the halo, where the rails stop. The rail therefore runs on 4.2 um
to a BUFx12f clock buffer of 19.4 uW. Along that row the VSS drop is about 1 mV beside the via stack
(0.74 mV at x = 83.70 um, 1.12 mV at 84.89 um) and 3.39 mV at the buffer, so about 70% of the worst
drop is in the rails and the rest in the via stack and M5. A rail of M1 and M2 at 0.018 um each is
about 28 ohm a micron, so a row end carrying 60 uA (a BUFx12f and a BUFx16f clock buffer, as beside
the east halo of bank 0's weight SRAM) adds about 1.6 mV for every micron it runs past its strap.

Strap pitch
-----------

Closure at 833 ps will add SLVT cells and larger cells. At TT the tile's logic draws 9.44 mW, of
which 0.015 mW is leakage. SLVT cells leak about 100 times as much as RVT cells at TT (121 pW
against 11.9 nW for AO21x1), so even the 35% bound on SLVT cells adds about 0.1 mW. Their internal
energy is 1.3 to 2.4 times the RVT cells' and their input capacitance 6% to 9% higher (INVx2, BUFx4,
BUFx12f, NAND2x1, AO21x1 and DFFHQNx1 in the TT Liberty). A third of the cells swapped to SLVT at 40%
more internal energy, and 10% more power from upsizing and buffers, give about 20% more logic
power. The hot spots carry logic
current alone, so the grid is sized with 25% margin on the drop, for at most 0.36% a rail on the
release 1.4 placement at 1.2 GHz.

Each candidate was checked as a what-if on the release 1.4 tile. ``scripts/tile_grid_rebuild.tcl``
reads the routed DEF, removes the supply nets' wires, vias and pins, and lays the grid again with a
copy of ``flow/tile/pdn.tcl`` whose M5 and M6 pitch, M5 offset and rail-end feed are set from the
folder's name (``make -f Makefile -f runs/drop_1200mhz.mk drop-1200mhz-grid-2.16_5.4``). The
tile's sign-off power and IR then run on that DEF. The signal wires are not routed again, and
shorts between them and the new straps and vias were not looked for. At the release's pitch the
rebuilt DEF equals the release's byte for byte.

.. list-table:: Tile drop at 1.2 GHz, release 1.4 placement and signal wiring, grid laid again
   :header-rows: 1

   * - M5 pairs
     - VDD
     - VSS
     - Worst place on VSS
   * - 4.32 um (release), offset 0.3
     - 0.411%
     - 0.484%
     - row end 4.2 um past its strap (x = 88.78)
   * - 2.88 um, offset 0.3
     - 0.429%
     - 0.465%
     - row start 2.0 um before its strap (x = 58.10), two clock buffers
   * - 2.16 um, offset 0.3
     - 0.192%
     - 0.230%
     - row end 2.1 um past its strap (x = 88.78), mid-row cluster 0.229%
   * - 2.16 um, offset 1.628
     - 0.321%
     - 0.404%
     - row start at x = 58.10, its first pairs 1.8 and 2.0 um in
   * - 4.32 um, rail ends fed
     - 0.266%
     - 0.351%
     - mid-row cluster at (66.04, 88.56)
   * - 2.88 um, rail ends fed
     - 0.268%
     - 0.466%
     - x = 58.10, fed on VDD only
   * - 2.88 um, offset 2.62, rail ends fed
     - 0.353%
     - 0.330%
     - the core's west edge, rows 2.6 um from the first pair

M6 stays at 0.288 um every 5.4 um in all of them, since it is the tile's feed and carries none of the
tile's share. The offset of 1.628 um is the worst case for 2.16 um, with the heaviest row end (the
two clock buffers at x = 58.64 and 58.75 um, about 60 uA) as far from its first straps as the pitch
allows. The grid builder's rail-end feed is a router option (``PNR_RAIL_END_FEED`` in
``tools/tools.mk``). It mended the row end at x = 88.78, but at 2.88 um it fed the row start at
x = 58.10 on VDD and not on VSS, so the flow cannot lean on it.

No pitch that was tried keeps the worst alignment under 0.36%. At 2.16 um the heaviest row end reads
0.404% when it falls 1.8 um from its strap, and at most 1.16 mV (0.166%) on VSS when its first pair
stands 0.52 um in (offset 0.3). The choice is therefore M5 pairs every 2.16 um with the release's
widths (0.12 um, spacing 0.072 um), M6 unchanged, and a floorplan that puts an M5 pair within 0.5 um
of every row end beside an SRAM. An SRAM with its halos 21.6 um wide (halos of 2.44 um instead of
2.0 um), placed on the 2.16 um grid, has both edges on straps, and the offset of 0.3 um keeps a pair
0.3 um inside the core's west edge. The wider halos take about 520 um2 of rows, 1.9% of the tile.
On the release 1.4 placement 2.16 um reads 0.192% and 0.230%, with the mid-row worst at 0.229%, so
1.25 times either stays under 0.30%. At 2.88 um the mid-row worst is 0.268% on VDD, but 21.6 um is
no multiple of 2.88 um. At 4.32 um the same halos also put both edges on straps, and the mid-row
cluster alone reads 0.351%, just under the 0.36% aim, so 4.32 um with aligned SRAMs is the fallback
if the new floorplan runs short of M5 tracks.

.. list-table:: Routing cost on the release 1.4 placement, from the global router with the tile flow's signal layers and 0.25 adjustment, every net routed again and clock nets as signals (``runs/drop_1200mhz.mk``, target grid_NAME/route.log)
   :header-rows: 1

   * - M5 pairs
     - M5 tracks under straps
     - V2 to V4 stacks
     - M3 resources
     - M4 resources
     - M5 resources
     - Overflow
   * - 4.32 um
     - 10.2%
     - 12,945
     - 594,783
     - 439,388
     - 661,678
     - 4 edges, 4 tracks
   * - 2.88 um
     - 15.1%
     - 18,129
     - 585,355 (-1.6%)
     - 429,291 (-2.3%)
     - 624,726 (-5.6%)
     - 1 edge, 1 track
   * - 2.16 um
     - 20.0%
     - 24,577
     - 569,883 (-4.2%)
     - 419,048 (-4.6%)
     - 587,091 (-11.3%)
     - 2 edges, 2 tracks

The straps' own share counts the M5 tracks that lie within spacing of a strap. At 2.16 um the M5
straps take twice today's tracks and the via stacks block 4% to 5% more of M3 and M4. The release
placement still routes globally with every overflowing edge inside its free tracks (M5 usage 20.35%
against 19.87%, M3 31.77% against 28.42%, wire length 332,392 um against 330,174 um). The M6 pitch
and the tile's abstract do not change, so the engine's grid and its share stay as measured.

On the release 2.0 base
-----------------------

The grid was first left at 4.32 um while the floorplan of release 2.0 was closed at 833 ps. On its
closed tile (commit f528a24) sign-off read 0.548% at 1.2 GHz, over the 0.5% share itself, with the peak
again at row ends beside the SRAMs. The tile's M5 pairs were then set to 2.16 um (commit 81c951f)
without the halo rule, which would have moved every SRAM column of a floorplan that had just been
closed, and the rebuilt tile reads 0.238% at 52.77 mW (``signoff run signoff/tile_1200mhz.toml --only
power,ir`` on that build). That is under the 0.45% aim with room for the alignment that the rule would
fix, so the rule is not taken. The whole run of release 2.0 gives the signed-off figures of both
levels (record "Release 2.0").

Not checked
-----------

The what-ifs keep release 1.4's placement and signal wiring, so detailed routing, DRC, timing and
extraction with the new grid were not run, and the new floorplan with its SRAM halos of 2.44 um was
not built. The drop is static at TT with the SRAMs and the PLL at their supply figures, and the tile
at 52.63 mW stands in the engine for each copy. Sign-off's timing, the goals and the levels check
were not run at 833 ps. The closure margin is an estimate from Liberty figures, not from a closed
layout. The engine's core clock was made by a reference of 8.33 ns, not by divider 12 after an apply,
so the PLL's own power at that setting is its supply figure alone.
