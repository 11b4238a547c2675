Release 1.2
===========

Release 1.2 recovers power. Its design inputs (RTL, constraints, flow, views, sign-off
configuration) are those of commit 50cde71, whose whole ``make signoff`` run made the build that the
release judges. The commits after it renew ``runs/signoff.csv`` from that run and change the records,
the documents and the pictures. Since release 1.1 the design changed in these ways:

* Each SRAM wrapper clocks its SRAM through a clock gate of its own, enabled by the chip enable, and
  its hold register through one enabled by the registered read flag. The placement step puts each
  SRAM gate beside its SRAM's clock pin, and the clock step feeds it from a buffer of its own at the
  tree net where the SRAM pin meets the registers' mean arrival (record "SRAM clock gates on the
  tree").
* The activation bank is read on a block's first step only, and the wrapper holds the word for the
  other N - 1 steps. The block copies, the weight and position registers, and each lane's operand and
  product registers are gated on idle and zero-weight steps, with a registered zero flag that forces
  the adder's product input to zero. Every new gate is also open while the unit reset is asserted.
* The sign-off configurations carry the specification's power goals: tile at most 49.5 mW, engine at
  most 210 mW.
* The tile bench has three new runs (``zero_first``, ``stall``, ``reset_run``) and the engine bench
  one (``reset_run``), for the review findings 14 and 15 of the power recovery.
* The flat check times every clock gate's enable, and the power of each level is split by part and
  by unit from sign-off's power by instance (``make power-breakdown``).
* The hand-off's read-back of the engine models compares input hold with each port's own worst hold
  path and holds it to 3 ps both ways (record "Stream input paths").

Whole run
---------

``make signoff`` ran once, whole, on a checkout of 50cde71 with an empty build folder, with
``THREADS=10`` and ``SIGNOFF_FLAGS=--record``. It built both levels from RTL to GDS with their ECO
stages and the tile's views, ran the sign-off command on the tile and then on the engine, and then
every own check. It started at 05:48:22 and ended with exit status 0 at 06:33:40, 45 min 18 s of wall
time. Memory was not recorded.

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the figures that
``runs/signoff.csv`` now holds. The engine's design rule deck took 1,461 s, the longest check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 1.1
     - Tile, 1.2
     - Engine, 1.1
     - Engine, 1.2
   * - setup slack, SS
     - +50.7 ps
     - +53.9 ps
     - +25.8 ps
     - +39.5 ps
   * - hold slack, FF, functional and shift
     - +9.7 ps, +9.7 ps
     - +9.3 ps, +9.3 ps
     - +31.9 ps, +30.2 ps
     - +30.4 ps, +24.5 ps
   * - shift setup slack, SS
     - +5.60 ns
     - +5.70 ns
     - +5.27 ns
     - +5.30 ns
   * - static IR drop, VDD and VSS
     - 0.37% and 0.43%
     - 0.46% and 0.40%
     - 1.31% and 1.14%
     - 0.96% and 0.83%
   * - power at TT, sustained workload (goal)
     - 60.3 mW
     - 44.1 mW (49.5)
     - 253.3 mW
     - 188.4 mW (210)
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
     - 100%, 100%
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - synthesized cells, placed cells
     - 20,285, 25,225
     - 19,990, 24,682
     - 15,665, 26,334
     - 15,585, 25,809
   * - cell area, wire length
     - 3,820.4 um2, 282,210 um
     - 3,802.6 um2, 273,910 um
     - 3,660.3 um2, 215,235 um
     - 3,628.4 um2, 220,540 um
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

