Scan chain balance
==================

The spine's core chain (chain 12) held 5,025 flip-flops, against 2,559 and 2,558 in the two core
chains of each tile, so every pattern needed 5,025 shift cycles of the test clock. The 25,493 core
flip-flops over the nine core chains make about 2,833 a chain, and the project now holds every core
chain to 2,850.

The engine's placement now splices a segment of spine core flip-flops into each of the eight tile
core chains, between the tile's ``scan_out`` pin and the engine port. Chain 0 of every tile is served
first, then chain 1. Each segment takes the 275 open spine core flip-flops nearest the tile pin
(Manhattan distance from the pin to the cell origin), orders them in 20 um row bands as the spine's
own chain is ordered, and is turned round when that brings its first flip-flop nearer the pin. The
segment's clock domain is traced from the tile's ``clk`` pin through the PLL bypass to ``clk_ref``.
The pin's old connection to the port, the output buffer that the port buffering had put on it, is
removed, and the new port buffer stands where that buffer stood, beside the south edge. Chain 12 keeps
the other 2,825 spine core flip-flops, stitched by location as before, and chain 13 is unchanged. The
chain-end check covers the eight spliced chains as well as chains 12 and 13. RTL and ports are
unchanged.

Runs
----

.. code-block:: text

   make engine THREADS=4
   signoff run signoff/engine.toml --only slack,electrical --out SLACK_RUN -j 4
   make check-scan-engine CHECK_ENGINE_NETLIST=SLACK_RUN/layout/final.v
   make check-scan-fault
   make check-scan-bound-fault CHECK_ENGINE_NETLIST=SLACK_RUN/layout/final.v
   make check-flat-timing THREADS=4 CHECK_ENGINE_NETLIST=SLACK_RUN/layout/final.v \
     CHECK_PARASITICS_ENGINE=SLACK_RUN/parasitics

The layout and the sign-off run are of commit 6a82bd1, and the checks ran with the check script and
make targets of commit 34699b9, which changes nothing else. The build before is the whole run of
c5bdaf3 (record "Whole sign-off run"). The sign-off command wrote to a folder of its own (SLACK_RUN
above, outside the build), so the checks were given its netlist and parasitics on the command line.

``make engine`` took 4 min 17 s. It ran the tile's layout stages again, because the shared scan
procedures changed, and they wrote a final DEF and views byte for byte equal to the tile's signed-off
ones. Engine synthesis did not run, and the floorplan and power grid wrote the same files as before
(same checksums in their logs). From placement on the engine is new.

Chains
------

From the placement log:

.. code-block:: text

   scan segment u_tile0/scan_out[0] to scan_out[0]: 275 flops on clk_ref, x 146.1 to 166.4 um, y 310.3 to 338.5 um, first flop 35.7 um from the pin at (144.7, 342.9) um
   scan segment u_tile1/scan_out[0] to scan_out[3]: 275 flops on clk_ref, x 161.1 to 177.9 um, y 307.4 to 330.4 um, first flop 21.7 um from the pin at (180.8, 342.9) um
   scan segment u_tile2/scan_out[0] to scan_out[6]: 275 flops on clk_ref, x 146.8 to 170.7 um, y 139.5 to 164.3 um, first flop 15.2 um from the pin at (144.7, 126.9) um
   scan segment u_tile3/scan_out[0] to scan_out[9]: 275 flops on clk_ref, x 156.4 to 177.3 um, y 139.8 to 175.8 um, first flop 19.6 um from the pin at (180.8, 126.9) um
   scan segment u_tile0/scan_out[1] to scan_out[1]: 275 flops on clk_ref, x 146.9 to 167.8 um, y 293.2 to 321.9 um, first flop 38.9 um from the pin at (144.7, 343.0) um
   scan segment u_tile1/scan_out[1] to scan_out[4]: 275 flops on clk_ref, x 157.9 to 177.2 um, y 285.4 to 313.4 um, first flop 62.7 um from the pin at (180.8, 343.0) um
   scan segment u_tile2/scan_out[1] to scan_out[7]: 275 flops on clk_ref, x 147.1 to 169.3 um, y 157.2 to 193.9 um, first flop 45.2 um from the pin at (144.7, 126.8) um
   scan segment u_tile3/scan_out[1] to scan_out[10]: 275 flops on clk_ref, x 156.2 to 175.1 um, y 172.3 to 204.4 um, first flop 63.6 um from the pin at (180.8, 126.8) um
   scan chain scan_in[12] to scan_out[12]: 2825 flops on clk_ref
   scan chain scan_in[13] to scan_out[13]: 60 flops on ring_clk
   removed 2 cells without loads

The two cells removed are the constant drivers of ports 12 and 13, as before. The eight old port
buffers are removed by the splice itself, and each tile pin now drives exactly one wire, to the scan
input of its segment's first flip-flop, with no cell between them in the final netlist.

