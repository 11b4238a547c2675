Tile clock tree
===============

The tree is built from the clock pin at the south-west corner with LVT buffers only, no inverters,
clusters of 24 registers and a skew bound of 20 ps. The eight SRAM clock pins are taken off the clock
before the tree is built. Each is then driven by a buffer of its own beside its pin, fed from the input
net of the nearest free-running leaf buffer, so the SRAM is clocked at the level of the registers around
it. Setup and hold are repaired at SS and FF together after the constraints are read again with the
built tree, with 10 ps of hold margin.

Three tries decided the settings. In the first, each SRAM clock pin was joined straight to the nearest
leaf net. The leaf then carried 17 register pins, the SRAM pin and 43 um of wire, and the SRAM clock
arrived last:

.. code-block:: text

   17   42.7   96.7   49.5  343.0 ^ clkbuf_leaf_80_clk/Y (BUFx6f_ASAP7_75t_L)
              107.7   37.3  380.2 ^ u_memory.g_bank[1].u_activation.u_ram/clk (fakeram_256x128)

A buffer of its own for each SRAM, beside the leaf buffers, took the latest SRAM clock from 380 to
333 ps (late, with derates). The second try built the tree from BUFx4 to BUFx12f with clusters of 24.
After a change of the netlist its registers came out at 318 to 347 ps at SS, which broke the 330 ps
budget from the tile pin. Buffers from BUFx6f to BUFx16f, with a BUFx16f root, took one level out of
the tree:

.. list-table::
   :header-rows: 1

   * - Tree (placement estimates, SS, mean of early and late)
     - Depth
     - Registers (ps)
     - Port registers from the mean (ps)
   * - BUFx4 to BUFx12f, clusters of 24
     - 8 to 9
     - 318.2 to 347.0
     - -2.6 to +10.4
   * - BUFx24 root, BUFx8 to BUFx24
     - 7 to 8
     - 274.0 to 302.7
     - -5.5 to +14.5
   * - BUFx16f root, BUFx6f to BUFx16f (kept)
     - 7 to 8
     - 255.4 to 273.3
     - -3.7 to +13.1

The ring clock gets a root and two leaves for its 31 registers, with 0.4 ps of skew.

With extracted wires on the final layout the registers of ``clk_core`` lie between 240.6 and 262.0 ps
at SS (mean 250.8) and between 145.9 and 165.5 ps at FF (mean 154.2). The 527 registers on port paths
lie between -5.5 and +8.1 ps from the mean at SS and between -3.2 and +5.2 ps at FF, inside the 30 ps
that sign-off allows, which measured 8.6 ps. Hold repair after the tree added 1,564 buffers, most of them
on the scan paths from one flip-flop's output to the next one's scan input.

The tree was not tried with a separate call for the ring clock, because a build limited to the core
clock net left the branches behind the clock gates without a tree (latencies up to 2 ns).
