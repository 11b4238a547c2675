Sparse engine plan
==================

The engine is a structured-sparse INT8 matrix engine for a data-center inference accelerator, which
carries 256 of them. It contains four identical tiles, a north-south spine and a PLL, on ASAP7 at
1.0 GHz. The tile (module ``tile``) is hardened once and placed four times. The top (module ``engine``)
holds the spine, the four tile instances and the PLL, which is the clocking team's hard macro and is
a black box here (module and macro ``pll``). Ports, packets, registers and resets are specified in
the interface document of this repository.

Weights are stored in the bank-balanced (N, M) format of "Moffett Antoum: A Deep-Sparse AI Inference
System-on-Chip for Vision and Large-language Models" (Hot Chips 35, 2023), section "NNCore Subsystem:
SPU", with M = 16 and N from 1 to 16. A 64-bit block mask marks the 16-column blocks that hold nonzero
weights, so blocks without weights cost no cycle.

Operation
---------

The host sends packets on the AXI4-Stream input. The command sequencer in the spine decodes each
header and hands every beat, in one cycle, to the link branch of each tile that the header names. Each
branch delivers on its own, so a multicast beat can reach its tiles in different cycles. A tile executes
its commands in order and overlaps a load with a run when they use different banks, which is how the
double-buffered banks are used. The result collector returns drain data and fence beats on the output
stream in command order.

A run multiplies one weight set of 16 lanes by V activation vectors of 1,024 activations. In step *j*
of a block every lane takes its *j*-th nonzero weight and its 4-bit position, selects that activation
from the current 16-activation block and multiplies, so a block takes exactly N cycles and every lane
does one MAC each cycle. The mask is read once per run and the V vectors follow back to back from a
saved copy of it.

The sustained workload is weight-stationary. Each tile keeps its weight set while activation vectors,
multicast to all four tiles, stream through the two activation banks. A vector costs 64 input beats
and gives each tile N x popcount(mask) cycles of work, so the lanes stay busy once that product is
above about 70. The lane utilization on that workload must be at least 90%.

Tile
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - link
     - command input register and response output register at the pins, two-entry skid buffers with
       registered ready
   * - decoder
     - command decode, bank scoreboard, dispatch to the loader, the skip controller and the drain
   * - loader
     - writes payload beats into the weight, position and activation banks
   * - skip controller
     - reads the run's block mask, finds the next nonzero block each cycle and addresses the
       activation, weight and position banks
   * - lanes
     - 16 lanes, each a 16:1 INT8 selector, a signed 8 x 8 multiplier and a 32-bit accumulator
   * - writeback
     - takes the lane sums at the end of each vector and writes them into the accumulator bank while
       the next vector runs
   * - drain
     - reads accumulator words onto the response link
   * - ring node
     - one stage of the register ring, tile registers, synchronizers to and from the core clock

The skip loop is one cycle. The remaining-mask register feeds a 64-bit next-set-bit search (a prefix
OR) whose 6-bit result, beside the 2-bit slot, drives the activation SRAM address pins and clears that
bit in the register. No adder sits in the loop, because activation vectors occupy aligned 64-word
slots. The weight and position address is a counter loaded with the base and advanced on every step.
Blocks are taken in ascending order and each takes N steps, so the counter equals base + N x prefix(b)
+ j, the address that the interface document defines. An assertion in the RTL checks the counter
against that sum on every step.

Weight, position and activation reads are issued in the same cycle. Activation read to multiplier
operand is two cycles (SRAM output, then the selector into the operand register), within the limit of
four. Each activation bit drives sixteen selectors, so the activation block register is replicated once
for each group of four lanes. The multiplier and the accumulator adder each have a pipeline stage of
their own.

Every SRAM sits behind a wrapper (``sram_256x128``, ``sram_256x64``) that holds the read data while the
chip enable is low. The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram_256x64``, single-port,
16.72 x 84 um and 16.72 x 42 um, with all pins on M4 on one long edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word
   * - weight bank 0 and 1
     - ``fakeram_256x128``
     - 16 INT8 weights, lane *i* in byte *i*
   * - position bank 0 and 1
     - ``fakeram_256x64``
     - 16 4-bit positions for the weight word at the same address, or a run's 64-bit block mask
   * - activation bank 0 and 1
     - ``fakeram_256x128``
     - one block of 16 INT8 activations
   * - accumulator bank 0 and 1
     - ``fakeram_256x128``
     - four INT32 sums

