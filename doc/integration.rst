Integration
===========

The engine is a hard macro of 325.458 x 426.870 um (138,928 um2) on ASAP7, with its own PLL in the
south-west corner. The chip places it 256 times from the hand-off that ``make handoff`` writes into
``build/handoff``. Nothing of the chip may be placed or routed inside the outline below M8, and the
PLL's surroundings need no work at the chip. The figures of the sections "Speed grade", "Scan" and
"Spare cells" come from release 2.0's build, the whole run of commit 569d117 (record "Release 2.0
scan chain bound").
The others come from the whole sign-off run of commit 4466483 (record "Release 1.3") unless a row names
another run, and were not taken again on release 2.0's layout; release 2.0's own sign-off, flat timing
and PLL figures are in that record.

Placement
---------

The origin is the lower-left corner of the outline. The engine may be placed R0, MX, MY or R180. A
rotation by 90 degrees is not allowed, because the pins sit on the north and south edges and the
supply straps on M8 and M9 must keep their directions to meet the chip's grid. The abstract blocks M1
to M7 over the whole outline, so chip wiring crosses the engine on M8 and M9 only, and there only
where the engine's own straps leave room.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Position (R0)
   * - north
     - M3 and M5, alternating
     - ``s_axis_*``, ``m_axis_*``, ``axis_clk``, ``axis_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in_*``, ``ring_out_*``
     - x = 148.4 to 178.6 um, over the spine
   * - south
     - M3 and M5
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x = 146.9 to 178.5 um, over the spine
   * - south
     - M5
     - ``clk_ref``
     - x = 40.5 um, beside the PLL

PLL
---

The PLL (30 x 30 um) is placed at (5.022, 6.480) um in R0, with its signal pins on M4 on its east
edge. ``clk_ref`` enters at the south edge 40.5 um from the west corner and runs straight to the PLL's
input. A keep-out of 5 um round the PLL holds no cells and no wiring below M8 except the PLL's own
nets, which leave its east pins on M4. Only the M8 and M9 supply straps cross it. The keep-out lies
inside the outline, so the chip meets it by keeping off M1 to M7 over the engine, as the abstract
requires.

The PLL takes 100 MHz at ``clk_ref`` and gives 1.0 GHz with the divider at 10. PLL control runs on
``ring_clk``, which must run before the core can start. Until PLL control has seen the synchronized
``lock`` (or the bypass drive bit) and counted 32 ring cycles more, the core domain is held in reset,
``s_axis_tready`` and ``m_axis_tvalid`` are low and ``axis_rst_n`` is asserted. A fall of ``lock``
with the bypass drive bit at 0 puts the core back into reset at once, sets ``lock_lost`` and releases
the core on the 35th ring edge after ``lock`` rises again (the 36th after a pulse shorter than a ring
cycle). The head's ``STATUS.lock`` follows the PLL through a core reset.

Power
-----

VDD and VSS are pins on the M9 straps, 1.8 um wide on a 6.4 um pitch in each rail, running the full
height of the engine. The M8 straps below run east to west on the same pitch. In R0, VDD lies at
x = 8.6 + 6.4k um on M9 and at y = 8.6 + 6.4k um on M8, and VSS at 5.4 + 6.4k um (k from 0). The
chip's supply must land on the M9 straps. Sign-off feeds each rail from 16 um bumps on a 43.2 um
grid, the first VDD bump centred at (8.6, 21.6) um and each VSS bump 21.6 um east and north of a VDD
bump. Each bump is joined to every M9 strap of its rail that lies wholly under its pad at three
points (its centre row and 6 um either side), 510 points on VDD and 378 on VSS. The list is
generated from the grid (``make bumps``), and ``make check-bumps`` holds sign-off's configuration to it.

