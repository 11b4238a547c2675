Release 1.1
===========

Release 1.1 stands on commit 5fc5510. Its design inputs (RTL, constraints, flow, views, sign-off
configuration) are those of 800dc32, whose whole ``make signoff`` run made the build that the release
judges; the commits between them renew ``runs/signoff.csv`` from that run and change the records, the
documents and the pictures. Since release 1.0 the layout and the hand-off changed in five ways:

* Each of the 131 stream inputs drives one BUFx4 in the row under its pin, so the engine's timing
  models read back within 3 ps of sign-off at every port (record "Stream input buffers at the pins").
* The spine's core flip-flops are spliced into the tiles' core scan chains, 275 behind each, so that
  the longest core chain holds 2,834 flip-flops instead of 5,025 (record "Scan chain balance").
* The PLL's static drop is judged at each of the 30 via stacks on each of its supply rails (record
  "PLL supply drop").
* The flat timing report classes every path by the level of its launching and capturing register or
  port, with reset paths in classes of their own (record "Flat timing by boundary class").
* The bump list is generated from the grid. Three VSS bump columns of release 1.0 were fed on the strap
  at the pad's edge and are now fed under the pad (record "Bump list").

Whole run
---------

``make signoff`` ran once, whole, on a checkout of 800dc32 with an empty build folder, with
``THREADS=10`` and ``SIGNOFF_FLAGS=--record``. It built both levels from RTL to GDS with their ECO
stages and the tile's views, ran the sign-off command on the tile and then on the engine, and then
every own check. It started at 02:18:31 and ended with exit status 0 at 02:56:46, 38 min 15 s of wall
time. Memory was not recorded.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the figures that
``runs/signoff.csv`` now holds. The engine's design rule deck took 1,240 s, the longest check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.0 and 1.1
     - Engine, release 1.0
     - Engine, release 1.1
   * - setup slack, SS
     - +50.7 ps
     - +39.7 ps
     - +25.8 ps
   * - hold slack, FF, functional and shift
     - +9.7 ps, +9.7 ps
     - +32.4 ps, +28.6 ps
     - +31.9 ps, +30.2 ps
   * - shift setup slack, SS
     - +5.60 ns
     - +5.24 ns
     - +5.27 ns
   * - static IR drop, VDD and VSS
     - 0.37% and 0.43%
     - 1.31% and 1.12%
     - 1.31% and 1.14%
   * - power at TT, sustained workload
     - 60.3 mW
     - 253.3 mW
     - 253.3 mW
   * - design rule violations, router markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 100%, 100%
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - synthesized cells, placed cells
     - 20,285, 25,225
     - 15,665, 26,412
     - 15,665, 26,334
   * - cell area, wire length
     - 3,820.4 um2, 282,210 um
     - 3,682.1 um2, 218,522 um
     - 3,660.3 um2, 215,235 um
   * - die area (goal)
     - 27,195.8 um2 (27,200)
     - 138,928 um2 (139,000)
     - 138,928 um2 (139,000)
   * - exceptions, endpoints they cover
     - 24, 80
     - 33, 4,574
     - 33, 4,574

The tile's inputs did not change, and its figures are those of release 1.0. The engine's setup
slack fell by 13.9 ps: its worst path is now a stream input, where hold repair at FF puts six
buffers behind the pin buffer (record "Stream input buffers at the pins"). The VSS drop rose with the
corrected bump list.

Own checks
----------

.. code-block:: text

   SCAN PASS tile: 3 chains, 5139 scan flops, 5139 shifts
   SCAN PASS engine: 14 chains, 25641 scan flops, 25641 shifts
   FLAT TIMING PASS: setup and hold over both levels, 4 sessions
   CLOCK INSERTION PASS: at most 600 ps and 100 ps skew at SS, boundary hold at FF
   PLL INTERFACE PASS: bypass arc and lock path reported in build/checks/flat_timing/excerpt.txt
   TILE OUTLINE PASS: utilization 53.47 %, 1.299:1, pins on the long west edge
   CHANNELS PASS: widest channel 5.400 um, no rows in the channels, every tile's long pin edge on the spine
   SLVT PASS: 1.6 % SLVT over 127234 cells, at most 35 % at each level
   PLL IR PASS: static drop at every via stack on the PLL's supply pins at most 1.0 % of 0.7 V, split reported
   PLL KEEPOUT PASS: no cell and no shape below M8 within 5.0 um of the PLL but its own nets on M4
   PLL REPORT PASS: lock, drive and shift paths meet their bounds at SS and FF, keep-out and supply drop pass
   BUMPS PASS: the configuration's bump sources are the grid's, and lie on their own nets' straps in the layout