Spine
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - stream input
     - AXI4-Stream input registers at the north edge
   * - command sequencer
     - header decode and issue register, at the die centre between the four tile corners
   * - multicast
     - one command branch per tile from the issue register, each stage a two-entry skid buffer
   * - result collector
     - one response branch per tile, ordering, AXI4-Stream output registers at the north edge
   * - ring head
     - first and last ring stage, head registers, shadow PLL registers, sticky status bits
   * - PLL control
     - drive registers and their apply sequence, lock synchronizers (settle counter and status), core-run synchronizer, core reset, test-mode overrides

The issue register is two register stages from every tile's input register, within the limit of four
cycles from the spine's issue register to any tile's input register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk_core``
     - PLL output pin ``u_pll/clk_out``; tile port ``clk``
     - 1.0 ns, or 833 ps in the 1.2 GHz grade
     - ``func``
   * - ``clk_test``
     - port ``clk_ref`` through the PLL bypass; tile port ``clk``
     - 10 ns
     - ``shift``
   * - ``clk_ring``
     - port ``ring_clk``; tile port ``ring_clk``
     - 10 ns, asynchronous to the others
     - ``func``, ``shift``

The 1.2 GHz grade is the same layout with the PLL divider at 12. The part boots at 1.0 GHz and the
ring's apply sequence switches it to divider 12, so every requirement is met at both periods and the
layout is signed off with both sets of constraints: ``constraints/*_func.sdc`` at 1.0 ns and
``constraints/*_func_1200mhz.sdc`` at 833 ps (``signoff/tile.toml`` and ``signoff/tile_1200mhz.toml``,
and the same for the engine). Synthesis and layout close the 833 ps constraints. ``clk_test`` and
``clk_ring`` keep 10 ns, so the shift constraints serve both grades.

Shift holds ``test_mode`` and ``scan_en`` at 1, ``func`` holds both at 0. Setup uncertainty is 30 ps,
which includes the PLL's 20 ps period jitter, and hold uncertainty is 10 ps. Timing is signed off at
SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip variation on cells and nets and
10% on the SRAMs and the PLL.

The AXI4-Stream ports are timed to ``clk_core``, which leaves the engine at ``axis_clk``. The
``axis_clk`` output is taken from the tree at the point whose arrival equals the mean arrival at the
AXI4-Stream registers, at SS and at FF, so the input and output delays count from the same edge that
the global buffer sees.

Floorplan
---------

The sizes below are derived from the first synthesis and the placed databases (runs "First synthesis"
and "Tile placement").

The specification's limits carry the outline that the 53% tile utilization gives as goals on the die
area: at most 27,200 um2 for the tile, and at most 139,000 um2 for the engine, which is two tile
outlines in each direction, the spine and the south strip. Sign-off compares each level's die area
with its goal.

The requirements estimate about 26,000 cells for the tile and about 12,000 for the spine. The
specification's ``cells`` figure is a ceiling, not a plan: it is set at twice each level's estimate,
52,000 for the tile and 24,000 for the engine, because synthesis settings alone move the count by
about half, and sign-off holds the synthesized cells to 1.5 times it. The planned sizes that the
floorplan uses are the measured ones below, each with its reason: the tile at 20,300 synthesized
cells, because it is built at the largest lane count (16 lanes) with scan-ready flip-flops and
registered unit resets, and the spine at about 15,600, above its estimate because every link stage
toward the tiles is a two-entry skid buffer of 129 bits.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - tile macros
     - 6 x 1,404.5 + 2 x 702.2 um2
     - 9,831 um2
   * - tile standard cells
     - 20,300 synthesized cells at scan-flop size, plus 6% for repair and clock buffers, plus taps
     - 3,600 um2
   * - tile core
     - (macros + cells) / 0.53 at 1.3:1, long edge vertical, on the row and site grid, from the
       synthesized cell area of release 1.4; the flow keeps this core for every later netlist, because
       the engine's die and both speed grades rest on it
     - 140.40 x 183.60 um (aspect 1.31)
   * - tile outline
     - core plus a 2.16 um margin on each side
     - 144.72 x 187.92 um, 27,195.8 um2 (the specification's goal: at most 27,200 um2)
   * - channel beside the position column
     - at least 14 um of rows once the 2 um macro halos are taken off
     - 18.1 um
   * - spine
     - about 16,500 cells at 14% row utilization, and the north-south link wiring of 8 x 130 bits
     - 36.0 um wide
   * - south strip
     - PLL 30 um, keep-out 2 x 5 um, row halo 2.16 um
     - 42.4 um high
   * - channel between the tiles of a pair
     - no standard-cell rows, both tiles on the placement and routing grids
     - 5.4 um in the layout (at most 12 um)
   * - die
     - 2 x tile width + spine, 2 x tile height + channel + south strip
     - 325.46 x 426.87 um, 138,928 um2 (the specification's goal: at most 139,000 um2)

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
   * - ``u_tile0`` (north-west)
     - MY
     - (0.000, 237.600)
   * - ``u_tile1`` (north-east)
     - R0
     - (180.306, 237.600)
   * - ``u_tile2`` (south-west)
     - R180
     - (0.000, 44.280)
   * - ``u_tile3`` (south-east)
     - MX
     - (180.306, 44.280)
   * - ``u_pll``
     - R0
     - (5.022, 6.480)

.. image:: images/tile_placed.png
   :width: 50%

The master tile has all its pins on its west edge. The north-east tile is placed R0, the south-east
MX, the north-west MY and the south-west R180, so every tile's pins face the spine and the corner of
each tile that lies at the die centre carries its clock pin. Link pins are grouped on the half of the
edge nearest the die centre.

Inside the master tile, from the west edge, there is a link strip (link, decoder, ring node, loader,
drain), the accumulator column (two stacked SRAMs, R0, pins facing the link strip), the weight column
(MY, pins facing east), the lane array with the skip controller, the activation column (R0, pins facing
the lanes), a channel, and the position column at the east edge (R0, its two banks stacked, pins facing
the channel, which holds the position and mask registers). Every SRAM stands upright, because its pins
are M4 squares on a long edge and M4 runs horizontally. A channel beside a macro is at least 14 um
wide, since narrower rows get no taps.

The PLL sits at the south-west corner with its pins on M4 on its east edge. Its 5 um keep-out holds no
cells and no routing below M8, except the PLL's own signal nets, which leave its east pins on M4.
``clk_ref`` enters at the south-west corner. The AXI4-Stream, ring and ``axis_`` pins sit on the north
edge at the spine. ``rst_n``, ``test_mode``, ``scan_en`` and the scan chains sit on the south edge at
the spine.

Utilization is standard cells (with taps, without fill and decap) plus macros, over the core area, in
the routed database. The tile routes signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Clock structure
---------------

A trunk from the PLL's east pin runs along the south strip to the spine and up the spine to the die
centre, where four short matched branches reach the tile clock pins.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS
   * - PLL output to every tile clock pin (trunk and branch)
     - 220 ps
   * - tile clock pin to every tile sink
     - 330 ps
   * - reserve
     - 50 ps
   * - PLL output to every flop and SRAM
     - 600 ps

Clock buffers are LVT, and clock wires are estimated with the RC of M5 and M6, which they use. The
spine's sinks are balanced not to the tile pins but to the tiles' own sinks (pin arrival plus the tile's
insertion from its timing views, at SS and FF), because the links between spine and tile registers are
the widest paths that cross the hierarchy. Skew over all sinks, flat, is at most 100 ps. Hold across
tile boundaries is checked flat at FF with OCV.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Derivation
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk_core``
     - 450 ps input and output
     - the requirements' figure
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 4.0 ns input and output
     - the requirements' figure
   * - tile ``cmd_*``, ``rsp_*``
     - ``clk_core``
     - 500 ps input and output, 415 ps at 833 ps
     - spine link register clock-to-output (about 70 ps at SS), up to 60 um of wire with one buffer
       (about 60 ps) and setup at the far register, with about 300 ps to spare on each side; at
       833 ps the outside keeps half the period, which still leaves it about 250 ps to spare, and
       the tile's side gets 418 ps
   * - tile ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 4.0 ns input and output
     - as the engine's ring ports

Every budget counts from the mean clock arrival at the block's registers, so the tile's own insertion
delay is not charged to the paths that cross the boundary.

The tile's ``scan_in[0]``, ``scan_in[1]``, ``scan_out[0]``, ``scan_out[1]`` and ``tile_id`` take the link
budget in ``func``. The AXI4-Stream ports keep 450 ps outside in the 1.2 GHz grade, so 383 ps remain
inside.

In the shift mode the stream ports are timed against the test clock. Every register that a stream
input reaches is a scan flip-flop taking its scan input while ``scan_en`` is high, so the engine ignores
the stream inputs there, and the chip is asked to keep them 100 ps past the test clock at the engine's
registers rather than from the clock edge. Without it, the bypass arc's derate puts the capturing
register about 91 ps after the reference register at FF, and the hold padding that this calls for costs
1.6 times as much setup at SS in the functional mode, more than the 833 ps grade leaves (record "Closure
at 1.2 GHz").

Bounds in core time
~~~~~~~~~~~~~~~~~~~

Asynchronous inputs and crossings into the core domain are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period, 1,000 ps or 833 ps. Each argument counts receiving clock
edges and not picoseconds, so it holds at either period.

.. list-table::
   :header-rows: 1

   * - Bound
     - Why one core period holds
   * - ``rst_n`` into the tile, and into ``clk_core`` at the engine
     - Assertion is asynchronous at both synchronizer stages. A release that arrives within one period
       reaches both stages before the next edge but one, so the synchronized release follows the pin by
       two or three edges, and a first stage that misses recovery only costs that third edge, since the
       second stage still holds 0. The benches assert that no handshake is taken or offered while
       ``rst_n`` is low ("command taken while rst_n is asserted", "response given while rst_n is
       asserted", "axis_rst_n released while rst_n is asserted").
   * - ring clock to ``u_ring.u_clear_*.stage1_q`` (tile, and flat) and ``u_clear_bad_sync.stage1_q``
       (engine)
     - ``clear_q`` changes only on a ring edge and holds for at least one ring period (10 ns, twelve
       core periods at 833 ps). Within the bound the new value is at the first stage before the first or
       second core edge after it changes, so it is sampled long before it can change again.
   * - ``u_pll_control.core_run_q`` into ``clk_core`` (engine)
     - Its fall asserts the core reset asynchronously at the core reset synchronizer and at each tile's
       ``rst_n``. Within one period it reaches them, and through the tiles' synchronizers the link
       registers that sample ``cmd_ready`` and ``rsp_valid``, before the next core edge but one, while
       those registers are held in reset, as at 1.0 GHz. Its rise is timed by the synchronizers.

Bounds in ring or test time (ring resets, ``lock``, ``tile_id``, core to ring, the scan chain ends in
``func``) stay at 10 ns in both grades.

Power
-----

The tile has M1 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7 straps over
the tiles and the spine and an M8 and M9 mesh fed from the chip's bumps, which sign-off takes as
sources. Each bump is modelled by source points across its pad, not one point, since a single point
overstates the drop in thin M9.

.. list-table::
   :header-rows: 1

   * - Limit
     - Share
   * - static IR drop per rail, total
     - 2%
   * - inside the tile
     - 0.5%
   * - top grid
     - 1.5%
   * - PLL supply pins, top grid alone
     - 1.0%

The SRAMs draw 4 mW (256x128) and 2 mW (256x64), 28 mW for the eight SRAMs of a tile, and the PLL
3 mW. In the 1.2 GHz grade these scale with the clock to 4.8, 2.4 and 3.6 mW, with the same shares. At the top each tile is a load at its M6 supply pins with its own power from the sustained
workload.

.. list-table::
   :header-rows: 1

   * - Grid
     - Layer and size
   * - tile rails
     - M1 and M2, every row
   * - tile straps
     - M5 vertical, pairs 2.16 um apart (at 4.32 um the rail ends beside the SRAMs dropped 0.55% at
       1.2 GHz), and M6 horizontal, which also carries the tile's supply pins
   * - top straps
     - M7 over the tiles and the spine, 5.4 um apart
   * - top mesh
     - M8 and M9 straps 1.8 um wide on a 6.4 um pitch
   * - bumps
     - 16 um pads on a 43.2 um grid for each rail, VDD and VSS staggered by 21.6 um in both directions

The first VDD bump is centred on the first VDD strap of M9 (x = 8.6 um), 21.6 um above the south
edge, and each VSS bump lies 21.6 um east and north of a VDD bump. Only bumps that lie wholly on the
die count. A bump feeds every M9 strap of its rail that lies wholly under its pad, at three points
(its centre row and 6 um either side), which gives 510 points on VDD and 378 on VSS. These are the
sources of sign-off's drop analysis. ``scripts/bump_sources.py`` writes them into the engine's
sign-off configuration from these figures and the M9 figures of the grid script (``make bumps``), and
``make check-bumps`` keeps the configuration equal to the grid and every point on a routed strap of
its own net.

The PLL's supply pins are six VDD and six VSS shapes on M8 across the macro. The top's M8 straps stop
at its keep-out, so the PLL is fed only from the M9 straps above it, through an M8 to M9 macro grid
with five via stacks on each pin shape, 30 on each rail. The PLL's 1% is judged at each of these
stacks (``make check-pll-ir``), because sign-off's drop map holds only one node for the PLL.

Power recovery
--------------

The chip carries 256 engines, so the engine's power counts 256 times in the chip's budget. The
specification's goals are at most 49.5 mW for the tile and at most 210 mW for the engine, at TT on the
unchanged workload runs. The engine's figure is four tiles plus about 12 mW of spine and PLL, so the
tile's goal is (210 - 12) / 4. Sign-off compares each level's ``power_mw`` with its goal.

Release 1.1 drew 60.33 mW for the tile and 253.3 mW for the engine (record "Power of release 1.1 by
part and by unit"). The tile's power splits as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - SRAM supply figure, which sign-off adds to every SRAM whatever its activity
     - 28.00
   * - SRAM clock pins, charged 1.345 pJ on every edge by the kit's views, chip enable or not
     - 21.52
   * - SRAM leakage and other pins
     - 1.15
   * - registers and clock gates
     - 4.84
   * - clock tree
     - 2.29
   * - combinational logic
     - 2.54

In the tile's workload run (N = 2, 64 blocks) a step reads one weight, one position and one
activation bank, the loader writes the other activation bank in about half the cycles, and the
writeback touches an accumulator bank a few times a vector. The SRAM wrappers' 896 hold registers were
clocked in every cycle, and the lanes' 1,728 registers in every cycle that some pipeline stage held a
step, although about half of the workload's lane steps carry a zero weight at N = 2.

Six kinds of clock gate and one change to the skip controller recover the power. Function, ports and
the cycle of every transfer at every port are unchanged.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enabled when
   * - ``u_ram_gate`` in each SRAM wrapper
     - the SRAM
     - the wrapper's chip enable is high
   * - ``u_hold_gate`` in each SRAM wrapper
     - the wrapper's read-hold register
     - the registered read flag is high, in the cycle after a read
   * - ``u_block_gate`` in the lane array
     - the four activation block copies
     - a non-empty step on a block's first step (j = 0) is at the read data
   * - ``u_step_gate`` in the lane array
     - the weight and position registers
     - a non-empty step is at the read data
   * - ``u_operand_gate`` in each lane
     - the lane's activation and weight operands
     - a step with a nonzero weight in this lane is at the lane
   * - ``u_product_gate`` in each lane
     - the lane's product register
     - the operands hold a step with a nonzero weight

Every gate is the ``clock_gate`` wrapper around the kit's ICG, with its test enable on ``scan_en``, and
every gate is also enabled while the unit reset is asserted, so the registers behind it see clock
edges through reset. The skip controller keeps a registered first-step flag and asserts the
activation bank's chip enable only on a block's first step. The wrapper then holds the word for the
other N - 1 steps, as it holds every read word until the next read. The skip loop itself is
unchanged. A zero weight in a lane leaves its operand and product registers unclocked, so the lane
carries a registered zero flag with the step, which forces the adder's product input to zero. The
accumulator holds only on idle cycles, and the first step of every vector still restarts the sum.

Each SRAM gate drives only its SRAM's clock pin. The placement step puts it, as the two-drive LVT ICG,
in the row beside the pin. After the clock tree is built, each gate is fed by a buffer of its own,
which stands beside the driver of a tree net and carries the wire to the gate. The net is chosen among
the input nets of the three nearest leaf buffers and the levels above them, and the buffer among four
sizes, so that the SRAM pin's arrival at SS lies nearest the mean arrival at the registers. The gate
and its SRAM's 25 fF clock pin take about a leaf buffer and a half, which a tap at a leaf input would
add to the SRAM's clock. The SRAM gates' clock therefore arrives ahead of the registers' by the gate's
own delay, and their enables come from registers through a few gates.

The saving at the SRAM clock pins rests on the kit's SRAM views, which charge every clock edge. A
compiled SRAM's view usually charges little for an edge with the chip enable low, so with such a view
the SRAM part of the saving would be smaller, while the saving in the registers, clock tree and logic
would stand.

Spare cells
-----------

The engine is placed 256 times on the chip, so once its base layers are made a logic fix must be
possible in the metal and via layers alone. Both levels therefore carry spare cells in their base
layers. A metal-only change uses them by rewiring and renaming, and changes no cell, place, port, pin
or outline.

A group is a fixed set of spares placed together, with one tie-low cell (``TIELOx1``) whose output ties
every data input of the group. Outputs are left open. The gates cover the common fixes (an inversion, a
buffer, a gated enable, a two-way select, a compare) and the gates of a change of the size of
``sum_overflow``; the core spare flip-flops are as many as the scan chain bound leaves (section "Spare
flip-flops").

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In every group
     - Writeback groups add
     - Ring group adds
   * - inverter
     - ``INVx2``
     - 2
     - 1
     -
   * - buffer
     - ``BUFx2``
     - 2
     -
     -
   * - NAND
     - ``NAND2x1``
     - 2
     -
     - 1
   * - NOR
     - ``NOR2x1``
     - 2
     - 1
     - 6
   * - exclusive-OR
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 1 each
     -
   * - AND-OR (a select with an inverter)
     - ``AO22x1``
     - 1
     -
     - 1
   * - AOI and OAI
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     -
     -
   * - core scan flip-flop
     - ``SDFHx1``
     -
     - two in all, at the south and north ends
     - 1 (spine only)
   * - ring scan flip-flop
     - ``SDFHx1``
     -
     -
     - 2
   * - synchronizer (two stages)
     - ``DFFHQNx1``
     -
     -
     - 2

The groups stand on a lattice of 30 um over the core. Each lattice point moves to the nearest row piece
that can take a group 5 um wide and is dropped where that lies more than half a pitch away, within
half a pitch of a lattice group already placed, or within a group's width of the ring group. The ring
group follows the ring pins, so it does not displace a lattice point: in the spine, which is one group
wide, a displaced point left 38 um between two groups, and cells at the spine's edges lay 25.7 um from
the nearest spare. The tile's link strip, west of the accumulator column, has a
lattice of its own at 20 um, placed first, whose groups are the writeback groups. The rows already end
2 um from every macro, and the tile's SRAM pin edges and the engine's tile pin edges are kept clear to
6 um beyond the macro over the span of their pins. The engine's rowless channels and the PLL keep-out
have no rows, so no spare can stand there. A standard cell can then lie up to the lattice's half
diagonal (21.2 um) from a group's centre and half a group's width more from a given spare, so the reach
bound is 24 um from each cell's centre to the nearest spare of each kind. The plan's figures are in
``designs/spares.json``, which the floorplan reads and ``make check-spares`` compares with the layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Writeback groups
     - Ring group
   * - tile
     - 30
     - 476
     - 10, in the link strip west of the accumulator column, 18.4 um apart
     - at the ring pins, beside the ring node
   * - spine
     - 34
     - 491
     -
     - in the spine, level with tile 0's ring pins, beside the ring head

The accumulate adders and their registers are placed in and beside the link strip, along the
accumulator column, with the ends of their carry chains between 13 and 160 um up the strip. When release
1.4 added ``sum_overflow`` to release 1.3's base as a metal-only change, every new cell but six took a
spare within the 22 um reach of its nets. The ring group's site is the mean of the ring pins, 6 um into the core, and
its six extra NOR cells give the spare synchronizers the synchronous reset that the ring node's own
synchronizers have. The worst reach measured on the layouts is 22.4 um in the tile and 22.7 um in the
spine (``make check-spares``).

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop is a scan flip-flop of one clock domain, clocked from that domain's tree and
stitched into that domain's chains, with its data input tied, so a metal change moves only its data
input and output. Core-domain spares sit only in the writeback groups and in the spine's ring group,
not in every group, because of the chain bound. Nine core chains of at most 2,850 flip-flops hold
25,650, and the design has 25,641 core flip-flops of its own (release 1.2's 25,621 and the five
``sum_overflow`` registers of each tile), so nine spares fit. Each tile takes two, in the southern and
the northern writeback group (its core chains hold 2,578 flip-flops each), the spine one, and the
spine's splice into each tile chain is 272 flip-flops, so every core chain holds 2,850. A change that
needs more than two new core registers in a tile, such as ``sum_overflow`` with its five, therefore
needs a new base.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Spares on it
   * - tile core chains, with the spine's splice (8)
     - 2,850
     - 1 a tile chain
   * - spine core chain (``scan_out[12]``)
     - 2,850
     - 1
   * - tile ring chains (4)
     - 25
     - 2
   * - spine ring chain (``scan_out[13]``)
     - 63
     - 2

Beside the ring node and beside the ring head stand two spare synchronizers, one in each direction
(core to ring on the ring clock, ring to core on the core clock). Each is two plain flip-flops, the
first with its input tied and its output into the second alone, and neither is on a chain, like every
other synchronizer stage. A new crossing is built from these, never from stitched spares.

Protection and cost
~~~~~~~~~~~~~~~~~~~

The spares are inserted after the floorplan's taps and pins and before any logic is placed, and are
fixed, so the placer and the legalizer work round them. Gates and tie cells are marked dont-touch, so
repair and buffer removal leave them and their tie nets alone. The spare flip-flops are fixed but not
dont-touch, because the tree builder rejects a dont-touch sink. Fill only takes empty sites. The spares
count in the cell, area, utilization, SLVT, power and drop figures like any cell.

.. list-table::
   :header-rows: 1

   * - Tile figure
     - Release 1.2
     - With spares
   * - placed cells
     - 24,682
     - 25,246
   * - cell area (um2)
     - 3,802.6
     - 3,864.7
   * - utilization
     - 53.4%
     - 53.6%
   * - power at TT (mW)
     - 44.10
     - 43.96
   * - static drop, VDD and VSS
     - 0.46% and 0.40%
     - 0.34% and 0.40%

The spares take about 53 um2 of a tile, 0.2% of its core, and the rest of the growth is hold and
repair buffers. On the first layout with spares (26 groups) the tile's VSS drop rose to 0.47%, with its
peak at a leaf clock buffer where the two activation banks meet and no spare near it. Moving the SRAM
gates' tap buffers beside their gates was tried on that layout and raised the drop to 0.53%, so the
taps stay beside the tree's drivers (record "Spare cells of release 1.3").

Metal-only changes
~~~~~~~~~~~~~~~~~~

Release 1.4 added ``sum_overflow`` to release 1.3's base in the metal and via layers alone, rewiring 45
of a tile's spares, and is rebuilt from its own commit (record "Release 1.4"). From the next revision
on, that logic is part of the RTL and every spare of a new base is free. The metal-only stage
(``make tile-metal-eco``) stays in the flow for the next change on a base.

The base
~~~~~~~~

A metal-only change starts from the release's own routed databases, and a clean checkout must rebuild
that start exactly after the RTL has moved on. Each level's netlist enters layout cleared of every
tool's name (``build/tile/base.v``, ``build/engine/base.v``, written by ``scripts/base_netlist.py``
from the synthesis), and the layout is rebuilt from it at the pinned thread count (``THREADS=10``). No
netlist is committed. Its digest is, beside the layer digests (``base/tile.netlist.digest``,
``base/engine.netlist.digest``, written by ``make base-digests`` from the synthesis of the named
commit), and ``make check-base-netlist`` compares the build's netlist with it.

A GDS carries dates, so the base is compared by its geometry and not by its file. For each level, a
digest of every base layer (every layer below M2 and V1) is taken over the shapes of the whole
hierarchy and committed (``base/tile.digest``,
``base/engine.digest``). ``make check-base-digest`` computes the digests of the build's GDS files and
compares them with the committed ones, layer by layer. If a rebuild on another machine differs, the
routed databases of the release are kept instead, compressed, with the commit that made them, and the
difference is listed in the release record.

A metal-only change leaves every base layer alone except M1.drawing. The kit's cell pins are on M1,
and the router lands a via on each rewired spare pin, whose enclosure is drawn on M1, so a change's
layouts are compared with the committed digests with a difference in M1.drawing allowed.

Status overflow
---------------

Each tile's ``STATUS`` register holds the sticky bit ``sum_overflow`` (bit 4), with its clear in
``CLEAR`` bit 2. The interface document specifies the bit. This section covers where it is detected
and its timing.

Detection
~~~~~~~~~

A lane's sum within one vector has at most 1,024 products of magnitude 2^14, so it stays within 2^24
and the lane array's adders never wrap. An INT32 sum can wrap only where the writeback adds the old
sum of an accumulating run, in its four 32-bit accumulate adders, one for each sum of a 128-bit word.
A sum wraps where the old sum and the vector sum have one sign and the stored result has the other.
With both operand signs equal, the result's sign is the carry into bit 31, so each adder's wrap is the
equality of its operand signs and a carry into the sign bit that differs from them. Words 0 to 3 of a
vector are added and stored back to back, one a cycle.

Each word's four wrap flags are formed from that word's own three signs in the cycle of its add, ANDed
with the accumulating-write qualifier (``writing_q`` and ``write_accumulate_q``), and registered
(``u_writeback.wrapped_q[3:0]``, no reset). The sticky bit ``u_ring.sum_overflow_q`` is set in the next
cycle from the OR of these four registers, so a flag always belongs to one stored word of an
accumulating run. A replacing run, a drain and a fence never write with the qualifier. The release 1.3
fallback, which registered the result signs and compared them a cycle later with the next word's
operands, would mix two words, and a wrap in the last word would wait for a store that never comes (design
review, section "Release 1.4").

Timing
~~~~~~

The carries into the sign bits end the slowest paths of the writeback, so the qualifier joins each
slice on the side of its operand signs, which come straight from registers. Per slice the logic is an
XNOR of the operand signs, a NAND with the qualifier, an XNOR of the result sign's carry against the
operand sign, and a NOR into the wrap register, as release 1.4 built it from spares (record "Release
1.4"). Synthesis may now map it freely.

PLL views
---------

The PLL is the clocking team's hard macro, and its views here are written from the figures of the
requirements: 30 x 30 um, signal pins on M4 on the east edge (between y = 12.0 and 16.3 um, 0.48 um
apart), VDD and VSS on M8 over the macro, M1 to M7 obstructed, 100 MHz in, 1.0 GHz out, 20 ps of period
jitter (inside the 30 ps setup uncertainty), 3 mW drawn from the core grid. The Liberty views at SS, TT
and FF carry the ``clk_ref`` to ``clk_out`` bypass arc, which times the scan clock, and no power,
because the 3 mW are given to sign-off as a macro load. ``lock`` has no arc, since it is asynchronous,
and ``bypass`` and ``divider`` have none, since they are static.

The bypass arc is assumed to scale by corner as a chain of the kit's buffers. At TT it is kept at
218 ps for a 20 ps input slew and a 5.76 fF load (close to the clock trunk inverter that ``clk_out``
drives), which is about six and a half RVT BUFx4 stages. A six-stage BUFx4 chain in the kit's RVT
Liberty, each stage driving 5.76 fF from a 20 ps start, is 1.505 times its TT delay at SS and 0.718
times at FF, and its output slew is 1.557 and 0.717 times (rise and fall averaged). Each view's
delay table covers the kit's index ranges (5 to 320 ps, 2.88 to 184.32 fF). It is the 218 ps plus the
slew and load terms of one BUFx4 at TT, scaled by the corner's delay ratio. The output transition is
that BUFx4's at TT over load, scaled by the slew ratio, and slews are taken between 10 and 90 %, as
in the kit. ``clk_ref`` has the input capacitance of a BUFx4, ``bypass`` and ``divider`` that of a
BUFx2, and ``clk_out`` and ``lock`` the BUFx4's 184.32 fF load limit. The three views are generated
from these figures by ``scripts/pll_views.py``.

.. list-table:: Bypass arc at 20 ps and 5.76 fF, and input capacitance
   :header-rows: 1

   * - Corner
     - Delay (ps)
     - Output slew (ps)
     - ``clk_ref`` (fF)
     - ``bypass``, ``divider`` (fF)
   * - SS
     - 328.1
     - 29.4
     - 0.511
     - 0.507
   * - TT
     - 218.0
     - 18.9
     - 0.539
     - 0.534
   * - FF
     - 156.5
     - 13.5
     - 0.582
     - 0.577

These are estimates, not characterized figures, and every timing figure that rests on them stays an
estimate until the clocking team's views replace them.

RTL freeze
----------

The RTL is frozen at commit 733b776, after the last changes that the sign-off reports called for: the
registered reset copies in the tile and the spine, and the skid buffers' data enables. A later RTL
change needs a reason from a report, a review or a failing test, named in its commit. From the freeze
on, CI runs coverage beside the bench and the mutants. The freeze was lifted for the power recovery
of release 1.2 alone, whose RTL commits name the power record of release 1.1 as their reason.
