Power of release 1.1 by part and by unit
========================================

The tile draws 60.33 mW and the engine 253.3 mW at TT on the sustained workload. These are the figures
of the power step of the whole sign-off run of commit 800dc32, the build that release 1.1 judges
(record "Release 1.1"), on the run test=workload in mode func, with the activity of its 2,865.75 ns of
workload annotated on every pin. Sign-off writes the power of every instance and adds the fixed supply
figure of the configuration to each SRAM (4.0 mW for each fakeram_256x128 and 2.0 mW for each
fakeram_256x64, 28.0 mW for the tile's six and two). The engine counts each tile with the 60.33 mW of
the tile's own run and adds 3.0 mW for the PLL.

.. code-block:: text

   tile    100 % (at least 95), of 99775 pins
   tile    60.33 mW on the run test=workload, mode func, corner TT
   engine  253.3 mW on the run test=workload, mode func, corner TT
   engine  each tile counts with the 60.33 mW of its own run
   both    activity comes from a run without cell delays, so glitch power is left out

Method
------

``scripts/power_breakdown.py`` reads a level's power table by instance, its ``report.json``, the routed
netlist that sign-off exported from the layout it read (``layout/final.v`` in the level's sign-off
folder), the Liberty files that the power step read, its activity annotation, and the supply figures
of the level's limits. It sorts every instance into one part and one unit, and it fails if a row of
the table cannot be read, if an input is missing, if the netlist and the table disagree on an
instance, or if the parts do not add up to sign-off's ``power_mw`` within 0.01 mW. ``make
power-breakdown`` runs it on the tile and on the engine, whose four tiles are taken from the tile's own
run. The tables below are ``runs/power_release_1.1_tile.csv`` and ``runs/power_release_1.1_engine.csv``,
written from the build of the whole run with ``POWER_TAG=release_1.1``. ``make power-breakdown-fault``
gives it a copy of the tile's table cut inside a row and a copy of the limits without the SRAM supply
figures, and it refuses both:

.. code-block:: text

   POWER BREAKDOWN FAIL: build/checks/faults/instances_cut.tsv:57597: row not parsed, 5 fields: 'FILLER_89_2099\tDECAPx10_ASAP7_75t_R\t0.0\t0.0\t0.0'
   POWER BREAKDOWN FAIL: tile: the parts add up to 32.333 mW, and sign-off's power_mw is 60.333 mW

Registers are flip-flops, latches and clock gate cells. The clock tree is every buffer and inverter on
a net that reaches a clock pin through buffers and inverters, and every buffer fed from such a net.
Each register, gate and macro belongs to the first level of its hierarchical name. A combinational cell
named in a unit stays there. An unnamed cell goes to the unit whose registers and macro pins its output
reaches first, walking forward through combinational cells, and to the unit with the most of them where
several are reached. A clock buffer goes to the unit of the clock pins it drives, in the same way.

Figures from the register and clock parts agree with sign-off's own groups. The registers (4.835 mW)
are sign-off's sequential power (4.827 mW) and the six clock gates (0.009 mW), which sign-off counts
with the clock (2.296 mW, here 2.288 mW without the gates). The engine's own registers (5.542 mW),
clock tree (2.019 mW) and combinational logic (1.381 mW) equal sign-off's figures.

Tile by part
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - mW
     - Share
   * - SRAM supply figure
     - 8
     - 28.000
     - 46.4%
   * - SRAM view, clock pin internal power
     - 8
     - 21.518
     - 35.7%
   * - SRAM view, leakage
     - 8
     - 1.031
     - 1.7%
   * - SRAM view, other pins and outputs
     - 8
     - 0.122
     - 0.2%
   * - registers and clock gates
     - 5,161
     - 4.835
     - 8.0%
   * - clock buffers and inverters
     - 357
     - 2.288
     - 3.8%
   * - combinational logic
     - 19,707
     - 2.539
     - 4.2%
   * - remainder (fill, decap and tap cells)
     - 63,267
     - 0.000
     - 0.0%
   * - total
     - 88,500
     - 60.333
     -

Tile by unit
------------

.. list-table:: mW
   :header-rows: 1

   * - Unit
     - Registers
     - Clock tree
     - Combinational
     - SRAM
     - Total
   * - u_memory
     - 1.194
     - 0.798
     - 0.317
     - 50.671
     - 52.979
   * - u_lanes
     - 2.185
     - 0.748
     - 1.807
     -
     - 4.741
   * - u_link
     - 0.719
     - 0.385
     - 0.168
     -
     - 1.272
   * - u_skip
     - 0.297
     - 0.192
     - 0.052
     -
     - 0.541
   * - u_loader
     - 0.183
     - 0.075
     - 0.155
     -
     - 0.413
   * - u_writeback
     - 0.077
     - 0.032
     - 0.033
     -
     - 0.142
   * - u_decoder
     - 0.104
     - 0.026
     - 0.004
     -
     - 0.133
   * - u_drain
     - 0.057
     - 0.029
     - 0.000
     -
     - 0.086
   * - u_ring and the rest
     - 0.018
     - 0.004
     - 0.003
     -
     - 0.025

The last row holds u_ring (0.016 mW), the tile's own reset and identity registers, and 178 cells whose
outputs reach only ports. Of the tile's 19,707 unnamed combinational cells, 16,421 reach the registers
of one unit and 3,102 (0.254 mW) the registers of several, 178 reach only ports and 4 reach nothing
(a tie cell and three buffers with unconnected outputs). Of the 357 clock buffers, 279 drive the clock
pins of one unit and 78 (0.864 mW, the upper levels of the tree) those of several.

Engine by part and by unit
--------------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Spine, mW
     - Four tiles, mW
     - Total, mW
     - Share
   * - SRAM supply figure
     -
     - 112.000
     - 112.000
     - 44.2%
   * - SRAM view, clock pin internal power
     -
     - 86.073
     - 86.073
     - 34.0%
   * - SRAM view, leakage, other pins and outputs
     -
     - 4.612
     - 4.612
     - 1.8%
   * - registers and clock gates
     - 5.542
     - 19.340
     - 24.883
     - 9.8%
   * - clock buffers and inverters
     - 2.019
     - 9.151
     - 11.170
     - 4.4%
   * - combinational logic
     - 1.381
     - 10.154
     - 11.536
     - 4.6%
   * - PLL, supply figure and view
     - 3.003
     -
     - 3.003
     - 1.2%
   * - total
     - 11.945
     - 241.330
     - 253.276
     -

Each u_tile unit of the engine holds its tile's 60.333 mW and about 0.007 mW of spine buffers whose
walks end at the tile's pins. Of the spine's 11.945 mW, the PLL takes 3.003 mW and the four branches
g_tile[0] to g_tile[3] 7.24 mW (1.73 to 1.95 mW each). u_stream_input takes 0.739 mW,
u_result_collector 0.385 mW, u_order_fifo 0.252 mW and u_command_sequencer 0.238 mW. Summed over the
four tiles, u_memory holds 211.9 mW (83.7% of the engine) and u_lanes 19.0 mW (7.5%).

SRAM clock pins
---------------

In both kit views (fakeram_256x128 and fakeram_256x64), pin clk has one internal power group with no
condition and no related pin, whose rise and fall tables read 1.345 at both slews. The library's units
(1 pF, 1 V) make that 1.345 pJ on every edge of the clock pin, whether ce_in is asserted or not. Each
other input pin carries 0.013 pJ a transition, those of wd_in under a condition on we_in, and the cell
leaks 128.9 uW. The activity gives every SRAM clock pin 1.99983e9 transitions a second, so each clock
pin costs 1.345 pJ x 1.99983e9/s = 2.690 mW. That is 21.518 mW in the tile (35.7%) and 86.07 mW in the
engine (34.0%). Each SRAM's row holds between 2.68977 and 2.68993 mW of internal power, so the clock pin
is all of it but at most 0.16 uW.

The chip enable's share of time asserted, from the same activity annotation, shows how much of that is
spent in cycles without an access:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ce_in asserted
     - Clock pin, mW
     - Of which with ce_in low, mW
   * - g_bank[0].u_weight
     - 75.9%
     - 2.690
     - 0.647
   * - g_bank[0].u_position
     - 76.1%
     - 2.690
     - 0.643
   * - g_bank[0].u_activation
     - 53.6%
     - 2.690
     - 1.248
   * - g_bank[0].u_accumulator
     - 2.2%
     - 2.690
     - 2.630
   * - g_bank[1].u_weight
     - 0.0%
     - 2.690
     - 2.690
   * - g_bank[1].u_position
     - 0.0%
     - 2.690
     - 2.690
   * - g_bank[1].u_activation
     - 53.6%
     - 2.690
     - 1.248
   * - g_bank[1].u_accumulator
     - 1.1%
     - 2.690
     - 2.660
   * - tile
     -
     - 21.518
     - 14.455

Registers clocked without new data
----------------------------------

Each SRAM wrapper holds the last read word in hold_q, which loads only in the cycle after a read
(read_q). Synthesis maps hold_q to scan flip-flops on the free-running core clock, with the enable as
logic in front of D, so all 896 of them in a tile are clocked every cycle. They draw 1.185 mW in the
tile and the eight read_q flip-flops 0.009 mW.

The lanes' registers are clocked by u_lanes.u_lane_gate, whose enable (lane_enable_q) is the registered
OR of step_valid and valid_q[3:1]. The gate opens for every cycle in which any pipeline stage holds a
step, and then every stage loads, whether its own stage holds a step or not. sum_q also has an enable
(the accumulate tag), but it is clocked whenever the gate is open. Sign-off's bench finds the lanes busy
98.23% of the time (bench_lane_busy_pct), so the gate stays open for nearly every cycle.

.. list-table:: Registers behind the lane gate, per tile
   :header-rows: 1

   * - Group
     - Flip-flops
     - mW
   * - u_lanes.block_q (activation block copies)
     - 512
     - 0.615
   * - u_lanes.g_lane[*].u_lane.sum_q
     - 512
     - 0.511
   * - u_lanes.g_lane[*].u_lane.product_q
     - 256
     - 0.338
   * - u_lanes.g_lane[*].u_lane.activation_q
     - 128
     - 0.215
   * - u_lanes.g_lane[*].u_lane.weight_q
     - 128
     - 0.184
   * - u_lanes.weight_q
     - 128
     - 0.172
   * - u_lanes.position_q
     - 64
     - 0.120
   * - total
     - 1,728
     - 2.155

The clock tree behind the lane gate draws 0.739 mW (90 buffers), and the tree fed straight from the
clk port 1.466 mW (137 buffers). The step tags, the bank flags and lane_enable_q stay on the core clock
(0.03 mW).

Open points
-----------

* The rows charge the SRAMs' other input pins far less than their Liberty does. At 0.013 pJ a
  transition and the activity's toggle rates, the address, data, enable and write pins of the tile's
  eight SRAMs would draw 0.78 mW, and the rows hold under 1 uW. This was not looked into.
* The tree fed from the clk port is not split by register group, so the hold registers' share of its
  1.466 mW is not known.
* The split of unnamed cells among units is a heuristic, and 3,180 of the tile's cells (1.12 mW) were
  split between several units.
* The script has run only on the release 1.1 build. It holds no instance counts or names of groups,
  but a build with clock gates in front of the SRAMs has not yet been through it.
* The SRAM views are typical only and their supply figures are fixed, so every SRAM figure here is an
  estimate, as sign-off notes.
