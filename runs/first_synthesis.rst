First synthesis
===============

The first synthesis of both levels ran at full size with 16 lanes, at SS with LVT, RVT and SLVT
cells, registers kept and flip-flops without a scan twin excluded.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Clock gates
     - LVT
     - RVT
     - SLVT
   * - tile
     - 20,285
     - 4,988
     - 6
     - 1,410
     - 17,801
     - 1,074 (5.3%)
   * - engine (spine only)
     - 16,453
     - 5,098
     - 0
     - 89
     - 16,193
     - 166 (1.0%)

The requirements estimate 26,000 cells for the tile and accept 8 to 16 lanes. The tile is already at
the largest lane count, so the lane count stays at 16 and the planned tile size is corrected to the
measured figure, about 20,300 cells after synthesis and 22,300 after placement. No function was
added to approach the estimate.

The spine is 16,500 cells against an estimate of 12,000. The eight link branches, each two stages of
two-entry skid buffers of 130 bits, hold 4,128 of its 5,098 flip-flops, and every flip-flop comes with
an inverter in this kit. The plan requires those buffers for multicast with independent stalls, so they
stay, and the planned spine size is corrected.

The limits used by sign-off plan 52,000 cells for the tile and 24,000 for the engine, twice the
estimates of the requirements. Both levels lie well within 1.5 times those figures.