.. code-block:: text

   mode   corner  setup WNS   setup TNS  hold WNS   hold TNS  boundary setup  boundary hold unannotated
   func   ss           12.0         0.0      25.1        0.0           137.8          110.3           0
   func   ff          233.5         0.0       9.7        0.0           536.3           48.4           0
   shift  ss         5256.6         0.0      25.1        0.0          5256.6          110.3           0
   shift  ff         5593.0         0.0       9.7        0.0          5593.0           39.7           0

   corner  sinks  SRAMs  insertion min  insertion max    skew
   ss      25553     32          424.1          459.0    34.8
   ff      25553     32          271.2          309.5    38.3

   VDD drop at u_pll: 0.204 % (0.698575 V, worst of 30 via stacks on its pins, at 33.9 8.1 um on M8)
   VSS drop at u_pll: 0.505 % (0.003532 V, worst of 30 via stacks on its pins, at 11.8 10.6 um on M8)

The engine's chains are, for each tile, 2,834 and 2,833 flip-flops on ``clk_ref`` (the tile chain
and its spine segment) and 22 on ``ring_clk``, and for the spine 2,825 on ``clk_ref`` and 60 on
``ring_clk``. Every chain shifted its pattern through intact, each core chain within the bound of
2,850.

Flat setup at SS (+12.0 ps) is 13.8 ps below the engine sign-off's on the same stream input path,
because the flat check's budget reference register differs from sign-off's. The boundary figures now
take the worst path of every path group, where release 1.0's took the first one returned (639.9 ps
at func SS in release 1.0 was a recovery path).

After the run, on the same build, ``make checks-faults THREADS=10`` (6 min 38 s) saw each own check
fail on its bad input, 12 of 12, each followed by "failed on its bad input, as it must":

.. code-block:: text

   SCAN FAIL tile: 3 chains, 5139 scan flops, 4286 shifts
   SCAN FAIL engine: 14 chains, 25641 scan flops, 22816 shifts
   FLAT TIMING FAIL: setup and hold over both levels, 4 sessions
   CLOCK INSERTION FAIL: at most 600 ps and 100 ps skew at SS, boundary hold at FF
   TILE OUTLINE FAIL: utilization 53.47 %, 1.000:1
   CHANNELS FAIL: widest channel 15.400 um
   SLVT FAIL: 70.4 % SLVT over 127234 cells, at most 35 % at each level
   PLL KEEPOUT FAIL: 1 cells and 1 shapes below M8 in the keep-out
   PLL IR FAIL: static drop at the PLL's supply pins
   PLL REPORT FAIL: func ss: lock into stage1_q misses its 10 ps bound by 754.9 ps
   BUMPS FAIL: the configuration's bump sources differ from the grid
   BUMPS FAIL: the configuration's bump sources differ from the grid, and 1 of the configured points on no M9 strap of their own net

The engine's scan fault joins chain 12 behind the end of chain 0, and the 5,659 flip-flops of that
chain fail the bound of 2,850 (``chain 12: 5659 flops, over the bound of 2850 on clk_ref``).

Hand-off
--------

``make handoff THREADS=10`` ran on the same build (9 min 5 s) and passed every read-back:

.. code-block:: text

   HANDOFF SDC PASS
   ENGINE VIEWS SS PASS: no compared port over the optimistic limits or more than 3 ps pessimistic
   ENGINE VIEWS TT PASS: no compared port over the optimistic limits or more than 3 ps pessimistic
   ENGINE VIEWS FF PASS: no compared port over the optimistic limits or more than 3 ps pessimistic
   FLAT REPORT PASS: 4 sessions, every item present, every class found or without a path