The scan shift check traced and shifted every chain, tile and spine flip-flops alike (``own`` counts
the engine's own flip-flops on the chain):

.. code-block:: text

   chain      clock  flops    own  bound shifts inverted  result
       0    clk_ref   2834    275   2850   2834        0  intact
       1    clk_ref   2833    275   2850   2833        1  intact
       2   ring_clk     22      0      -     22        0  intact
       3    clk_ref   2834    275   2850   2834        0  intact
       4    clk_ref   2833    275   2850   2833        1  intact
       5   ring_clk     22      0      -     22        0  intact
       6    clk_ref   2834    275   2850   2834        0  intact
       7    clk_ref   2833    275   2850   2833        1  intact
       8   ring_clk     22      0      -     22        0  intact
       9    clk_ref   2834    275   2850   2834        0  intact
      10    clk_ref   2833    275   2850   2833        1  intact
      11   ring_clk     22      0      -     22        0  intact
      12    clk_ref   2825   2825   2850   2825        1  intact
      13   ring_clk     60     60      -     60        0  intact
   SCAN PASS engine: 14 chains, 25641 scan flops, 25641 shifts

.. list-table:: Chain lengths in flip-flops, before on c5bdaf3 and after on 6a82bd1
   :header-rows: 1

   * - Chains
     - Clock
     - Before
     - After
   * - 0, 3, 6, 9
     - ``clk_ref``
     - 2,559
     - 2,834 (2,559 in the tile, 275 in the spine)
   * - 1, 4, 7, 10
     - ``clk_ref``
     - 2,558
     - 2,833 (2,558 in the tile, 275 in the spine)
   * - 2, 5, 8, 11
     - ``ring_clk``
     - 22
     - 22
   * - 12
     - ``clk_ref``
     - 5,025
     - 2,825
   * - 13
     - ``ring_clk``
     - 60
     - 60
   * - shift cycles a pattern, test clock
     -
     - 5,025
     - 2,834

The ring chains shift on ``ring_clk`` and were 60 cycles at most before and after.

Both fault targets failed on their bad inputs. The new one feeds the end of chain 0 into the first
spine flip-flop of chain 12 in a copy of the engine's netlist:

.. code-block:: text

   SCAN FAIL tile: 3 chains, 5139 scan flops, 4286 shifts
     chain 12: 5659 flops, over the bound of 2850 on clk_ref
   SCAN FAIL engine: 14 chains, 25641 scan flops, 22816 shifts

Timing
------

The eight links from a tile pin to its segment were timed in the router's timer with the engine
flow's session set-up (``flow/engine/setup.tcl``), at the clock tree stage on placement parasitics and
on the final database with the ECO's extracted wires, by:

.. code-block:: text

   set links [get_pins {u_tile*/scan_out[0] u_tile*/scan_out[1]}]
   report_checks -path_delay min -scene shift_ff -through $links -group_path_count 8 -format end

Their worst hold is +67.5 ps at the clock tree stage and +66.7 ps on the final layout, at FF in both
modes (``u_tile1/scan_out[0]`` to ``g_tile[1].u_command_branch.u_last.main_data_q[16]``). The tile's
own clock-to-output (261 ps at FF) covers the later clock of the spine flip-flop, so no link needed
hold buffers. The flow's hold repair ran at every stage as before (2,306 hold buffers at the clock tree
stage, against 2,169 in the build before). Setup on the links is +606 ps at SS in the functional
mode, whose 1 ns period also times the scan inputs.

.. list-table:: Worst slack (ps), before on c5bdaf3 and after on 6a82bd1
   :header-rows: 1

   * - Run
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - flow, placement, ideal clocks
     - +99.6
     - +80.2
     - +34.4
     - +53.8
   * - flow, clock tree, all scenes
     - +37.2
     - +25.2
     - +20.0
     - +20.0
   * - flow, global route
     - +45.9
     - +51.8
     - +15.8
     - +16.2
   * - flow, detailed route
     - +51.1
     - +61.0
     - +9.1
     - +7.4
   * - flow, after the ECO round
     - +53.1
     - +63.8
     - +20.7
     - +18.7
   * - sign-off, functional, every corner
     - +39.7
     - +51.9
     - +32.4
     - +30.0
   * - sign-off, shift, every corner
     - +5,239
     - +5,259
     - +28.6
     - +22.3
   * - flat over both levels, shift, FF, paths across a tile edge
     - +9,771.8
     - +9,767.9
     - +28.4
     - +24.8

The sign-off command's timing checks passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 125 s
   PASS  slack        45 of 45 items passed, 125 s
   figures: period_ns=1 setup_slack_ns=0.051939 hold_slack_ns=0.022259
   SIGNOFF PARTIAL engine (not signed off): 2 passed; not run: ...

The worst shift hold at FF moved from +28.6 ps to +22.3 ps on a stream input path
(``s_axis_tdata[15]`` to ``u_stream_input.u_buffer.skid_data_q[15]``), which the splice does not touch.
It follows from the new placement. Flat timing over both levels passed in every mode and corner
(``FLAT TIMING PASS``), with setup +50.6 ps at SS and hold +9.7 ps at FF, the latter inside the tiles
as before.

Open
----

* Only the sign-off command's slack and electrical checks ran on this layout. The whole sign-off, its
  early run on the placed engine (``make ci``), equivalence, the hand-off views and models, and the
  pictures were not made again, and the README and the record of the whole sign-off run still give the
  chains of c5bdaf3.
* A segment's first flip-flop lies 15 to 64 um from its tile pin, because the row-band order starts at
  a corner of the segment. Chain 1's segments lie further from the pin than chain 0's, round them.
* The segment size (275) is a constant of the placement script, derived from the tile chain lengths
  of this build. A change in the number of tile or spine flip-flops needs it derived again, and the
  check's bound would refuse a chain that grew past 2,850.
