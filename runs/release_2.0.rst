Release 2.0
===========

Release 2.0 adds a 1.2 GHz speed grade (core clock period 833 ps, PLL divider 12) on a new base and
signs off one layout at both periods: ``tile`` and ``engine`` at 1,000 ps, ``tile_1200mhz`` and
``engine_1200mhz`` at 833 ps (plan, section "Release 2.0"). This record covers the revision from the
whole run of commit cc0e20d (record "Release 2.0 whole run") to the build of commit e78d4e3, whose one
miss, the scan chain bound, was met on a later base with its own release's build (record "Release 2.0
scan chain bound").

Changes since the whole run of cc0e20d
--------------------------------------

Design (commit 1da9729):

* Each unit behind a handshake port gates its side of the transfer with the port's reset, which falls
  at once with the reset pin: the ring head's ready, the ``s_axis`` input buffer, the ``m_axis`` output
  buffer and the tile link's command and response buffers. Before, the ring head ran on the registered
  ring reset and took a byte that ``ring_in_ready`` had refused on the first ring edge after a ring reset,
  which could start an apply or clear ``bad_command``. The head's registers still take the ring reset on
  the second edge after its assertion, the same edge as the apply's copy cancel.
* PLL control's settle counter and ``lock_loss`` see the asynchronously cleared core-run flip-flop only
  through a two-stage synchronizer. Before, a fall of ``lock`` in the setup window of a ring edge could
  split the counter's step from its running code (41) into 40 or 9, releasing the core on ring edge 2
  with ``lock_lost`` left at 0. The counter now passes codes 41 and 42 while the synchronizer catches up
  with a release and runs at 43. A lock pulse between two ring edges now releases on edge 36 (was 34);
  boot, apply, core reset and a long loss of lock keep their edges (interface, section "PLL control").
* ``STATUS.lock`` of the ring head comes from a synchronizer of its own that only the ring reset clears,
  so it reads 1 through a core reset; the settle counter keeps its own lock synchronizer on ``rst_n``.

Layout and sign-off configuration:

* Tile power grid (9b99e86): the SRAM grid's VIA45 whose M4 landing stood 37 nm from the router's wire on
  a position SRAM's pin (the 14 ``M4.S.2`` markers of the engine's deck run on cc0e20d) are removed when
  the grid is built, 110 of them, one per VDD bar of the two position SRAMs; every bar keeps its other
  vias, and the stage fails if one would keep none.
* Engine scan (c7ff542): the spine's splice into each tile core chain is computed from the tile's chain
  lengths and the spine's open core flip-flops for an even split over the nine core chains, instead of a
  fixed 272. On this design it gives the same 272.
* ``signoff/engine.toml`` (83b15ff) names the tile's own 1.0 GHz report, so the engine at 1.0 GHz counts
  each tile at 44.40 mW; the run of cc0e20d had counted the 1.2 GHz figure (223.27 mW against 210).
* Spares (5362bb8): the ring group no longer displaces a point of the main lattice. In the first whole
  run below, five spine cells beside the ring head lay up to 25.74 um from the nearest spare of a kind,
  in a 38 um gap that the displaced point left; the spine now holds 34 groups (491 spares).
* Engine placement (f1c2bfe): the core reset gate (the combinational cone from the tiles' ``rst_n``
  pins back to ports and flip-flops, 9 cells) and the core-run flip-flop are moved after global
  placement to the spine's centre line halfway between the south tiles' ``rst_n`` pin height and the
  middle of the four pins. In the second whole run below, flat timing at 833 ps failed by 23.5 ps on
  ``rst_n`` to the south tiles' core reset synchronizers, whose path climbed 332 um to the gate beside
  the ring head and came back 196 um. The engine's own runs show about 200 ps more slack on that path,
  because the tile views fold the tile's clock latency into the ``rst_n`` pin's check, which the
  ``set_max_delay -ignore_clock_latency`` bound leaves out; the flat check is the one that judges it.
* The base digests were written anew after each change that moved the layout (9c5f41c, 3c0c80d,
  e78d4e3), by ``make base-digests`` on 8-thread builds; the 10-thread whole runs found both levels'
  netlists and base layers equal to them.

Documents: the interface specification states the ring reset's boundary for an apply's copy (asserted
before edge 2 of the apply), the new release edge of a short lock pulse, and closes ten gaps (167cb0c).

Reset-edge bench
----------------

``tests/reset_edges_tb.sv`` (``make sim-edges``, also in ``make ci``) runs five engine cases at the
edges of the resets and of a loss of lock. Each was run on the RTL of commit a4ebffc (that of cc0e20d) and on the
mended RTL, with the simulator, before the mends were committed:

