Engine routing and sign-off
===========================

The engine routes its signals on M2 to M7 with pin access on M1, and its clock trunk on M5 and M6. M8
and M9 carry only the supply mesh. The PLL keep-out holds no cells, and its routing obstructions on M1
to M7 leave only the M4 gaps at the PLL's east pins. Global routing finished with no overflow (the
router stops with an error otherwise), and detailed routing ended with no violation in every run
below. The stages take about three minutes together on eight threads.

Supply bumps
------------

The M9 mesh is fed from bump-like sources given to sign-off. Each rail has 16 um pads on a 43.2 um
grid, with the VDD and VSS grids staggered by 21.6 um in both directions, so the nearest pad of the
other rail lies 28 um away. VDD has 80 pads centred at x = 8.6 + 43.2 i um and y = 21.6 + 43.2 j um, and
VSS 63 pads at x = 27.0 + 43.2 i um and y = 43.2 + 43.2 j um. One VDD pad lies over the PLL. Each pad
feeds every M9 strap of its rail under it at three points, its centre row and 6 um either side,
because a single point overstates the drop in thin M9.

First run
---------

The first whole run took 46 minutes with four jobs and failed eleven checks:

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v:73192: ERROR: Cannot add cell `\clock_branch_u_tile0' because a
                      signal with the same name was already created
   FAIL  parasitics   fail SS: 11 of 22691 loaded nets have no or partial parasitics: clock_branch_u_tile0, ...
   FAIL  constrained  fail output_delay/func: 12 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
   FAIL  levels       fail tile: build/signoff/tile/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for engine

The netlist errors (rtl, equiv, structure, crossings, gatesim, power, ir) and the parasitics misses
all came from the eleven cells that the clock tree stage places by hand, whose output nets had the
cells' own names. The nets are now named with an ``_output`` suffix. In the functional mode the chain
outputs had only a maximum delay, which no longer covered the tile chains once the tile's views carried
their clock-to-output arcs, so each chain output now also has an output delay against its chain's
clock. Slack (45 items in both modes and all corners), clocks, electrical, routing, LVS and DRC
passed, DRC with 142,414 markers in the 16 rules that stock blocks break too.

Crossings
---------

The crossings that the design makes on purpose are listed in the configuration: the four status
synchronizers, the reset synchronizers, the resets into the tiles' own synchronizers, the static scan
inputs and the asynchronous clear of the core-run flip-flop by a falling lock. 7,157 crossings remain.
The raw ``rst_n`` reaches 5,035 core flip-flops and the tiles' handshake pins, the core-run flip-flop
reaches 2,080 link flip-flops, and ``ring_rst_n`` reaches 42 ring head flip-flops. Each passes the
test-mode select of a reset synchronizer (``test_mode ? rst_n : stage2_q``), which synthesis maps with
the consensus term ``rst_n & stage2_q``, or the select of the core reset in PLL control. The units need
a registered copy of each synchronized reset, as the tile already has, and this stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
   * - setup slack, worst mode and corner
     - +18.9 ps
   * - hold slack, worst mode and corner
     - +13.7 ps
   * - router violations
     - 0
   * - cells
     - 26,665
   * - utilization (tiles and PLL as macros)
     - 81.6%

Supply drop
-----------

Run on the layout of the first run, with the names mended, the drop check failed on both rails:

.. code-block:: text

   FAIL  ir           fail drop/VDD: 3.929 % (at most 1.5), 27.5 mV at u_tile0 (72.576, 329.757)
                      fail drop/VSS: 3.2366 % (at most 1.5), 22.7 mV at u_tile1 (253.746, 329.373)

Sign-off takes M7 to M9 at 0.4 ohm a square. The M8 and M9 straps were 1.6 um wide on a 21.6 um pitch,
so a 16 um pad met one strap of its rail, and M9 segments carried up to 10 mA. The straps are now
1.8 um wide, under the 2 um width limit, on a 6.4 um pitch, so each pad meets two or three of its
rail's straps. That halved the drop. The rest sat in the tiles' M6 supply pins, which carry the
tile's current to the next M7 strap, and the M7 straps now stand 5.4 um apart instead of 10.8 um.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - PLL supply pins (VDD, VSS)
   * - M8 and M9 1.6 um on 21.6 um, M7 on 10.8 um
     - 3.93% (27.5 mV)
     - 3.24% (22.7 mV)
     - not read
   * - M8 and M9 1.8 um on 6.4 um, M7 on 10.8 um
     - 1.97% (13.8 mV)
     - 1.69% (11.8 mV)
     - not read
   * - M8 and M9 1.8 um on 6.4 um, M7 on 5.4 um
     - 1.29% (9.0 mV)
     - 1.17% (8.2 mV)
     - 0.19%, 0.30%

The power was 251.4 mW in every row, of which each tile counts with the 60.1 mW of its own run and the
PLL with 3 mW. The worst point is at a tile, and the PLL's pins read 1.3 mV and 2.1 mV.

Second run
----------

The second whole run, on the denser grid and with eight jobs, took 29 minutes:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
         fail unlisted/func: 7157 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
         u_tile3.ring_in_valid (clk_ring), rst_n (asynchronous) to u_core_reset_status_sync.stage1_q (clk_ring), ...
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   ERROR record       runs/signoff.csv has no row for engine: run once with --record, and commit it
   SIGNOFF FAIL engine (not signed off): 28 passed; failed: crossings, record

Every check that reads the layout passed, DRC with 393,823 markers in the rules that stock blocks
break too, on 284 of the die's 1,419 windows. The crossings stay open on the reset selects described
above, and the record waits for the committed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, worst mode and corner
     - +18.9 ps
     - +2.3 ps (func, SS)
   * - hold slack, worst mode and corner
     - +13.7 ps
     - +16.9 ps (FF)
   * - static drop, VDD and VSS
     - not run
     - 1.29% and 1.17%
   * - power on the workload
     - not run
     - 251.4 mW
   * - router violations
     - 0
     - 0
   * - cells (taps, no fill or decap)
     - 26,665
     - 27,204
   * - utilization (tiles and PLL as macros)
     - 81.6%
     - 81.6%

The setup slack of +2.3 ps sits on the functional mode at SS. In that run the ECO stage started a
round when its own extraction read under 5 ps at either side and aimed at twice that, and after its
round it read +11.6 ps, so the flow's extraction ran about 9 ps more optimistic than sign-off's at that
path.

Registered resets and the skid buffer enables
---------------------------------------------

The second run's crossing failure was mended in the RTL: each reset synchronizer of the spine now
feeds one register, which resets the units, and the port gates. The handshake outputs of the tiles,
which fall with the shared reset, and the core reset state into the ring were then listed with their
reasons, and crossings passed, 13 of 13 items.

The layout of that RTL failed setup at SS by 0.9 ps after the ECO, from ``s_axis_tvalid`` into the
stream input buffer. Its cause was structural: the incoming valid set the enables of both 129-bit data
registers of the skid buffer, so a port with a 450 ps budget drove 258 enables. The ECO had also timed
the routed engine without its wires, since the extraction reaches the timer only through a parasitics
file. Both were mended: the data registers load on register-driven enables alone (commit 733b776), and
the ECO writes and reads back its extraction. The routed engine then read +50.2 ps of setup before the
ECO and +49.3 ps after it, with hold mended from -4.8 to +8.3 ps.

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run (commit 0e78902)
   * - setup slack, func, SS
     - +2.3 ps
     - +41.8 ps
   * - hold slack, worst (shift, FF)
     - +16.9 ps
     - +12.5 ps
   * - static drop, VDD
     - 1.29%
     - 1.30%
   * - power on the workload
     - 251.4 mW
     - 252.8 mW
   * - mean clock arrival at the port registers, func, SS
     - not kept
     - 370 ps (port registers within 13.7 ps of it)
   * - mutants caught
     - not run
     - 28 of 30 and 19 of 20

Three mutants survive at this level, and the record "Engine mutant survivors" gives the argument for
each. Survivor 9 (``core_rst_n`` stuck at 1 in a tile's port gate) is caught by the tile's own bench;
at the engine one beat can still cross the link at the first core edge of the reset, but both sides
are then reset and no port or SRAM sees it. Survivor 14 (``~we`` stuck at 1 in an SRAM wrapper's read
flag) shows only in ``m_axis_tdata`` while ``m_axis_tvalid`` is low, and survivor 98 (the reset of the
writeback's read request lost) changes no output. The proof that sign-off attempts did not decide
them, so they stay counted as survivors.

The clock latency of 683 ps that sign-off reports at this level is the shift mode's, from ``clk_ref``
through the PLL's 218 ps bypass arc, which no insertion target covers. In the functional mode flat timing over both levels gives 395 to 440 ps from
the PLL output to every flop and SRAM and 44.6 ps of skew at SS. Flat hold at FF misses by 4.0 ps on
the ring inputs (``signoff/pending``).

Flat hold on the ring inputs
----------------------------

Flat timing over both levels of commit 0e78902 missed hold at FF in both modes:

.. code-block:: text

   mode   corner  setup WNS   setup TNS  hold WNS   hold TNS
   func   ff          239.8         0.0      -4.0      -10.0
   shift  ff         5591.4         0.0      -4.0      -10.0

   ring_in_valid (input port clocked by clk_ring) to u_ring_head.position_q[1]
   input external delay taken at u_tile3/u_ring.clear_q[0]/CLK    151.6
   u_ring_head.position_q[1]/CLK                                 218.9
   slack (VIOLATED)                                                -4.0

The input budget counts from the mean arrival of the ring clock at the block's registers. Flat, that
mean includes the tiles' ring registers, whose clock arrives about 70 ps ahead of the ring head's, so
the ring inputs' minimum delay starts 70 ps earlier than in the engine's own run, where these paths
pass. One attempt was made and undone: a BUFx2 after the input buffer of each of the nine ring inputs,
inserted in the ECO stage ahead of its repair round. The round's own hold repair, which sees the
engine alone, then took out the hold buffers that it no longer needed there, and flat hold at FF came
out at -5.6 ps (TNS -11.8 ps). The lasting fix is to balance the ring head's registers to the tiles'
ring registers in the engine's ring clock tree, as the core clock's spine sinks already are. It stays
open in ``signoff/pending``.
