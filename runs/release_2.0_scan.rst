Release 2.0 scan chain bound
============================

The release's build of commit e78d4e3 (record "Release 2.0") passed sign-off in all four
configurations and every own check but one, the engine's scan chain bound:

.. code-block:: text

   SCAN FAIL engine: 14 chains, 25829 scan flops, 25829 shifts

Its eight chains that carry a tile core chain held 2,852 flip-flops (2,580 of the tile and 272 of the
spine) against the bound of 2,850. This record covers the change that meets the bound and the
release's build of commit 569d117 that followed it.

Cause and fix
-------------

Nine core chains of at most 2,850 flip-flops hold 25,650. Release 1.3 sized the core spare
flip-flops to what the bound left over release 1.2's 25,621 core flip-flops: six a tile and one in the
spine. Release 2.0 took release 1.4's overflow logic into the RTL, which adds five core registers to
each tile, and placed the spares again with six core flip-flops a tile, so the design held 25,666 core
flip-flops and no split over the nine chains could meet the bound.

Release 1.3's rule gives the core spares what the bound leaves. With 25,641 core flip-flops of the
design's own, nine spares fit, so each tile now has two (``designs/spares.json``, writeback cluster
``flops`` 2), in the southern and the northern writeback group (``spare_g01_ff0`` on tile chain 0 and
``spare_g10_ff0`` on tile chain 1), and the spine keeps its one. The tile's core chains hold 2,578 each
and the spine's splice stays at 272, so every core chain holds 2,850. A tile keeps 476 spares. A change
that needs more than two new core registers in a tile now needs a new base (plan, section "Spare
flip-flops").

The layout was rebuilt from the floorplan on, since the spares are placed before the logic. The
tile's clock tree came out three levels deeper, 487 buffers against 375, with 327.0 to 334.4 ps of
latency at SS against 292.3 to 303.3 ps (the tree builder's summary, both at 10 threads), and the rest
of the figures follow from it. The engine's synthesis reads the tile's timing views, so its netlist
changed too (15,852 cells against 15,778), and both levels got new netlist and base-layer digests. In
the engine's metal-only stage the routed hold slack outside the stream inputs was 15.1 ps, at its
15 ps margin, so that stage repaired only the stream inputs, where the build of e78d4e3 (12.0 ps) had
added 5,190 hold buffers. The spine's cell area fell from 3,739 to 3,346 um2 accordingly.

Runs
----

* ``make tile tile-eco tile-gds tile-views`` and ``make engine engine-eco engine-gds`` at
  ``THREADS=10`` on the change, then ``make base-digests`` and ``make signoff THREADS=10
  SIGNOFF_JOBS=7`` on that build (04:31 to 05:22 UTC). Every own check passed, ``SCAN PASS engine``
  among them. The sign-off runs failed only their ``record`` check (tile setup 0.11506 ns against the
  recorded 0.14819, engine cell area 3,346 against 3,739 um2) and, through the tile's report, the
  engine's ``levels``.
* The release's build: ``make signoff THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` of commit
  569d117 from an empty build folder on a clean clone, 05:25:48 to 06:14:02 (48 min 14 s), exit
  status 0. It repeated the first build's figures exactly.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS engine_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS tile: 3 chains, 5181 scan flops, 5181 shifts
   SCAN PASS engine: 14 chains, 25813 scan flops, 25813 shifts

Every other own check passed at both periods: ``FLAT TIMING``, ``CLOCK INSERTION``, ``CLOCK GATING``,
``PLL INTERFACE``, ``PLL REPORT``, ``TILE OUTLINE`` (54.47%, 1.299:1), ``CHANNELS`` (5.4 um),
``SLVT`` (7.1% of 131,054 cells), ``PLL IR``, ``PLL KEEPOUT``, ``BUMPS`` (both configurations),
``SPARES`` (tile 476 in 30 groups, 22.41 um; engine 491 in 34 groups, 22.88 um), ``BASE NETLIST`` and
``BASE DIGEST`` at both levels.

Scan chains of the release's build (``make check-scan-engine``):

.. code-block:: text

   chain      clock  flops    own  bound shifts inverted  result
       0    clk_ref   2850    272   2850   2850        0  intact
       2   ring_clk     25      0      -     25        1  intact
      12    clk_ref   2850   2850   2850   2850        0  intact
      13   ring_clk     63     63      -     63        1  intact

Chains 1, 3, 4, 6, 7, 9 and 10 equal chain 0, and chains 5, 8 and 11 equal chain 2.

Faults, release runs and hand-off
---------------------------------

On the release's build, after the whole run:

* ``make -k checks-faults THREADS=4`` (06:20:35 to 06:27:07) and ``make -k checks-faults-speed
  THREADS=4`` (to 06:28:55) exited 0: all 19 and all 5 checks failed on their bad inputs, as they must.
* ``make handoff THREADS=4`` (06:20:35 to 06:37:35) exited 0: ``HANDOFF SDC PASS`` at both periods,
  ``ENGINE VIEWS SS/TT/FF PASS`` (every compared port within 3 ps both ways), ``FLAT REPORT PASS`` at
  both periods. ``make doc-images`` then drew the four pictures in ``doc/images``.
* ``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME`` for the four
  configurations, the tiles' with ``-j 2`` (06:20:35 to 06:47:06), the engines' with ``-j 3`` (06:29:24
  to 07:23:33), each with its ``record`` check against the ``runs/signoff.csv`` that the whole run wrote:

  .. code-block:: text

     SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS tile_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     SIGNOFF PASS engine_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

* CI, ``.ci/run`` with an empty ``HOME`` on a clean clone of commit cda49fb (this record's first
  version and the release's sources), 06:47:10 to 06:59:20, exit status 0.
  Again on commit 31deae2, which adds the survivors' trace and proof targets and their record, 07:29:18
  to 07:41:00, exit status 0.

The build folders were on a machine cache and are not kept.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - e78d4e3, 1,000 / 833 ps
     - 569d117, 1,000 / 833 ps
   * - setup at SS, tile
     - +148.2 / +47.4 ps
     - +115.1 / +33.1 ps
   * - setup at SS, engine
     - +205.0 / +38.0 ps
     - +194.8 / +27.8 ps
   * - setup at SS, flat
     - +195.8 / +28.8 ps
     - +180.8 / +13.8 ps
   * - hold at FF, tile / engine / flat
     - +9.5 / +7.6 / +9.5 ps
     - +6.1 / +7.8 / +9.2 ps
   * - scan shift setup at SS, engine
     - +5.28 ns
     - +5.22 ns
   * - power at TT, tile
     - 44.40 / 53.15 mW
     - 44.60 / 53.40 mW
   * - power at TT, engine
     - 189.61 / 229.49 mW
     - 190.23 / 230.19 mW
   * - static drop VDD / VSS, tile
     - 0.125 / 0.122%, 0.150 / 0.146%
     - 0.142 / 0.167%, 0.170 / 0.200%
   * - static drop VDD / VSS, top
     - 0.962 / 0.838%, 1.152 / 1.003%
     - 0.967 / 0.842%, 1.157 / 1.008%
   * - PLL supply pins, VDD / VSS
     - 0.201 / 0.495%
     - 0.201 / 0.495%
   * - insertion, flat at SS
     - 435.0 to 465.3 ps
     - 462.6 to 495.8 ps
   * - skew, flat, SS / FF
     - 30.3 / 30.4 ps
     - 33.3 / 30.4 ps
   * - clock gate enables, setup at SS
     - +289.8 / +122.8 ps
     - +265.2 / +98.2 ps
   * - clock gate enables, hold at FF
     - +48.5 ps
     - +53.6 ps
   * - PLL output to the tile clock pins, SS
     - 176.6 to 177.1 ps
     - 175.0 to 175.2 ps
   * - core scan chains
     - eight of 2,852, one of 2,850
     - nine of 2,850
   * - SLVT share
     - 7.5% of 136,448 cells
     - 7.1% of 131,054 cells
   * - spares, tile / spine
     - 480 / 491, reach 22.41 / 22.71 um
     - 476 / 491, reach 22.41 / 22.88 um

Setup and hold come from sign-off's reports, the flat, insertion, skew, gate and PLL figures from
``make checks`` and ``make checks-speed``. RTL and benches did not change, and coverage (100% of lines
and branches at both levels), the mutant scores (tile 29 of 30 and 20 of 20, engine 28 of 30 and 19 of
20), their survivors and lane utilization (97.76% engine, 98.23% tile) came out as in the build of
e78d4e3. The survivors are read against the RTL in the record "Mutant survivors of commit 569d117". The 1.2 GHz flat setup margin fell from 28.8 to 13.8 ps with the tile's deeper tree, and the
tile's hold, now at an input port (``cmd_data[91]`` to its skid register, +6.1 ps at FF), from 9.5 to
6.1 ps. No attempt was made in this revision to bring the tile's tree back to its former depth.
