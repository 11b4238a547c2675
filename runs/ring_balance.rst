Ring clock balance
==================

Flat timing over both levels missed hold at FF by 4.0 ps on the ring inputs, in both modes, on the
layouts of commit 0e78902. The ring input budget counts from the mean arrival of ``ring_clk`` at the
ring registers, and flat that mean takes in the tiles' ring registers too. The tree builder had placed
the ring head's registers 91.5 ps (SS) and 60.3 ps (FF) after the tiles' ring registers, so the
reference register that the flat session picked was a tile ring register about 67 ps ahead of the
ring head, and the ring head's first stages missed hold against it.

.. code-block:: text

   Startpoint: ring_in_valid (input port clocked by clk_ring), func FF, 0e78902
     151.6   u_tile3/u_ring.clear_q[0]$_DFFE_PP_/CLK (reference, tile ring register)
     219.9   data arrival time
     218.9   u_ring_head.position_q[1]$_SDFFE_PP0P_/CLK
      -4.0   slack (VIOLATED)

The engine's clock stage now balances the ring as it balances the core clock's spine sinks. After the
tree is built, each tile ring pin gets delay buffers (BUFx4), one more at every pin in each round,
until the tiles' ring registers (pin arrival plus the ring insertion of the tile's timing view) meet
the mean arrival at the ring head's 71 registers, at SS and FF together. The flat check keeps its
reference as it was. A first attempt, one BUFx2 on each ring input, had given -5.6 ps, because the
engine's own repair took hold buffers out again, and was undone.

.. code-block:: text

   ring: 71 head registers, head minus tiles 99.7 ps at SS and 66.1 ps at FF before balance
   ring delay: 4 buffers of BUFx4_ASAP7_75t_L at each tile ring pin, head minus tiles 1.8 ps at SS and 9.8 ps at FF

A first rebuild with this change, on commit 1a27f6b and timed flat on the project's own extraction
(``make check-parasitics-tile check-parasitics-engine``), gave flat setup +25.8 ps at SS and hold
+10.4 ps at FF in both modes. The same rebuild narrowed the clock-crossing bounds (record "Timing exceptions"), so flat timing now
reads the tiles' synchronizer bounds from a fragment of its own, ``constraints/flat_MODE.sdc``.

.. list-table:: Flat timing, before on 0e78902 and after on the whole run of c5bdaf3 (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
   * - func SS
     - +33.8
     - +46.2
     - +26.8
     - +25.1
   * - func FF
     - +239.8
     - +256.0
     - -4.0 (TNS -10.0, 9 endpoints)
     - +9.7
   * - shift SS
     - +5265.7
     - +5228.0
     - +26.8
     - +25.1
   * - shift FF
     - +5591.4
     - +5590.4
     - -4.0 (TNS -10.0, 9 endpoints)
     - +9.7

After the change the worst hold paths at FF are inside a tile, and the ring inputs have 18.5 ps:

.. code-block:: text

   func FF  clk_core  u_tile0/u_lanes.g_lane[2].u_lane.product_q[4]$_DFF_P_/SI   268.6  278.2    9.7 (MET)
   func FF  clk_ring  u_ring_head.command_q[5]$_DFFE_PP_/D (from ring_in_data[5]) 234.6  253.2   18.5 (MET)
   func SS  clk_core  u_stream_input.u_buffer.main_data_q[9]$_DFFE_PP_/D setup  1333.4 1287.2   46.2 (MET)
   shift FF clk_test  u_tile0/u_lanes.g_lane[2].u_lane.product_q[4]$_DFF_P_/SI   411.8  421.5    9.7 (MET)

The clock insertion from the PLL output to every flop and SRAM is 429.3 to 472.0 ps at SS, with
42.7 ps of skew, within the 600 ps and 100 ps targets. The tiles' ring registers now arrive about
100 ps (SS) and 56 ps (FF) later than before, which only ring paths see, on a 10 ns ring period.