.. list-table::
   :header-rows: 1

   * - Static IR drop, TT, sustained workload
     - Budget
     - Measured
   * - tile, from its M6 supply pins
     - 0.5%
     - 0.34% VDD, 0.40% VSS
   * - engine, from the bumps to the tiles' pins and the spine
     - 1.5%
     - 0.95% VDD, 0.83% VSS
   * - at the PLL's supply pins, worst of the 30 via stacks on each rail
     - 1%
     - 0.20% VDD, 0.50% VSS (``make check-pll-ir``)

The subsystem therefore uses 1.30% on VDD and 1.23% on VSS of the 2% static drop from the bump to a
cell in a tile, which leaves the rest to the chip's supply above M9. The engine draws 187.8 mW at TT
on the sustained workload (sign-off's power check), which is the figure for the chip's power budget.
Of it, 112 mW is the requirements' fixed supply figure of the 32 SRAMs and 27.4 mW
their clock pins, which the kit's SRAM views charge on every edge that the SRAMs' clock gates let
through. A compiled SRAM's view would change the second figure (plan, section "Power recovery").

Speed grade
-----------

The same engine runs as a 1.2 GHz part (core clock 833 ps) with the PLL divider at 12. It boots at
1.0 GHz like the standard part, since ``rst_n`` sets the divider to 10, and the chip switches it by
writing 12 to the ring head's ``DIVIDER`` and 1 to ``APPLY`` once the core has left reset. The core is
held in reset through the apply and released on the 35th ring edge after ``lock`` rises again
(interface, section "PLL control", which gives the release for every cause). Every ``rst_n`` returns the
part to divider 10, so the chip repeats the apply after each core reset. ``axis_clk`` then runs at
1.2 GHz, and the chip's global buffer must take the stream ports at that rate with the same 450 ps
outside the engine. The clocking team's 20 ps period jitter at 1.0 GHz is taken for 1.2 GHz as well,
inside the 30 ps setup uncertainty, and the clocking team is asked to confirm that figure.

At 1.2 GHz the engine draws 230.19 mW at TT on the divider 12 workload (329 mA at 0.7 V), and each
tile 53.40 mW; at 1.0 GHz the engine draws 190.23 mW (272 mA) and each tile 44.60 mW, on the same
layout (release's build of commit 569d117). The chip's power budget and bump current for a subsystem of
the speed grade take the 1.2 GHz figure. The supply
figures of the SRAMs and the PLL scale with the clock (4.8, 2.4 and 3.6 mW).

In the shift mode the stream inputs must stay 100 ps past the test clock at the engine's registers
(the hand-off's shift constraints). The engine ignores them there, because every register they reach
takes its scan input while ``scan_en`` is high.

AXI4-Stream
-----------

The stream ports are timed to ``axis_clk``, the core clock forwarded from the engine's clock tree.
``axis_clk`` is taken from the tree at the point whose arrival matches the mean arrival at the stream
registers, so the chip's global buffer can treat it as the clock of those registers. The figures are
given against the rising edge of ``axis_clk`` as it leaves the engine. They were taken by ``make
axis-report`` on the routed engine with the tile views, in the router's timer, whose budget reference
register differs from sign-off's by a few ps of latency.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``axis_clk`` at the pin, after the PLL output (early to late)
     - 357.4 to 422.3 ps
     - 238.0 to 282.3 ps
   * - offset of ``axis_clk`` from the stream registers' mean arrival, clock stage
     - -14.5 ps
     - -0.5 ps
   * - offset of ``axis_clk`` from the budget reference register, routed
     - -10.1 ps
     - +2.5 ps
   * - input valid, at the latest, after the launching edge
     - 555.8 ps
     - 728.3 ps
   * - input stable, at least, after that edge
     - -67.2 ps
     - -41.7 ps
   * - output changes, at the earliest, after an edge
     - 147.7 ps
     - 73.0 ps
   * - output valid, at the latest, after that edge
     - 493.6 ps
     - 232.3 ps

An input meets setup if it is valid at the pin within the first figure after the edge that launches it
(the next edge captures it), and it must not change before the second figure (a negative figure means
it may change before the edge). The outputs change within the window of the last two rows after each
edge. The sign-off budget behind these figures is 450 ps outside the engine in each direction.

Ring
----

The ring runs on ``ring_clk`` (100 MHz, asynchronous to the core). ``ring_in_data`` and
``ring_in_valid`` are inputs and ``ring_in_ready``, ``ring_out_data`` and ``ring_out_valid`` are
outputs, each with a budget of 4.0 ns outside the engine against the mean arrival of ``ring_clk`` at the
ring registers. That arrival is 283.6 ps (SS) and 179.4 ps (FF) after the ``ring_clk`` pin, in the
engine sign-off's clock arrival figures. The tiles' ring registers are balanced to the ring head's,
so the budget holds flat over both levels.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-stage synchronizer
in each clock domain. At power-up both must be held asserted until ``clk_ref`` and ``ring_clk`` run.
After ``ring_rst_n`` is released, the ring takes register writes once ``ring_in_ready`` rises, after the
seventh ``ring_clk`` edge after the release. ``ring_in_ready`` falls as soon as ``ring_rst_n`` falls, and
the ring head takes no byte from then on, so a frame cut by a ring reset is lost whole at the head. After ``rst_n`` is released, PLL control waits 8
ring cycles, then for ``lock`` and 32 ring cycles more, and only then releases the core reset.
``axis_rst_n`` then rises on ``axis_clk``. Scan test must hold both resets asserted across every change
of ``test_mode``.

Scan
----

``test_mode`` at 1 forces the PLL into bypass with the divider at 10, so ``clk_ref`` clocks the core
domain, and takes every reset synchronizer out of the path. With ``scan_en`` at 1 each chain shifts
one bit a cycle of its clock. Chain 3t holds tile t's core chain 0 and chain 3t + 1 its core chain 1,
each followed by a segment of 272 spine core flip-flops on ``clk_ref``. Chain 3t + 2 holds tile t's
ring chain on ``ring_clk``, chain 12 the other 2,850 spine core flip-flops and chain 13 the spine's
ring domain. Every flip-flop is on a chain except the synchronizer stages (the spare synchronizers
among them) and the core-run flip-flop. The spare flip-flops are on the chains like any other. The
order of the flip-flops along each chain is that of the final netlist (``engine/engine.v``).

The 25,650 core flip-flops make 2,850 a chain over the nine core chains, the plan's bound. A tile core
chain holds 2,578, so each is followed by 272 of the spine core flip-flops nearest its tile's scan
output, and a pattern needs 2,850 shift cycles of the test clock.

The segments lie in the spine beside their tiles, those of tiles 0 and 1 between y = 296 and 374 um
and those of tiles 2 and 3 between y = 139 and 227 um (R0), as the engine's placement stage reports
them. The lengths below come from the scan shift check of the release's build.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0, 3, 6, 9 (tile chain 0 and a spine segment)
     - ``clk_ref``
     - 2,850 (2,578 + 272)
   * - 1, 4, 7, 10 (tile chain 1 and a spine segment)
     - ``clk_ref``
     - 2,850 (2,578 + 272)
   * - 2, 5, 8, 11 (tiles)
     - ``ring_clk``
     - 25
   * - 12 (spine)
     - ``clk_ref``
     - 2,850
   * - 13 (spine)
     - ``ring_clk``
     - 63

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells in their base layers: 476 in each tile (30 groups) and 491 in the spine
(34 groups), fixed, with their inputs tied low and their outputs open (plan, section "Spare cells").
They are counted in the cell, area, power and drop figures of the hand-off. A logic fix is made in the
metal and via layers alone on the release's routed tile, and rewires and renames spares only, so
every cell, the tile's and the engine's outlines, pins, pin order and abstract stay as delivered, and
the chip's placement, grid and routing over the engine need no change. The base of each release is
kept as its committed base netlists and base-layer digests (``base/``), from which the layout is
rebuilt exactly.

Release 1.4 is the first such change. It adds one status bit, ``STATUS`` bit 4 (``sum_overflow``),
with its clear in ``CLEAR`` bit 2, to each tile's ring registers (interface, section "Sum
overflow"). No port, pin, transfer, outline or abstract changes: the tile's LEF is that of release
1.3, the engine's DEF is that of release 1.3, and only the tile's GDS in the metal and via layers,
the tile's timing views and the engine's timing models are new. The engine's GDS differs from release
1.3's in the tiles' metal, via and M1 via-landing shapes alone.

The change took 45 of the 480 spares of each tile of release 1.3's base and none of the spine's. A
tile kept 435: every BUF, XOR2 and OAI22 spare, 69 INV, 61 NOR2, 54 NAND2, 32 XNOR2, 29 AO22, 28
AOI22, one core spare flip-flop (in the writeback group g10), one ring flip-flop and no spare
synchronizer.

Release 2.0 has a new base, in which every spare is free. Its core spare flip-flops are as many as
the scan chain bound leaves: two in each tile, one on each core chain, in the southern and the
northern writeback group, and one in the spine. Each tile also has two ring spare flip-flops and two
spare synchronizers beside its ring node, and the spine the same beside the ring head. A change that
needs a new crossing in one direction more than once, or more than two new core registers in a tile
(release 1.4's change needed five), does not fit in the metal layers and needs a new base.

Tile budgets
------------

The tile is placed four times inside the engine and is not placed alone at the chip, but its
abstract and models are handed over with these budgets, which the engine's flow and the flat check
hold. Each budget is the time outside the tile against the mean clock arrival at the tile's own
registers of that clock (``clk`` in the functional mode, ``clk_ref`` through the bypass in shift).

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Clock
     - Input
     - Output
   * - ``cmd_data``, ``cmd_valid``, ``cmd_last``, ``rsp_ready`` in, ``cmd_ready``, ``rsp_data``,
       ``rsp_valid``, ``rsp_last`` out
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``ring_in_data``, ``ring_in_valid``, ``scan_in[2]`` in, ``ring_out_data``, ``ring_out_valid``,
       ``scan_out[2]`` out
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``tile_id`` (tied at the engine)
     - ``clk``
     - 500 ps, and one ring period to the ring node's copy
     -
   * - ``rst_n``
     - asynchronous
     - 1.0 ns to the tile's core registers (10 ns in shift)
     -
   * - ``ring_rst_n``
     - asynchronous
     - 10 ns to the tile's ring registers
     -

In the shift mode the same budgets hold against the test clock, except that the scan ports take
4.0 ns.

Flat timing
-----------

The hand-off's flat timing report times both levels flat, each tile copy by the tile's final netlist
and parasitics, in both modes at SS and FF. It reads the engine's constraints and the flat check's
bounds on the tiles' synchronizers. A path is classed by the level of the register or port that
launches it and of the one that captures it, never by the pins it passes. A cell whose instance path
begins with ``u_tile<N>/`` is in tile N, and every other cell, the PLL included, is in the spine.
Paths from a tile into tiles are split into those that stay in the same tile and those that reach
another tile. Reset paths, which end in a recovery or removal check or on an asynchronous set or
reset pin, have classes of their own. Each class is timed as a path group of its own, so the report
gives the worst setup and hold path of every class, or "no path" where the constraints time none.
The report fails if a session or a class is missing, a line cannot be read, a path falls outside
every class, or the classes miss a session's worst slack.

The paths that cross a level are listed below, with the four tiles taken together. Setup is given
in the functional mode at SS, and hold as the worst of both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Path
     - Setup (ps)
     - Hold (ps)
   * - input port
     - spine
     - data
     - 71.7
     - 9.5 (FF)
   * - input port
     - tile
     - data
     - 502.2
     - 24.2 (shift, FF)
   * - input port
     - output port
     - data
     - 128.5
     - no path
   * - spine
     - output port
     - data
     - 74.9
     - 74.0 (FF)
   * - spine
     - tile
     - data
     - 68.9
     - 52.8 (FF)
   * - tile
     - spine
     - data
     - 366.9
     - 54.1 (FF)
   * - tile
     - other tile
     - data
     - 9,118.7
     - 48.4 (FF)
   * - tile
     - output port
     - data
     - 9,475.3
     - 160.2 (shift, FF)
   * - input port
     - spine
     - reset
     - 729.4
     - no path
   * - input port
     - tile
     - reset
     - 627.2
     - no path
   * - spine
     - tile
     - reset
     - 710.8
     - no path

A tile's data paths into another tile are the ring links from one tile to the next. A tile's core
scan chains continue into the spine's segments, so its outputs reach the output ports only at the
ends of the ring-clock chains, which hold no data in the functional mode. The input-to-output path is
``rst_n`` to ``axis_rst_n``. Removal into the tiles has no timed path, because the constraints leave
the release of ``rst_n`` and of the core-run reset to the tiles' synchronizers. The figures come from
``make handoff`` on the build of the whole run, where the worst path of every class is named.

Hand-off files
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``engine/engine.gds``
     - layout, with the tiles' layouts and the kit's cells as instances and the PLL as a black box
   * - ``engine/engine.lef``
     - abstract for placement and routing
   * - ``engine/engine_ss.lib``, ``engine_tt.lib``, ``engine_ff.lib``
     - timing models, core clock at ``clk_ref`` with the locked PLL at zero delay
   * - ``engine/engine.v``, ``engine_SS.spef``, ``engine_TT.spef``, ``engine_FF.spef``
     - final netlist and parasitics, for flat timing at the chip
   * - ``engine/engine_MODE_CORNER.sdc``
     - constraints of the functional and shift modes at each corner, reading without any other file
   * - ``tile/*``
     - the tile's layout, abstract, models, netlist, parasitics and constraints
   * - ``pll/*``
     - the PLL views that the engine was timed with
   * - ``flat_timing/report.txt``
     - flat timing over both levels, both modes at SS and FF, with the worst path of each launch and
       capture class, insertion and skew
   * - ``readback_sdc.txt``, ``engine/readback_views.txt``
     - the constraints and models read back against the sign-off runs
   * - ``README.rst``, ``contents.txt``
     - what each file is for, and the list of files

A model has no inner clock source, so in the engine's models the core clock enters at ``clk_ref``
and the locked PLL counts as zero delay. A chip timing run with the models therefore defines the
1.0 GHz core clock at the engine's ``clk_ref`` pin, and the stream ports and ``axis_clk`` are timed
against it. Flat timing with the netlist and parasitics keeps the PLL as a view with its bypass arc.

Each stream input drives one BUFx4 in the row under its pin, so the chip's driver sees about 2 um of
wire and one buffer pin, and the wire to the registers lies inside the models' arcs. The hand-off
reads each model back port by port at the stream and ring ports and holds it to 3 ps both ways at
every compared port, corner and check. Setup and hold at the inputs are compared at all 131 stream and
9 ring inputs with each port's own worst paths, timed on the routed engine with sign-off's parasitics,
because sign-off keeps only each endpoint's worst path, and both checks at the outputs with sign-off's
slack at the ports. The models read at most 0.2 ps optimistic and 0.9 ps pessimistic. The engine's own
worst slack on the stream inputs is +85.2 ps setup at SS, +40.5 ps hold at FF in the functional mode
and +7.7 ps hold at FF in the shift mode (sign-off's figure, at ``s_axis_tdata[77]``). The ring inputs'
worst flat hold is +9.5 ps at FF (``ring_in_valid``).
