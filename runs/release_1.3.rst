Release 1.3
===========

Release 1.3 puts spare cells into the base layers of both levels and keeps that base for metal-only
changes. Its design inputs (base netlists, RTL, constraints, flow, views, sign-off configuration) are
those of commit 4466483, whose whole ``make signoff`` run made the build that the release judges. The
commits after it renew ``runs/signoff.csv`` from that run and change the records, the documents and
the pictures. Function, ports, pins, outlines and every transfer at every port are those of release
1.2. Since release 1.2 the design changed in these ways:

* Each tile carries 480 spare cells in 30 groups and the spine 477 in 33, inserted by the floorplan
  before any logic is placed and fixed: inverters, buffers, NAND, NOR, XOR, XNOR, AO22, AOI22 and OAI22
  cells with one tie-low cell a group, denser groups every 18 um along the tile's link strip beside
  the accumulate adders, and at the ring node and the ring head a group with ring-domain scan
  flip-flops, six extra NOR cells and two spare synchronizers (plan, section "Spare cells"). Six core
  scan flip-flops a tile and one in the spine are stitched into the chains, and the spine's splice
  into each tile chain shrinks from 275 to 272 flip-flops, so no core chain exceeds 2,850.
* Each level's netlist as it entered layout is committed as its base netlist (``base/tile.v``,
  ``base/engine.v``), and the layouts are built from it. Digests of each level's base layers, taken
  over their geometry, are committed beside it (``base/*.digest``).
* The stream inputs are padded to their own hold need after the clock tree and in the routed round,
  and the generic repair is kept off them (record "Stream input hold repair").
* New own checks: ``make check-spares``, ``check-base-netlist`` and ``check-base-digest``, each with a
  fault target. The PLL report counts only loaded drivers as unannotated, as the flat check does.
* A metal-only change stage, ``make tile-metal-eco``, with its trial on a scratch copy of the base
  (record "Metal-only change on the spares"). The trial's RTL change is not part of the release.

Whole run
---------

``make signoff`` ran once, whole, on a clean clone of 4466483 with an empty build folder, with
``THREADS=10`` and ``SIGNOFF_FLAGS=--record``. It built both levels from the base netlists to GDS with
their ECO stages and the tile's views, synthesized both levels for the base netlist check, ran the
sign-off command on the tile and then on the engine, and then every own check. It started at
11:15:29 and ended with exit status 0 at 12:00:12, 44 min 43 s of wall time. The engine's design
rule deck took 1,373 s, the longest check.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the figures that
``runs/signoff.csv`` now holds. A first whole run on a clean clone of 9b317f8 (10:31:18 to 11:12:19)
gave the same two verdicts, but failed the own PLL report: its count of drivers without parasitics
took in the 439 open outputs of the spine's spare cells. Commit 4466483 counts only drivers with a
load, as the flat check does, and the run was made again from an empty build. Both runs, and the
development build of 8fbe637, wrote identical final DEFs at both levels, and every sign-off figure of
the two runs but the bench's simulation time was equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.2
     - Tile, 1.3
     - Engine, 1.2
     - Engine, 1.3
   * - setup slack, SS
     - +53.9 ps
     - +63.2 ps
     - +39.5 ps
     - +65.4 ps
   * - hold slack, FF, functional and shift
     - +9.3 ps, +9.3 ps
     - +9.9 ps, +9.9 ps
     - +30.4 ps, +24.5 ps
     - +32.4 ps, +7.7 ps
   * - shift setup slack, SS
     - +5.70 ns
     - +5.59 ns
     - +5.30 ns
     - +5.24 ns
   * - static IR drop, VDD and VSS
     - 0.46% and 0.40%
     - 0.34% and 0.40%
     - 0.96% and 0.83%
     - 0.95% and 0.83%
   * - power at TT, sustained workload (goal)
     - 44.1 mW
     - 43.96 mW (49.5)
     - 188.4 mW
     - 187.8 mW (210)
   * - design rule violations, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - synthesized cells, placed cells
     - 19,990, 24,682
     - 19,990, 25,246
     - 15,585, 25,809
     - 15,610, 26,507
   * - spare cells, groups
     -
     - 480, 30
     -
     - 477, 33
   * - cell area, wire length
     - 3,802.6 um2, 273,910 um
     - 3,864.7 um2, 271,550 um
     - 3,628.4 um2, 220,540 um
     - 3,678.1 um2, 218,362 um
   * - die area (goal)
     - 27,195.8 um2 (27,200)
     - 27,195.8 um2 (27,200)
     - 138,928 um2 (139,000)
     - 138,928 um2 (139,000)
   * - exceptions, endpoints they cover
     - 24, 80
     - 24, 80
     - 33, 4,574
     - 33, 4,574

The engine's worst setup path is no longer a stream input. Its worst hold is one (``s_axis_tdata[77]``
to ``skid_data_q[77]``, +7.7 ps in the shift mode at FF), padded to its need with the flow's 10 ps
margin, of which sign-off's extraction takes 2.3 ps (record "Stream input hold repair"). The engine's
synthesis reads the tile's timing views, so its base netlist has 25 cells more than release 1.2's.

Own checks
----------

.. code-block:: text

   SCAN PASS tile: 3 chains, 5179 scan flops, 5179 shifts
   SCAN PASS engine: 14 chains, 25804 scan flops, 25804 shifts
   FLAT TIMING PASS: setup and hold over both levels, 4 sessions
   CLOCK INSERTION PASS: at most 600 ps and 100 ps skew at SS, boundary hold at FF
   CLOCK GATING PASS: every gate's enable timed, setup at SS and hold at FF
   PLL INTERFACE PASS: bypass arc and lock path reported in build/checks/flat_timing/excerpt.txt
   TILE OUTLINE PASS: utilization 53.64 %, 1.299:1, pins on the long west edge
   CHANNELS PASS: widest channel 5.400 um, no rows in the channels, every tile's long pin edge on the spine
   SLVT PASS: 2.9 % SLVT over 127491 cells, at most 35 % at each level
   PLL IR PASS: static drop at every via stack on the PLL's supply pins at most 1.0 % of 0.7 V, split reported
   PLL KEEPOUT PASS: no cell and no shape below M8 within 5.0 um of the PLL but its own nets on M4
   PLL REPORT PASS: lock, drive and shift paths meet their bounds at SS and FF, keep-out and supply drop pass
   BUMPS PASS: the configuration's bump sources are the grid's, and lie on their own nets' straps in the layout
   SPARES PASS: tile, 480 spares in 30 groups, worst reach 22.41 um (oai) against 24.0 um
   SPARES PASS: engine, 477 spares in 33 groups, worst reach 22.88 um (oai) against 24.0 um

.. code-block:: text

   mode   corner  setup WNS   setup TNS  hold WNS   hold TNS  boundary setup  boundary hold unannotated
   func   ss           62.7         0.0      23.2        0.0            68.9          113.2           0
   func   ff          262.4         0.0       9.5        0.0           504.3           48.4           0
   shift  ss         5228.6         0.0      20.7        0.0          5228.6           95.9           0
   shift  ff         5602.6         0.0       9.5        0.0          5602.6           24.2           0

   corner  sinks  SRAMs  insertion min  insertion max    skew  latest sink
   ss      25716     32          401.1          457.4    56.3  u_tile2/u_loader.weight_wdata_q[44]$_DFF_P_/CLK
   ff      25716     32          272.4          306.2    33.8  u_tile2/u_loader.weight_wdata_q[37]$_DFF_P_/CLK

   clock gates ss: 224 enables, 0 untimed, worst setup 168.6 ps at u_tile0/u_writeback.u_hold_gate.u_icg
   clock gates ff: 224 enables, 0 untimed, worst hold 51.3 ps at u_tile0/u_lanes.g_lane[2].u_lane.u_product_gate.u_icg

   net       tile  share      top  share      sum  limit
   VDD     0.343%   0.5%   0.953%   1.5%   1.295%   2.0%
   VSS     0.404%   0.5%   0.829%   1.5%   1.233%   2.0%
   VDD drop at u_pll: 0.201 % (0.698596 V, worst of 30 via stacks on its pins, at 33.9 8.1 um on M8)
   VSS drop at u_pll: 0.495 % (0.003464 V, worst of 30 via stacks on its pins, at 11.8 10.6 um on M8)

Flat setup rose from +25.4 to +62.7 ps, because the stream inputs' padding no longer loads the
engine's worst path. Flat skew is 56.3 ps at SS (50.0 ps in release 1.2), with the latest sinks among
the loader's registers. The spare flip-flops are counted among the sinks.

The engine's chains are, for each tile, 2,850 and 2,849 flip-flops on ``clk_ref`` (the tile chain of
2,578 or 2,577 and its spine segment of 272) and 24 on ``ring_clk``, and for the spine 2,850 on
``clk_ref`` and 62 on ``ring_clk``. Every chain shifted its pattern through intact, each core chain
within the bound of 2,850.

The base
--------

The whole run is the rebuild from a clean checkout that the base is judged by. Both levels were
built from the committed base netlists at ``THREADS=10``. ``check-base-netlist`` synthesized the
checkout and found both base netlists equal to the synthesis, and ``check-base-digest`` found every
base layer of both levels equal to the committed digests, which were taken on the development build
of 8fbe637 (itself rebuilt from the base netlists with final DEFs identical to the build from
synthesis). No routed database had to be kept.

.. code-block:: text

   BASE NETLIST PASS: tile, base/tile.v (commit c45a837) equals build/tile/synth.v of commit 4466483
   BASE NETLIST PASS: engine, base/engine.v (commit c45a837) equals build/engine/synth.v of commit 4466483
   BASE DIGEST PASS: tile, 21 base layers equal to base/tile.digest (16.5 s)
   BASE DIGEST PASS: engine, 22 base layers equal to base/engine.digest (37.7 s)

Faults
------

After the run, on the same build, ``make checks-faults THREADS=4`` (8 min 2 s, beside the hand-off)
saw each own check fail on its bad input, 19 expected failures, each followed by "failed on its bad
input, as it must". The four new ones:

.. code-block:: text

   SPARES FAIL: tile, 480 spares in 30 groups, worst reach 22.41 um (oai) against 24.0 um
     (spare_g00_inv0/A is open)
   SPARES FAIL: tile, 480 spares in 30 groups, worst reach 22.41 um (oai) against 24.0 um
     (spare_g00_ao0 is not FIXED but PLACED)
   BASE NETLIST FAIL: tile, build/checks/base/tile_lvt.v differs at line 21849
   BASE DIGEST FAIL: tile, 17 of 21 base layers differ from build/checks/base/tile.digest

The base digest fault also saw a copy of the tile's GDS written in reverse cell order pass, and a copy
with one cell moved a site east fail. The other fifteen are those of release 1.2 (scan, scan bound,
flat timing, clock insertion and gating, tile outline, channels, SLVT, PLL keep-out, PLL drop, PLL
report, bumps, power breakdown).

Hand-off
--------

``make handoff THREADS=6`` ran on the same build at commit 40e0640, which compares input setup as well
as input hold in the model read-back with each port's own worst path (9 min 15 s). A first hand-off on
the build of the first whole run had failed the slow model's read-back at 37 stream inputs, up to 50.4
ps pessimistic against sign-off's setup figures, because sign-off keeps each endpoint's worst path
only and the padded skid branch no longer sets the worst path at many of them. Every read-back passed:

.. code-block:: text

   HANDOFF SDC PASS
   ENGINE VIEWS SS PASS: every compared port within 3 ps both ways
   ENGINE VIEWS TT PASS: every compared port within 3 ps both ways
   ENGINE VIEWS FF PASS: every compared port within 3 ps both ways
   FLAT REPORT PASS: 4 sessions, every item present, every class found or without a path

The models read at most 0.2 ps optimistic and 0.9 ps pessimistic. The flat report names the checkout
as 40e0640 with uncommitted changes, which were the renewed ``runs/signoff.csv``. ``make axis-report``,
``make power-breakdown`` and ``make doc-images`` ran on the same build, and their figures, tables and
pictures are in the integration notes, ``runs/power_breakdown_*.csv`` and the README. The flat report
puts the worst hold over both levels at a ring input (``ring_in_valid`` into the ring head, +9.5 ps at
FF, +23.8 ps in release 1.2).

Release runs
------------

The build host of the whole run above was replaced before the release runs on it had ended, and its
build folder was lost with it. Every result was therefore built again on the new host from a clean
clone of 91e3f3b, the commit that first carries the release 1.3 README, whose design inputs are those
of 4466483:

* ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from an empty build folder, 12:36:49 to 13:35:16
  (58 min 27 s, with CI beside it on four threads; the engine's design rule deck took 1,795 s), exit
  status 0. It gave the same two verdicts and the same own check lines as the first whole run, and
  ``--record`` left ``runs/signoff.csv`` unchanged, so every recorded figure is equal. The base
  netlist and base digest checks passed on the second host:

  .. code-block:: text

     SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     BASE NETLIST PASS: tile, base/tile.v (commit c45a837) equals build/tile/synth.v of commit 91e3f3b
     BASE NETLIST PASS: engine, base/engine.v (commit c45a837) equals build/engine/synth.v of commit 91e3f3b
     BASE DIGEST PASS: tile, 21 base layers equal to base/tile.digest (22.2 s)
     BASE DIGEST PASS: engine, 22 base layers equal to base/engine.digest (39.6 s)

* ``make handoff THREADS=4`` on that build, 13:37:24 to 13:53:37 beside the release runs: every
  read-back passed as listed under "Hand-off", the models again at most 0.2 ps optimistic and 0.9 ps
  pessimistic, and the flat report names the checkout as 91e3f3b without changes.
* ``make doc-images`` on that build drew pictures equal byte for byte to the committed ones.
* ``signoff run signoff/tile.toml --release --out build/signoff/tile_release -j 4`` and
  ``signoff run signoff/engine.toml --release --out build/signoff/engine_release -j 7``, side by side
  from 13:37:24, on that build at 91e3f3b. The tile's run ended at 14:02:55 (25 min 31 s), the
  engine's at 14:22:33 (45 min 9 s, of which its design rule deck took 2,703 s), both with exit status
  0. The ``record`` check, which compares each run's main figures with ``runs/signoff.csv``, passed in
  both:

  .. code-block:: text

     SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

* CI, ``.ci/run`` on another fresh clone of 91e3f3b with an empty ``HOME``, 12:36:53 to 12:55:33
  (18 min 40 s), exit status 0.

``make checks-faults`` was not run again on the new host; its 19 expected failures are those of the
first build, above.

What is signed off
------------------

The tile and the engine, each by the sign-off command's whole run with the power goals, and the two
levels together by the project's own checks: flat timing over both levels in both modes at SS and FF,
clock insertion and skew over every flip-flop and SRAM pin, every clock gate's enable, the tile
outline, the channels, the SLVT share, the PLL keep-out, the drop at each via stack on the PLL's
supply pins, the PLL report, the bump list against the grid and the layout, a shift through every
scan chain within its length bound, the spare cells of both levels against their plan, and the base
netlists and base-layer digests against a rebuild from a clean checkout. The hand-off was written
from the same build, and its read-backs of the stand-alone constraints and of the engine's models
passed.

What is open or estimated
-------------------------

* The core spare flip-flops are six a tile and one in the spine, not one in every group as first
  planned, because the nine core chains are at their bound. The metal-only trial used five of a
  tile's six and both spare synchronizers.
* The trial's patch is written by hand and proved only by sign-off's rtl check against the changed
  RTL; no bench exercises the trial's new register bits, and the trial was not run through the
  function checks, drop, power or the engine.
* The base was rebuilt and compared with this machine's tools only, at ``THREADS=10``, on two build
  hosts in turn. The digests are hierarchical, and the SRAMs and the PLL are empty cells in the GDS.
* The engine's shift-mode hold margin at FF is +7.7 ps, at a stream input.
* Hold repair buffers the link between the stages of each spare synchronizer in the engine.
* The SRAMs have typical timing views only, and the PLL's views are written from the requirements'
  figures and scaled by corner, so every figure on a path through them is an estimate. Release 1.2's
  power saving at the SRAM clock pins rests on the kit's SRAM views.
* The design rule deck ran on a sample of windows (57 of the tile's 285 and 284 of the engine's
  1,419), so part of each die is unchecked. The kit has no LVS deck, so the GDS's metal and vias were
  traced to the cells' pins and no device was extracted.
* The tile's RTL check rests on 20,000 random cycles for 136 of its 16,701 compare points (lane
  product registers among them). Equivalence and RTL checks compare in the functional mode only.
* Four mutants survive, as in release 1.2, and two hand-made changes in the lanes' reset terms pass
  every bench run.
* The locked engine bench sends the first beat after a core reset twice when the step before the
  reset is a ring read or a wait. At N = 16 a vector never stalls.
* Flat skew is 56.3 ps at SS. The longest core scan chains are at the bound of 2,850.
* The PLL's drop at its via stacks comes from the project's own analysis of the grid.
* The flat timing report gives each class's worst path only, does not split classes by clock, and
  times SS and FF only. The AXI4-Stream integration figures come from the router's timer.
* The placed pictures do not mark the spares; the routed ones do.
