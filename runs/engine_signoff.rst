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
grid, twice the M9 strap pitch, with the VDD and VSS grids staggered by 21.6 um in both directions, so
the nearest pad of the other rail lies 28 um away. VDD has 80 pads centred on its straps at x = 8.6 +
43.2 i um, and VSS 63 pads on its straps at x = 27.0 + 43.2 i um. One VDD pad lies over the PLL. Each
pad feeds its strap at three points, at its centre and 6 um either side, because a single point
overstates the drop in thin M9.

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