The engine's worst setup path is still a stream input (``s_axis_tdata[30]``), now at +39.5 ps; the
hold repair behind its pin buffer is set by the same causes as in release 1.1 (record "Stream input
paths"). The tile's VDD drop rose although its power fell: the peak lies at a tree buffer whose net
feeds two of the SRAM gates' tap buffers (record "SRAM clock gates on the tree").

Power
-----

.. code-block:: text

   tile    goals power_mw | 44.095 (at most 49.5)
   engine  goals power_mw | 188.39 (at most 210)
   engine  note: each tile counts with the 44.09 mW of its own run

The split by part and by unit, before and after, is in the record "Power of release 1.2". Of the
tile's saving of 16.2 mW, 14.7 mW is at the SRAM clock pins and rests on the kit's SRAM views, which
charge every clock edge; with a compiled SRAM's view, which usually charges little for an edge with
the chip enable low, that part would be smaller, while the 1.6 mW saved in the registers, clock tree
and logic would stand.

Own checks
----------

.. code-block:: text

   SCAN PASS tile: 3 chains, 5171 scan flops, 5171 shifts
   SCAN PASS engine: 14 chains, 25769 scan flops, 25769 shifts
   FLAT TIMING PASS: setup and hold over both levels, 4 sessions
   CLOCK INSERTION PASS: at most 600 ps and 100 ps skew at SS, boundary hold at FF
   CLOCK GATING PASS: every gate's enable timed, setup at SS and hold at FF
   PLL INTERFACE PASS: bypass arc and lock path reported in build/checks/flat_timing/excerpt.txt
   TILE OUTLINE PASS: utilization 53.40 %, 1.299:1, pins on the long west edge
   CHANNELS PASS: widest channel 5.400 um, no rows in the channels, every tile's long pin edge on the spine
   SLVT PASS: 2.7 % SLVT over 124537 cells, at most 35 % at each level
   PLL IR PASS: static drop at every via stack on the PLL's supply pins at most 1.0 % of 0.7 V, split reported
   PLL KEEPOUT PASS: no cell and no shape below M8 within 5.0 um of the PLL but its own nets on M4
   PLL REPORT PASS: lock, drive and shift paths meet their bounds at SS and FF, keep-out and supply drop pass
   BUMPS PASS: the configuration's bump sources are the grid's, and lie on their own nets' straps in the layout

.. code-block:: text

   mode   corner  setup WNS   setup TNS  hold WNS   hold TNS  boundary setup  boundary hold unannotated
   func   ss           25.4         0.0      31.4        0.0           142.5           99.2           0
   func   ff          244.8         0.0       9.9        0.0           545.5           41.9           0
   shift  ss         5286.1         0.0      31.4        0.0          5286.1           99.4           0
   shift  ff         5603.7         0.0       9.9        0.0          5603.7           40.1           0

   corner  sinks  SRAMs  insertion min  insertion max    skew  latest sink
   ss      25681     32          429.4          479.4    50.0  u_tile2/u_memory.g_bank[1].u_position.hold_q[13]$_DFF_P_/CLK
   ff      25681     32          280.0          321.1    41.1  u_tile2/u_memory.g_bank[1].u_position.hold_q[0]$_DFF_P_/CLK

   clock gates ss: 224 enables, 0 untimed, worst setup 210.3 ps at u_tile0/u_memory.g_bank[1].u_accumulator.u_ram_gate.u_icg
   clock gates ff: 224 enables, 0 untimed, worst hold 49.0 ps at u_tile0/u_lanes.g_lane[2].u_lane.u_product_gate.u_icg

   net       tile  share      top  share      sum  limit
   VDD     0.456%   0.5%   0.956%   1.5%   1.412%   2.0%
   VSS     0.402%   0.5%   0.832%   1.5%   1.234%   2.0%
   VDD drop at u_pll: 0.201 % (0.698596 V, worst of 30 via stacks on its pins, at 33.9 8.1 um on M8)
   VSS drop at u_pll: 0.495 % (0.003465 V, worst of 30 via stacks on its pins, at 11.8 10.6 um on M8)

The insertion and skew cover every flip-flop and every SRAM clock pin on the core clock, flat, the
SRAM pins through their gates (429.4 to 473.7 ps at SS). The clock gate figures cover the 56 gates of
each of the four tiles (the spine has none). By kind, over the four tiles, from the flat sessions'
gate reports (``build/checks/flat_timing/func_ss.gating.rpt`` and ``func_ff.gating.rpt``), in ps:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Setup at SS
     - Hold at FF
   * - SRAM gates (``u_ram_gate``), new
     - 32
     - 210.3
     - 130.5
   * - SRAM hold-register gates (``u_hold_gate``), new
     - 32
     - 423.0
     - 119.8
   * - block copies (``u_block_gate``), new
     - 4
     - 303.7
     - 155.0
   * - weight and position registers (``u_step_gate``), new
     - 4
     - 460.7
     - 134.3
   * - lane operands (``u_operand_gate``), new
     - 64
     - 468.2
     - 78.4
   * - lane products (``u_product_gate``), new
     - 64
     - 540.5
     - 49.0
   * - loader, writeback and lane gates of release 1.1
     - 24
     - 236.1
     - 130.9

The engine's chains are, for each tile, 2,850 and 2,849 flip-flops on ``clk_ref`` (the tile chain of
2,575 or 2,574 and its spine segment of 275) and 22 on ``ring_clk``, and for the spine 2,825 on
``clk_ref`` and 60 on ``ring_clk``. Every chain shifted its pattern through intact, each core chain
within the bound of 2,850, the longest at the bound.