.. code-block:: text

   RTL of cc0e20d
   FAIL test=ring_reset_apply  BENCH FAIL: axis_rst_n fell after the cut APPLY frame, so an apply started
   FAIL test=ring_reset_clear  BENCH FAIL: head STATUS 0x01 after the cut CLEAR frame, expected 0x11
   FAIL test=lock_split        BENCH FAIL: core released on ring edge 2 after the fall of lock, expected 36
                               BENCH FAIL: head STATUS 0x01 after the lock pulse, expected 0x03 (lock_lost set)
   FAIL test=lock_pulse        BENCH FAIL: core released on ring edge 34 after the fall of lock, expected 36
   FAIL test=status_in_reset   BENCH FAIL: STATUS read 2 gave 0x00, ... read 3 gave 0x04 (lock set expected)

   mended RTL
   PASS test=ring_reset_apply
   PASS test=ring_reset_clear
   PASS test=lock_split        (split on the edge of the fall: settle counter 43 before, 43 after)
   PASS test=lock_pulse
   PASS test=status_in_reset   (24 STATUS reads, 16 inside the core reset)

``lock_split`` stands in for the path delays that an RTL simulation lacks: on the ring edge just after a
fall of ``lock`` 0.2 ns before it, every ring flip-flop that samples a function of that fall is given
its value from before the edge, except bit 0 of the settle counter, and the counter's lock synchronizer
misses the pulse. On the old RTL that gives a split of 41 into 40; on the mended RTL the counter
does not depend on the fall at that edge, so the forcing changes nothing. The bench names internal
registers, so it runs on RTL only and is not one of sign-off's benches. ``lock_pulse`` fails on the
old RTL only because the release edge of a short pulse moved from 34 to 36.

The locked benches (15 engine runs and 12 tile runs, two-state and four-state) and the four-state
reset check passed on the mended RTL before the layout runs.

Whole runs
----------

All three are ``make signoff THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from an empty build
folder on a clean clone. Each gave SIGNOFF PASS for all four configurations.

.. list-table::
   :header-rows: 1

   * - Commit
     - Time (UTC)
     - Verdicts
     - Own checks that failed
   * - 9c5f41c
     - 23:42:22 to 00:29:36 (47 min)
     - four SIGNOFF PASS
     - ``SCAN FAIL engine`` (bound), ``SPARES FAIL engine`` (reach 25.74 um against 24.0)
   * - 3c0c80d
     - 00:41:27 to 01:23:12 (42 min)
     - four SIGNOFF PASS
     - ``SCAN FAIL engine`` (bound), ``FLAT TIMING FAIL`` at 833 ps (setup -23.5 ps, func SS)
   * - e78d4e3 (the release's build)
     - 01:58:01 to 02:42:49 (44 min 48 s), exit status 2
     - four SIGNOFF PASS
     - ``SCAN FAIL engine`` (bound)

The release's build, verdict lines:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS engine_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures that this build recorded (``--record``), for all four
configurations. The layout stages of the three runs replayed the 8-thread builds' results at 10
threads: the base checks found both levels equal to digests written from 8-thread builds.

Figures
-------

From the release's build (sign-off's ``report.json`` and the own checks), beside release 1.4's
(whole run of c0de9e2, 1.0 GHz only):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 1,000 ps
     - Release 2.0, 1,000 ps
     - Release 2.0, 833 ps
   * - setup at SS, tile / engine / flat
     - +63.2 / +65.4 / +62.7 ps
     - +148.2 / +205.0 / +195.8 ps
     - +47.4 / +38.0 / +28.8 ps
   * - hold at FF, tile / engine / flat
     - +9.9 / +7.7 (shift) / +9.5 ps
     - +9.5 / +7.6 / +9.5 ps
     - +9.5 / +7.6 / +9.5 ps
   * - scan shift setup at SS, engine
     - +5.24 ns
     - +5.28 ns
     - +5.28 ns
   * - power at TT, tile / engine
     - 43.96 / 187.8 mW
     - 44.40 / 189.61 mW (limits 49.5, 210)
     - 53.15 / 229.49 mW (limits 59.4, 252)
   * - static drop VDD / VSS, tile
     - 0.34 / 0.40%
     - 0.125 / 0.122% (share 0.5%)
     - 0.150 / 0.146%
   * - static drop VDD / VSS, top
     - 0.95 / 0.83%
     - 0.962 / 0.838% (share 1.5%)
     - 1.152 / 1.003%
   * - insertion, PLL output to every flop and SRAM, flat at SS
     - 401 to 457 ps
     - 435.0 to 465.3 ps
     - same layout
   * - skew, flat, SS / FF
     - 56.3 / 33.8 ps
     - 30.3 / 30.4 ps
     - same layout
   * - clock gate enables, setup at SS / hold at FF
     - +153.2 / +51.3 ps
     - +289.8 / +48.5 ps
     - +122.8 / +48.5 ps
   * - PLL output to the tile clock pins, SS
     - 174 ps
     - 176.6 to 177.1 ps
     - same layout
   * - tile utilization, area
     - 53.6%, 27,196 um2
     - 54.45%, 27,196 um2
     - same layout
   * - SLVT share
     - 2.9% of 127,491 cells
     - 7.5% of 136,448 cells
     - same layout
   * - spares, worst reach tile / spine
     - 22.4 um
     - 22.41 / 22.71 um (480 and 491 spares)
     - same layout
   * - coverage, lines and branches
     - 100%
     - 100% at both levels
     - 100% at both levels
   * - mutants caught, tile / engine (all; control)
     - 29 of 30, 20 of 20; 28 of 30, 19 of 20
     - 29 of 30, 20 of 20; 28 of 30, 19 of 20
     - the same
   * - lane utilization, workload
     - 97.8% engine, 98.2% tile
     - 97.76% engine, 98.23% tile
     - 97.76% engine (divider 12 workload)

