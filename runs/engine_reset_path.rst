Engine reset path
=================

The first placed engine (die 324.6 x 426.9 um, tiles mirrored around a 36.0 um spine, PLL at the
south-west corner) missed setup at SS by 74 ps, TNS -287 ps, on four endpoints only:

.. code-block:: text

   u_tile3/rst_n (tile)   slack -74.15
   u_tile2/rst_n (tile)   slack -73.0
   u_tile1/rst_n (tile)   slack -71.0
   u_tile0/rst_n (tile)   slack -69.0

Register-to-register paths on ``clk_core`` had +122 ps. The tile's SS timing view asked for 715 ps of
setup at ``rst_n``, leaving 285 ps to bring the core reset from PLL control at the south end to the
tiles. Inside the tile the reset pin drove the reset synchronizer, whose output was the synchronous
reset of every unit, about 5,000 flip-flops. The view therefore carried the whole reset network.

The tile now takes its units' reset from a register behind the synchronizer. The pin drives the
synchronizer and the gates of the handshake outputs only, and the handshake outputs open one cycle
after the units leave reset, so a transfer in the first cycle after reset is taken by logic that is
already running. The same run found that the tile's ``ring_out_valid`` stayed high while ``ring_rst_n``
was asserted. It is now gated by the ring domain's synchronizer output.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement
     - Before
     - After
   * - engine WNS
     - -74 ps
     - 0 (worst +91 ps)
   * - engine TNS
     - -287 ps
     - 0
   * - engine worst hold
     - +54 ps
     - +54 ps
   * - tile worst setup slack
     - +49 ps
     - +43 ps
   * - tile benches
     - 7 of 8 runs pass
     - 8 of 8
   * - engine benches
     - 10 of 10
     - 10 of 10

The worst engine paths are now the link into ``u_tile1/cmd_valid`` (+91 ps) and ``m_axis_tlast``
(+97 ps). Scan chains 12 and 13 of the spine are not stitched yet, and no clock tree has been built
at the engine.
