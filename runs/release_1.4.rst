Release 1.4
===========

Release 1.4 adds a sticky ``sum_overflow`` bit to each tile's ``STATUS`` register (bit 4), with its
clear in ``CLEAR`` bit 2, as a change in the metal and via layers of release 1.3's base (plan, section
"Status overflow"; interface, section "Sum overflow"). Ports, pins, transfers, outlines and the tile's
abstract are those of release 1.3. The frozen design's RTL, model, benches, constraints and layout
scripts are those of release 1.3, so that make rebuilds its base, and the change is held in
``eco/sum_overflow/``:

* ``rtl.patch``, ``model.patch`` and ``bench.patch``, which make applies to a copy of the sources under
  the build folder, and the change's cases, which the patched generator writes into that copy;
* ``gates.toml``, the gate patch: 45 cells on the tile's spares, each flip-flop on a named spare, which
  the tile's stage (``make sum-overflow-tile``) puts onto the rebuilt base's routed database. The
  engine's stage takes the routed engine over with the changed tile's views and GDS and checks that no
  instance moved or changed.

Each level has a sign-off configuration for the change (``signoff/tile_sum_overflow.toml``,
``signoff/engine_sum_overflow.toml``) with the level's locked limits, the patched sources and benches,
the synthesis of the patched RTL, and a frozen table from release 1.3's routed layout, with goals on the
frozen figures. ``make signoff`` builds and signs off the base and the change at both levels, and runs
the own checks on both. Besides the change, the engine bench's repeated first beat after a core reset
is fixed in ``tb/engine_tb.sv`` (record "Status overflow change").

Whole runs
----------

The release's build is ``make signoff THREADS=10 SIGNOFF_JOBS=7`` from an empty build folder on a clean
clone of commit c0de9e2, whose design inputs are those of commit 071a884, 20:50:39 to 22:22:50 (92 min
11 s), exit status 0. The base's layouts were rebuilt from the committed base netlists, and the
change's stages ran on them. The tiles' sign-off runs, base and change, ran side by side on seven
threads each, then the engines'. All four gave SIGNOFF PASS, each with its ``record`` check against the
figures that ``runs/signoff.csv`` holds:

.. code-block:: text

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_sum_overflow: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS engine_sum_overflow: 31 passed; not applicable: antenna, rebuilt, faults

All 56 figures of the four configurations in ``runs/signoff.csv`` came out equal, to the last digit
written there, to those of the run that recorded them. Every own check of the base and of the change
passed; the lines are under "Own checks".

A second whole run, ``make signoff THREADS=10 SIGNOFF_JOBS=7`` from an empty build folder on a clean
clone of commit a1a5a02, whose only change to what runs is the scan check's two-step build (commit
9d04c19, under "Own checks"), 23:33:35 to 01:09:42 (96 min 7 s), exit status 0, gave the same four
verdict lines, all 56 recorded figures equal again, and every own check of the base and of the change
passed; each engine scan build verilated the tile once. On its build ``make -k checks-faults``
(01:09:42 to 01:21:56) and ``make -k checks-faults-sum-overflow`` (01:21:56 to 01:34:00) exited 0,
with all 19 and all 19 checks failing on their bad inputs, as they must. No hand-off or release run
was made on that build.

