Spare cells of release 1.3
==========================

Commit 7b56480 places the spare groups in both floorplans (plan, section "Spare cells"). The first
layout had 26 groups in the tile, six of them in the link strip. It was built at ``THREADS=10`` from
synthesis and signed off in full (``signoff run`` with its own ``--out``), and built a second time
with the same result: the final DEF was identical byte for byte.

.. code-block:: text

   spares: 26 groups, 402 cells, clusters ring 1 writeback 6
   scan chain scan_in[0] to scan_out[0]: 2578 flops on clk
   scan chain scan_in[1] to scan_out[1]: 2577 flops on clk
   scan chain scan_in[2] to scan_out[2]: 24 flops on ring_clk
   SIGNOFF FAIL tile (not signed off): 28 passed; failed: record

Every check but ``record`` passed. ``record`` compares with the figures of release 1.2 in
``runs/signoff.csv``, and the drop moved by more than its 2%.

.. list-table::
   :header-rows: 1

   * - Tile figure
     - Release 1.2
     - With spares
   * - setup at SS (ps)
     - +53.9
     - +60.2
   * - hold at FF (ps)
     - +9.3
     - +9.2
   * - placed cells
     - 24,682
     - 24,811
   * - utilization
     - 53.4%
     - 53.5%
   * - power at TT (mW)
     - 44.10
     - 43.93
   * - drop, VDD and VSS
     - 0.456% and 0.402%
     - 0.45% and 0.47%

Chain bound
-----------

The first floorplan put two core scan flip-flops in every group. The tile's core chains grew to 2,607
and 2,606 flip-flops, and the engine's nine core chains would have held 25,625 + 4 x 52 + the spine's,
over their 25,650 (nine chains of 2,850). Shrinking the spine's splice into the tile chains only moves
flip-flops to the spine's own chain, which held 2,825 already. So the core spares were cut to what the
chains hold: one in each of the six writeback groups of a tile and one in the spine's ring group, 25 in
all. The splice is 272 flip-flops, and the spine's core chain holds 2,850.

Supply drop
-----------

The tile's VSS drop rose from 0.40% to 0.47% of its 0.5% share. Its peak is a leaf clock buffer
(``clkbuf_leaf_6_clk``, ``BUFx16f``) at the east end of the lane rows, where the two activation banks
meet, beside two ``BUFx12f`` leaf buffers and no spare:

.. code-block:: text

   clkbuf_leaf_6_clk,VSS,M1,87.9660,99.9000,0.003290
   u_memory.g_bank\[0\].u_activation.hold_q\[26\]$_DFF_P_,VSS,M1,87.8850,99.9000,0.003289

The SRAM gates' tap buffers were then placed beside their gates instead of beside the tree's drivers,
each still on the tree net and size that put its SRAM pin nearest the registers' mean arrival. The
drop peaked at the same leaf buffer and rose over the share, and the tree and hold repair grew
(``signoff run --only ir,power,slack,clocks,placement,electrical``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Taps by the tree's drivers
     - Taps by their gates
   * - drop, VDD and VSS
     - 0.45% and 0.47%
     - 0.52% and 0.53%
   * - clock skew (ps)
     - 19.3
     - 44.7
   * - clock latency at SS (ps)
     - 274.5
     - 327.0
   * - placed cells
     - 24,811
     - 25,848
   * - setup at SS (ps)
     - +60.2
     - +84.5

The long wire then lies on the tree net, which the tree builder did not size for, so the change was
taken back and the taps stay by the tree's drivers. The leaf buffer at the bank junction was not
moved, and the drop stands at 0.47% of 0.5%.

Second layout
-------------

The trial of the metal-only stage on the first layout (record "Metal-only change on the spares") found
the carry chains of two adder slices between writeback groups 52 um apart and too few NOR cells at the
ring node. Commit 119f35c gave the link strip a lattice of its own at 20 um (ten writeback groups) and
the ring group six more NOR cells, and commit 8fbe637 builds both levels from the committed base
netlists, which gave the same DEF as the build from synthesis. The tile was signed off again in full
on that build (SIGNOFF PASS, ``record`` included), and the second trial took every cell but six within
reach.

.. list-table::
   :header-rows: 1

   * - Tile figure
     - Release 1.2
     - First layout (26 groups)
     - Second layout (30 groups)
   * - spare cells
     -
     - 402
     - 480
   * - setup at SS (ps)
     - +53.9
     - +60.2
     - +63.2
   * - hold at FF (ps)
     - +9.3
     - +9.2
     - +9.9
   * - placed cells
     - 24,682
     - 24,811
     - 25,246
   * - utilization
     - 53.4%
     - 53.5%
     - 53.6%
   * - power at TT (mW)
     - 44.10
     - 43.93
     - 43.96
   * - drop, VDD and VSS
     - 0.456% and 0.402%
     - 0.45% and 0.47%
     - 0.34% and 0.40%

On the second layout the drop is back below release 1.2's, so the tap buffers were not moved again.