The flat setup figure is the worst over both levels from ``make check-flat-timing`` (4 sessions
each period); the reset paths to the tiles' core reset synchronizers, which failed in the run of
3c0c80d, have +102.5 ps at 833 ps on the 8-thread build of f1c2bfe (the release's build does not print
them separately). The PLL's supply pins drop 0.201% (VDD) and 0.495% (VSS) at the worst of 30 via stacks.

Surviving mutants in the release's build: tile no. 13 (a stuck bit of a position SRAM wrapper's held
read word); engine no. 10 (``u_tile1.core_rst_n`` stuck at 1 in the tile's port reset, which only delays
the close of the tile's link ports by one core cycle while the spine is in reset as well, so no engine
port shows it), no. 15 (the accumulator SRAM wrapper's ``~we`` stuck at 1) and control no. 97 (a lane's
reset stuck inactive in the writeback's read register). No better test was written for them in this
revision.

Own checks
----------

Printed by the release's build. At 1,000 ps (``make checks``): ``SCAN PASS tile`` (3 chains, 5,185
scan flops), ``SCAN FAIL engine``, ``FLAT TIMING PASS``, ``CLOCK INSERTION PASS``, ``CLOCK GATING
PASS``, ``PLL INTERFACE PASS``, ``TILE OUTLINE PASS`` (54.45%, 1.299:1), ``CHANNELS PASS`` (5.4 um),
``SLVT PASS`` (7.5% of 136,448 cells), ``PLL IR PASS``, ``PLL KEEPOUT PASS``, ``PLL REPORT PASS``,
``BUMPS PASS`` (both configurations), ``SPARES PASS`` (tile 480 spares in 30 groups, 22.41 um; engine
491 in 34 groups, 22.71 um), ``BASE NETLIST PASS`` and ``BASE DIGEST PASS`` at both levels. At 833 ps
(``make checks-speed``): ``FLAT TIMING PASS``, ``CLOCK INSERTION PASS``, ``CLOCK GATING PASS``, ``PLL
INTERFACE PASS``, ``PLL REPORT PASS``.

**Miss: engine scan chain bound.** ``SCAN FAIL engine: 14 chains, 25829 scan flops, 25829 shifts``.
Every chain shifted intact; the eight chains that carry a tile core chain hold 2,852 flip-flops
(2,580 of the tile and 272 of the spine) against the bound of 2,850, and chain 12 holds 2,850. The
design has 25,666 core flip-flops (four tiles of 5,160 and 5,026 in the spine), and nine chains of
2,850 take 25,650, so no split over the nine core chains that the 14 scan ports give can meet the
bound: the longest chain is at least 2,852. The flip-flops that release 2.0 added over release 1.4
(``sum_overflow`` as RTL beside the full set of spares, and the settle counter) are what passed the
bound. Meeting it needs a change to the plan, a fifteenth chain port or a bound that the flip-flop
count allows, and neither was made here; the check stays as it is and fails. The record of cc0e20d
names chains 9 and 10 only; with the same splice and the same tile chains, all eight spliced chains
held 2,852 there as well.

Faults, release runs and hand-off
---------------------------------

On the release's build, after the whole run:

* ``make -k checks-faults THREADS=4`` (02:46:06 to 02:53:13) and ``make -k checks-faults-speed
  THREADS=4`` (to 02:55:09) exited 0: all 19 and all 5 checks failed on their bad inputs, as they must
  (scan shift and scan bound, flat timing, tile outline, channels, SLVT, PLL keep-out, PLL drop, PLL
  report, bumps, power breakdown, spares, base netlist and base digest; at 833 ps flat timing, the PLL
  report and the PLL drop).
* ``make handoff THREADS=4`` (02:46:06 to 03:02:12) exited 0: ``HANDOFF SDC PASS`` at both periods,
  ``ENGINE VIEWS SS/TT/FF PASS`` (every compared port within 3 ps both ways), ``FLAT REPORT PASS`` at
  both periods. ``make doc-images`` then drew the four pictures in ``doc/images``.
* ``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME`` for the four
  configurations, the tiles' with ``-j 2`` from 02:14 beside the engines' whole-run sign-off, the
  engines' with ``-j 3`` from 02:46:06 to 03:35:13, each with its ``record`` check against
  ``runs/signoff.csv``:

  .. code-block:: text

     SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS tile_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     SIGNOFF PASS engine_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

* CI, ``.ci/run`` with an empty ``HOME`` on a clean clone of commit 10ece2f (the documents of this
  record aside, the release's sources), 02:47:25 to 02:58:40, exit status 0, the reset-edge bench's five
  cases among its runs; again on commit 49e6c55, this record's documents and pictures added, 03:42:07 to
  03:55:32, exit status 0.

The build folders were on a machine cache and are not kept.