After the run, on the same build, ``make checks-faults THREADS=5`` (9 min 23 s, beside the hand-off)
saw each own check fail on its bad input, 15 expected failures in 13 targets, each followed by
"failed on its bad input, as it must":

.. code-block:: text

   SCAN FAIL tile: 3 chains, 5171 scan flops, 4313 shifts
   SCAN FAIL engine: 14 chains, 25769 scan flops, 22944 shifts
     clock gate setup -489.7 ps at SS
   FLAT TIMING FAIL: setup and hold over both levels, 4 sessions
   CLOCK INSERTION FAIL: at most 600 ps and 100 ps skew at SS, boundary hold at FF
   CLOCK GATING FAIL: every gate's enable timed, setup at SS and hold at FF
   TILE OUTLINE FAIL: utilization 53.40 %, 1.000:1
   CHANNELS FAIL: widest channel 15.400 um
   SLVT FAIL: 72.1 % SLVT over 124537 cells, at most 35 % at each level
   PLL KEEPOUT FAIL: 1 cells and 1 shapes below M8 in the keep-out
   PLL IR FAIL: static drop at the PLL's supply pins
   PLL REPORT FAIL: func ss: lock into stage1_q misses its 10 ps bound by 516.1 ps
   BUMPS FAIL: the configuration's bump sources differ from the grid
   POWER BREAKDOWN FAIL: build/checks/faults/instances_cut.tsv:57591: row not parsed, 1 fields: 'FILLE'
   POWER BREAKDOWN FAIL: tile: the parts add up to 16.095 mW, and sign-off's power_mw is 44.095 mW

The flat fault's constraints (a 300 ps core period and 700 ps of source latency) must fail setup,
insertion and the clock gate enables, and failed all three.

Hand-off
--------

``make handoff THREADS=6`` ran on the same build beside the fault targets (12 min 55 s) and passed
every read-back. The working tree then held the renewed ``runs/signoff.csv`` and record edits, which
the flat report names as uncommitted changes.

.. code-block:: text

   HANDOFF SDC PASS
   ENGINE VIEWS SS PASS: every compared port within 3 ps both ways
   ENGINE VIEWS TT PASS: every compared port within 3 ps both ways
   ENGINE VIEWS FF PASS: every compared port within 3 ps both ways
   FLAT REPORT PASS: 4 sessions, every item present, every class found or without a path

The models read at most 0.2 ps optimistic and 0.9 ps pessimistic, input hold compared with each of
the 131 stream and 9 ring inputs' own worst hold path. ``make axis-report``, ``make power-breakdown``
and ``make doc-images`` ran on the same build, and their figures, tables and pictures are in the
integration notes, the power record and the README.

Release runs
------------

``signoff run --release`` ran on each level from a checkout of eaa87d3 on the build of the whole run,
side by side from 06:51:32, each with an output folder of its own:

.. code-block:: text

   signoff run signoff/tile.toml --release --out build/signoff/tile_release -j 4
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/engine.toml --release --out build/signoff/engine_release -j 8
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 18 min 12 s and the engine's 27 min 59 s. Both include ``record``, which found
every recorded figure of each level within 2% of ``runs/signoff.csv``, and ``goals``, which holds the
power goals, and the engine's ``levels`` found the tile's own whole run on the same GDS and RTL. The
release bars left nothing open, and the pending list is empty.

.. code-block:: text

   tile:   setup_slack_ns=0.053928 hold_slack_ns=0.009339 power_mw=44.095 synth_cells=19990
           die_area_um2=27196 exceptions=24 excepted_endpoints=80
   engine: setup_slack_ns=0.039539 hold_slack_ns=0.024498 power_mw=188.39 synth_cells=15585
           die_area_um2=1.3893e+05 exceptions=33 excepted_endpoints=4574

CI (``.ci/run`` with an empty ``HOME``) passed on a fresh checkout of eaa87d3 with an empty build
folder in 14 min 52 s, beside the release runs.

Further checks on the release build
-----------------------------------

More draws of the design rule sample ran on the same build after the release runs, each with its
own output folder (``signoff run signoff/LEVEL.toml --only drc --seed N --out
build/signoff/LEVEL_drc_seedN``): the tile's seeds 1 to 4 (-j 4 and -j 3, 552 to 748 s each) and the
engine's seeds 1 to 3 (-j 5 and -j 6, 1,797 to 1,979 s each). Every draw passed (``PASS drc 3 of 3
items passed``), the tile's on 57 of its 285 windows and the engine's on 284 of its 1,419 each. How
far the draws overlap was not counted.

What is signed off
------------------

The tile and the engine, each by the sign-off command's whole run with the power goals, and the two
levels together by the project's own checks: flat timing over both levels in both modes at SS and FF,
clock insertion and skew over every flip-flop and SRAM pin, every clock gate's enable, the tile
outline, the channels, the SLVT share, the PLL keep-out, the drop at each via stack on the PLL's
supply pins, the PLL report, the bump list against the grid and the layout, and a shift through every
scan chain within its length bound. The hand-off was written from the same build, and its read-backs
of the stand-alone constraints and of the engine's models passed.

What is open or estimated
-------------------------

* The power saving at the SRAM clock pins rests on the kit's SRAM views, which charge every clock
  edge. The SRAMs have typical timing views only, and the PLL's views are written from the
  requirements' figures and scaled by corner, so every figure on a path through them is an estimate.
* The design rule deck ran on a sample of windows: 57 of the tile's 285 and 284 of the engine's
  1,419. Markers in rules that the kit's own cells break (20,043 in the tile, 390,091 in the engine)
  are not judged. Four more draws of the tile and three of the engine passed on the layouts of this
  release; how far the draws overlap was not counted, so part of each die is still unchecked.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device
  was extracted.
* The tile's RTL check rests on 20,000 random cycles for 206 of its 16,693 compare points (lane
  product registers among them). Equivalence and RTL checks compare in the functional mode only.
* Four mutants survive (record "Mutant survivors of release 1.2"), and two hand-made changes in the
  lanes' reset terms pass every bench run.
* The locked engine bench sends the first beat after a core reset twice when the step before the
  reset is a ring read or a wait; the new engine case times its resets to stay clear of it.
* At N = 16 a vector never stalls, so stalls in mid-block are covered at N = 2 and 4.
* The tile's VDD drop is 0.456% of its 0.5% share. Skew over every flop and SRAM pin is 50.0 ps,
  up from 34.8 ps, with gated hold registers the latest sinks.
* The longest core scan chains are at the bound of 2,850.
* The PLL's drop at its via stacks comes from the project's own analysis of the grid (record "PLL
  supply drop").
* The flat timing report gives each class's worst path only, does not split classes by clock, and
  times SS and FF only. The AXI4-Stream integration figures come from the router's timer.
