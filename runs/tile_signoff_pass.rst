Tile sign-off
=============

The tile was rebuilt from commit cca4265 onwards (the ring node's registered reset) through the
clock tree, routing, the ECO stage, GDS and views, and the whole sign-off run was made on it with
``--record`` at commit ddfcf47. It gave SIGNOFF PASS. After the skid buffers' data enables were taken
off the incoming valid (commit 733b776), the tile was rebuilt and the whole run was repeated at commit
0e78902, again with SIGNOFF PASS. The table gives both runs, and ``runs/signoff.csv`` holds the
second.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ddfcf47
     - 0e78902
   * - setup slack, func, SS
     - +59.3 ps
     - +51.0 ps
   * - hold slack, func, SS
     - +24.1 ps
     - +28.7 ps
   * - setup slack, func, FF
     - +250.6 ps
     - +261.5 ps
   * - hold slack, func and shift, FF
     - +7.9 ps
     - +9.1 ps
   * - setup slack, shift, SS
     - +5.66 ns
     - +5.66 ns
   * - clock latency (mean) and skew
     - 250 ps, 20 ps
     - 237 ps, 22 ps
   * - port register offset from the mean
     - 7.9 ps
     - 8.2 ps (limit 30 ps)
   * - clock slew at TT
     - 27 ps
     - 30 ps (limit 60 ps)
   * - placed cells, synthesized cells
     - 26,070, 21,317
     - 24,921, 20,342
   * - utilization
     - 53.5%
     - 53.3%
   * - power on the workload, TT
     - 60.1 mW
     - 60.2 mW, of which 50.7 mW in the SRAMs
   * - static IR drop
     - 0.23%
     - 0.44% (limit 0.5%)
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - line and branch coverage, mutants caught
     - 100%, 100%, 30 of 30 and 20 of 20
     - 100%, 100%, 30 of 30 and 20 of 20

Paths that touch the SRAMs are estimates, because the SRAM timing views are typical only. The hold
slack at FF, 9.1 ps, is inside the 10 ps that the flow keeps as a margin, and flat timing across the
tile boundary may read up to 6 ps worse.

The named paths on the final layout, at SS with extracted parasitics and propagated clocks
(``make tile-report-final``):

.. list-table::
   :header-rows: 1

   * - Path
     - Launch clock (ps)
     - Capture clock (ps)
     - Arrival (ps)
     - Slack (ps)
   * - skip loop, ``u_skip.remaining_q`` to activation SRAM ``addr_in``
     - 276.3
     - 236.8
     - 1012.1
     - +171.0
   * - activation SRAM read to ``u_lanes.block_q``
     - 282.3
     - 227.0
     - 799.7
     - +356.4
   * - ``u_lanes.block_q`` through the selector to the lane operand
     - 268.1
     - 228.6
     - 803.3
     - +395.1

The SRAM clock pins are reached about 40 ps before the flip-flops that drive their addresses, which
the skip loop absorbs with room to spare.