The models now meet 3 ps both ways (at most 0.2 ps optimistic and 0.9 ps pessimistic), where release
1.0's read 6.5 ps optimistic at input hold against a widened limit of 8 ps. ``make axis-report`` and
``make doc-images`` ran on the same build, and their figures and pictures are in the integration
notes and the README.

Release runs
------------

``signoff run --release`` ran on each level from a checkout of 5fc5510 on the build of the whole run,
side by side from 03:18:47, each with an output folder of its own:

.. code-block:: text

   signoff run signoff/tile.toml --release --out build/signoff/tile_release -j 4
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/engine.toml --release --out build/signoff/engine_release -j 8
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs include ``record``, which found every recorded figure of each level within 2% of
``runs/signoff.csv``, and the engine's ``levels``, which found the tile's own whole run on the same
GDS and RTL. The release bars left nothing open, and the pending list is empty.

.. code-block:: text

   tile:   setup_slack_ns=0.050653 hold_slack_ns=0.009651 power_mw=60.333 synth_cells=20285
           die_area_um2=27196 exceptions=24 excepted_endpoints=80
   engine: setup_slack_ns=0.025834 hold_slack_ns=0.030229 power_mw=253.28 synth_cells=15665
           die_area_um2=1.3893e+05 exceptions=33 excepted_endpoints=4574

Further checks on the release build
-----------------------------------

Two more draws of the engine's design rule sample ran on the same build after the release runs,
side by side, each with its own output folder (``signoff run signoff/engine.toml --only drc --seed N
--out build/signoff/engine_drc_seedN -j 5``, seeds 1 and 2). Both passed (``PASS drc 3 of 3 items
passed``, 1,970 s and 1,933 s), each on 284 of the 1,419 windows; how far the draws overlap was not
counted.

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh checkout of 5fc5510 with an empty build
folder in 11 min 39 s.

What is signed off
------------------

The tile and the engine, each by the sign-off command's whole run and its release bars, and the two
levels together by the project's own checks: flat timing over both levels in both modes at SS and FF,
clock insertion and skew, the tile outline, the channels, the SLVT share, the PLL keep-out, the drop
at each via stack on the PLL's supply pins, the PLL report, the bump list against the grid and the
layout, and a shift through every scan chain within its length bound. The hand-off was written from
the same build, and its read-backs of the stand-alone constraints and of the engine's models passed.

What is open or estimated
-------------------------

* The SRAMs have typical timing views only, and the PLL's views are written from the requirements'
  figures and scaled by corner, so every figure on a path through them is an estimate.
* The design rule deck ran on a sample of windows: 57 of the tile's 285 and 284 of the engine's
  1,419. Markers in rules that the kit's own cells break (20,646 in the tile, 388,666 in the engine)
  are not judged. The extra draws of release 1.0 (tile seeds 1 to 4) hold for the tile, whose layout is
  unchanged, and the engine's new layout passed two more draws (seeds 1 and 2); how far the draws
  overlap was not counted, so part of each die is still unchecked.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device
  was extracted. The PLL and, at the tile, the SRAMs are black boxes taken as their LEF pins.
* The PLL's drop at its via stacks comes from the project's own analysis of the grid, which draws a
  macro's current along its pins where sign-off draws it at their centres; sign-off's own map holds
  one node for the PLL (record "PLL supply drop").
* The tile's RTL check rests on 20,000 random cycles for 206 of its 16,589 compare points. Equivalence
  and RTL checks compare in the functional mode only (scan held off).
* Three engine mutants survive (record "Engine mutant survivors").
* The flat timing report gives each class's worst path only, does not split classes by clock, and
  times SS and FF only. Its refusals of an unclassified path and of a session's worst slack outside
  every class were seen to fail on bad session figures after the release, not on a path that the
  timer classes wrongly.
* The spliced scan segments start 15 to 64 um from their tile pins, and their size (275) is a fixed
  figure of the placement script; the scan check's bound of 2,850 guards it.
* The AXI4-Stream integration figures come from the router's timer, whose budget reference register
  differs from sign-off's by a few ps of latency.
