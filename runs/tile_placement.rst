Tile placement
==============

The tile was placed on its first floorplan: core 139.97 x 183.60 um (aspect 1.31, long edge
vertical), derived from the synthesized cell area at scan-flop size plus 6% for repair and clock
buffers, the taps and the 9,831 um2 of SRAM, at 53% utilization. All 4,972 flip-flops outside the
synchronizers were swapped to scan flip-flops after the floorplan and stitched by location after global
placement into two chains of 2,476 and 2,475 on ``clk`` and one of 21 on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - SRAM column
     - Orientation
     - Bank 0 (um)
     - Bank 1 (um)
   * - accumulator
     - R0
     - (22.03, 17.28)
     - (22.03, 101.52)
   * - weight
     - MY
     - (38.88, 17.28)
     - (38.88, 101.52)
   * - activation
     - R0
     - (90.29, 17.28)
     - (90.29, 101.52)
   * - position
     - R0
     - (125.28, 99.36)
     - (125.28, 142.56)

The channel beside the position column is 18.1 um rather than the planned 14 um, because 14 um
less the 2 um halos left no row for taps. Utilization came to 52.3% with 22,288 cells and 4,483 taps.

Setup met at SS with ideal clocks: the 20 worst endpoints are the lane products and accumulators
(+49 ps) and the skip loop. The paths that the requirements name:

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ps)
     - Slack (ps)
   * - skip loop, ``u_skip.remaining_q`` through the next-set-bit search to activation SRAM ``addr_in``
     - 849
     - +71
   * - activation SRAM read to the replicated block register ``u_lanes.block_q``
     - 551
     - +351
   * - block register through the selector to the lane operand ``activation_q``
     - 486
     - +456

The skip loop is mapped as a chain of AND gates for the prefix search, ending in the address
multiplexer in front of the SRAM pin. It has 71 ps left before the clock tree, which is the margin that
the tree's skew between the ``remaining_q`` flip-flops and the SRAM clock pin must fit in.

A first clock tree (not yet balanced to the plan's budgets) gave 245 to 307 ps of insertion and 62 ps
of skew with +36 ps of setup slack, but -32 ps of hold at SS on ``tile_id_q`` and the link registers,
whose clocks also lie 34 ps from the mean arrival against sign-off's 30 ps for port registers. Hold
repair and FF-corner timing have not been run.