The figures in ``runs/signoff.csv`` were written by ``--record`` in the whole run ``make signoff
THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` of commit 071a884, 18:52:58 to 20:15:45 (82 min
47 s), which gave the same four verdicts (the ``record`` checks not applicable, since it wrote them)
and left the base's figures equal. That run ended with exit status 2, because one own check of the
base failed: the engine's scan shift check could not link its simulator (``SCAN FAIL engine: the
simulator did not build``). The hierarchical build stopped at the link of the tile's library:

.. code-block:: text

   /usr/bin/ld: Vscan_shift_tb__ALL.a(tile.o): in function `tile_protectlib_create':
   tile.cpp:(.text+0x77): undefined reference to `Vtile::Vtile(char const*)'

The tile's library was present in the build folder afterwards, and ``make check-scan-engine`` alone on
the same build, right after the run, built and passed (``SCAN PASS engine: 14 chains, 25804 scan flops,
25804 shifts``, 3 min 54 s). The same check passed on the changed netlists later in that run, and on
both levels in the release's build. Its cause, found later in a fault check of the release's build
that failed the same way, is under "Own checks". That run's build folder was lost when the machine was restarted, before the engine change's release
run on it had ended, so the release's build above was made again from a clean clone.

A first whole run of commit 9943cdc, before the ordering above, had started the engines' sign-off
beside the tiles'. The tile, the tile's change and the engine's change passed, and the engine failed
``levels`` (``tile: no run of its own has judged this GDS``) on the GDS that the tile's run, then still
running, passed. The engine's run takes its tile run's verdict when it starts, so ``make signoff`` now
signs off the tiles first (commit 071a884).

Frozen figures and goals of the change, from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Engine
   * - kept
     - base layers, ports, pins, pin order, outline, clock tree (20 excepted sinks: the ten used spare
       flip-flops by their spare and their new names)
     - base layers, ports, pins, pin order, outline, clock tree, netlist, placement
   * - ``cells_added``, ``cells_removed``
     - 45, 45 (goal 45)
     - 0, 0 (goal at most 0)
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - 0, 0
   * - ``nets_rerouted``
     - 90
     - 0
   * - ``frozen``, ``goals``
     - 7 of 7, 8 of 8
     - 8 of 8, 7 of 7

The changed figures beside release 1.3's, from the release's build, where the run of 071a884 gave the
same (the base's figures equal release 1.3's in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (base)
     - Release 1.4 (change)
   * - tile setup at SS, hold at FF
     - +63.2 ps, +9.9 ps
     - +63.2 ps, +9.9 ps
   * - carry to each wrap register at SS, tile stage
     -
     - +108.9, +70.9, +96.0, +77.7 ps
   * - engine setup at SS, hold in shift at FF
     - +65.4 ps, +7.7 ps
     - +65.4 ps, +7.7 ps
   * - flat setup at SS, hold at FF
     - +62.7 ps, +9.5 ps
     - +62.7 ps, +9.5 ps
   * - clock gate enables, setup at SS, flat
     - +168.6 ps
     - +153.2 ps (``u_tile0/u_writeback.u_hold_gate``, whose enable's ``writing_q`` now also drives the
       qualifier gates)
   * - skew over every flip-flop and SRAM pin, SS
     - 56.3 ps
     - 56.3 ps
   * - tile power at TT, engine power
     - 43.956 mW, 187.81 mW
     - 43.956 mW, 187.81 mW
   * - static drop, tile and engine
     - 0.34% and 0.40%, 0.95% and 0.83%
     - the same
   * - tile timed endpoints, excepted endpoints
     - 23,092, 80
     - 23,108, 88
   * - tile synthesis cells (``files.synth``)
     - 19,990 (``base/tile.v``)
     - 19,624 (synthesis of the changed RTL)
   * - mutants, tile and engine
     - 29 of 30 and 20 of 20, 28 of 30 and 19 of 20
     - the same, with the same survivors (14; 9, 14 and 98)

The change's rtl check left 210 of 16,725 compare points to random cycles (lane products and the skip
controller's popcount), none of them in the change.

Own checks
----------

``make checks`` on the base and ``make checks-sum-overflow`` on the change, in the release's build:

.. code-block:: text

   FOUR STATE PASS
   CHANGE BASE LAYERS PASS: tile, every base layer but M1.drawing equal to base/tile.digest
   CHANGE BASE LAYERS PASS: engine, every base layer but M1.drawing equal to base/engine.digest
   SCAN PASS tile: 3 chains, 5179 scan flops, 5179 shifts
   SCAN PASS engine: 14 chains, 25804 scan flops, 25804 shifts
   FLAT TIMING PASS: setup and hold over both levels, 4 sessions
   CLOCK INSERTION PASS: at most 600 ps and 100 ps skew at SS, boundary hold at FF
   CLOCK GATING PASS: every gate's enable timed, setup at SS and hold at FF
   PLL INTERFACE PASS: bypass arc and lock path reported in build/checks_sum_overflow/flat_timing/excerpt.txt
   TILE OUTLINE PASS: utilization 53.64 %, 1.299:1, pins on the long west edge
   CHANNELS PASS: widest channel 5.400 um, no rows in the channels, every tile's long pin edge on the spine
   SLVT PASS: 2.9 % SLVT over 127491 cells, at most 35 % at each level
   PLL IR PASS: static drop at every via stack on the PLL's supply pins at most 1.0 % of 0.7 V, split reported
   PLL KEEPOUT PASS: no cell and no shape below M8 within 5.0 um of the PLL but its own nets on M4
   PLL REPORT PASS: lock, drive and shift paths meet their bounds at SS and FF, keep-out and supply drop pass
   BUMPS PASS: the configuration's bump sources are the grid's, and lie on their own nets' straps in the layout
   SPARES PASS: tile, 435 spares free and 45 used by the change in 30 groups, worst reach 22.41 um (oai) against 24.0 um
   SPARES PASS: engine, 477 spares in 33 groups, worst reach 22.88 um (oai) against 24.0 um

The base's checks gave the same lines on the base's layouts (``SPARES PASS: tile, 480 spares in 30
groups``), with ``BASE NETLIST PASS`` and ``BASE DIGEST PASS`` at both levels. The change's base-layer
check prints the digest comparison's ``BASE DIGEST FAIL`` line for the changed layouts, which differ in
M1.drawing alone, before its own verdict. Flat insertion is 401.1 to 457.4 ps at SS over 25,716 sinks
with 32 SRAM pins, and the PLL output reaches every tile clock pin within 174.1 ps at SS, as in release
1.3.

The faults of the own checks ran on the release's build after the whole run, at four threads: ``make -k
checks-faults`` (22:35:02 to 22:45:17) and ``make -k checks-faults-sum-overflow`` (22:45:17 to
22:55:06). In the change's, all 19 checks failed on their bad inputs, as they must, among them ``make
check-spares-sum-overflow-fault`` (a used spare left out of the change's table) and ``make
check-change-base-layers-fault`` (a kit cell moved a site). In the base's, 18 did, and one did not:
``check-scan-bound-fault`` never reached its chain-length check, because its simulator did not build
(exit status 2). Its build log shows the tile's verilation started twice at once by the simulator's
own parallel build step, and one compile reading the tile's header while the other rewrote it
(``Vtile__Syms.h:36:3: error: expected unqualified-id at end of input``); the link failure of the
engine's scan check in the run of 071a884 had the same shape. The scan check builds in two steps since
commit 9d04c19 (verilation, then make on the generated makefile), so that the tile is verilated and
compiled once. On the release's build with that commit's script, ``make -k -j 3
check-scan-tile check-scan-engine check-scan-fault check-scan-bound-fault`` (23:10:31 to 23:15:37,
exit status 0) passed both checks (``SCAN PASS tile: 3 chains, 5179 scan flops, 5179 shifts``,
``SCAN PASS engine: 14 chains, 25804 scan flops, 25804 shifts``), and both faults failed as they
must, the bound fault now on its chain-length line; each engine build log shows the tile verilated
once and its library built once.


Release runs
------------

On the release's build, at commit c0de9e2:

* ``make handoff THREADS=4``, 22:23:00 to 22:35:02, exit status 0: ``HANDOFF SDC PASS``, ``ENGINE VIEWS
  SS PASS``, ``TT PASS`` and ``FF PASS`` (every compared port of the engine's timing views within 3 ps
  of the flat reference both ways; at worst 0.2 ps optimistic and 0.9 ps pessimistic), and ``FLAT
  REPORT PASS`` with the flat figures above (func SS: worst setup +62.7 ps, hold +23.2 ps; func FF:
  setup +262.4 ps, hold +9.5 ps).
* ``signoff run signoff/tile_sum_overflow.toml --release --out build/signoff_release/tile_sum_overflow
  -j 5``, 22:23:00 to 22:40:30, exit status 0, with ``record`` 16 of 16 and ``goals`` 8 of 8:

  .. code-block:: text

     SIGNOFF PASS tile_sum_overflow: 30 passed; not applicable: antenna, rebuilt, levels, faults

* ``signoff run signoff/engine_sum_overflow.toml --release --out
  build/signoff_release/engine_sum_overflow -j 6``, 22:23:00 to 23:06:23, exit status 0, with ``frozen``
  8 of 8, ``goals`` 7 of 7, ``levels`` 1 of 1 and ``record`` 16 of 16:

  .. code-block:: text

     SIGNOFF PASS engine_sum_overflow: 31 passed; not applicable: antenna, rebuilt, faults

The release runs and the hand-off ran side by side after the whole run. On the build of commit 071a884,
the tile's release run had given the same verdict (19:59:11 to 20:19:08) and ``make handoff`` the same
read-back figures (20:17:00 to 20:27:55); the engine's release run there had passed every group up to
``mutants`` when the machine was restarted, and gave no verdict.

CI, ``.ci/run`` on a fresh clone of commit 9d04c19 with an empty home folder, 23:17:35 to 23:33:15
(15 min 40 s), exit status 0: the model tests, the function checks of the four configurations, and
the flows' early checks. A first start of it under ``env -i`` stopped at once, since sign-off found
the kit's libraries through ``FLOW_HOME``, which the machine sets and ``.ci/run`` does not. CI of
commit 862b227 had passed the same way (18:21:47 to 18:38:09).

What is signed off
------------------

The tile and the engine, base and change, each by the sign-off command's whole run with its goals, and
the change by its own frozen comparison and goals: at the tile 45 renamed spares and no cell moved or
resized, with the abstract equal to the base's, and at the engine no cell added, removed, resized or
moved. The two levels together by the project's own checks on the change's layouts: flat timing in both
modes at SS and FF, clock insertion and skew over every flip-flop and SRAM pin, every clock gate's
enable, the four-state reset check on the changed RTL, a shift through every scan chain within its
bound, the PLL report, drop and keep-out, outline, channels, SLVT share, bumps, the spares of both
levels judged against the change's table, and the changed layouts' base layers against release 1.3's
digests. The new bit is specified in the interface, modelled, and covered by a bench run at each level;
the review's rows 21 to 24 name what covers each finding.

Open items
----------

* The scan shift check's simulator build raced in its own parallel step: the run of 071a884 lost the
  base engine's scan check to it, and the release's build the base's ``check-scan-bound-fault``. The
  two-step build of commit 9d04c19 came after the release's whole run; it has run clean in the second
  whole run (a1a5a02) and its faults, but the hand-off and release runs stand on the build of c0de9e2.
* A tile keeps one free core spare flip-flop (g10), one ring flip-flop and no spare synchronizer. The
  writeback strip has no free XNOR2 within 24 um of some cells (27.3 um at worst), so a change of this
  size, or one that needs a crossing or a second core register, needs a new base.
* The engine's frozen comparison starts from the base sign-off run's written-out layout, because
  sign-off refuses a start whose DEF equals the final one, which a change inside the tile leaves.
* The changed layouts differ from the base digests in M1.drawing, where the router lands vias on the
  rewired spare pins; ``check-change-base-layers`` accepts that layer alone.
* The change's verification misses a wrap stored during a held clear that sets the bit for a single core
  cycle; the reset timed into a vector's stores rests on tuned waits; the upper end of the status
  latency is not tested exactly (record "Status overflow change").
* The short core resets and the resets at any step of ``reset_run`` are generated by the patched model
  only, so they run on the change's sources; the base's bench runs release 1.3's cases.
* The default mutant draw put no mutant in the new logic; a second draw put one there, which the bench
  caught, and left survivors in the released logic that were not analysed.
* Carried over from release 1.3: SRAM views typical only and PLL views estimates; the design rule deck
  samples windows and the kit has no LVS deck; the tile's RTL check rests on random cycles for 210
  points; four mutants survive; the flat report gives each class's worst path only; the engine's shift
  hold margin at FF is +7.7 ps at a stream input; the base digests are hierarchical and were compared
  with this machine's tools only.
