Engine clock trunk
=================

The core clock leaves the PLL at its east pin (35.0, 19.0 um) and runs 344 um to the point between the
four tile clock pins (163.2, 234.9 um), first east along the south strip and then north up the spine.
The trunk cells are placed by the flow at equal spacing along that path, and a branch buffer 3 um inside
the spine drives each tile clock pin. The budget from the PLL output to every tile clock pin is 220 ps
at SS.

The first trunk was seven LVT buffers (``BUFx12f``) with 60 um between them. It reached the branch
buffers at 200 ps at SS (midway between the early and late arrival), which left no room for the
branch. Each stage cost about 28 ps, most of it inside the buffer, so the trunk was rebuilt from LVT
inverters in pairs and the spacing was swept on the placed design:

.. list-table::
   :header-rows: 1

   * - Trunk cell
     - Spacing (um)
     - Cells
     - Late arrival at a tile clock pin, SS (ps)
   * - ``INVx8``
     - 30
     - 14
     - 248.7
   * - ``INVx13``
     - 35
     - 12
     - 238.2
   * - ``INVx13``
     - 45
     - 10
     - 221.1
   * - ``INVx11``
     - 45
     - 10
     - 214.6
   * - ``INVx13``
     - 55
     - 8
     - 207.1
   * - ``INVx13``
     - 70
     - 6
     - 195.7
   * - ``INVx11``
     - 70
     - 6
     - 193.9
   * - ``INVx13``
     - 120
     - 4
     - 192.3

Fewer and longer stages were faster down to six cells, and little was gained below that. The flow
now uses six ``INVx11`` cells with at most 70 um between them.

.. list-table::
   :header-rows: 1

   * - Figure, placement estimate
     - Buffer trunk
     - Inverter trunk
   * - PLL output to branch buffers, SS
     - 200.0 ps
     - 151.6 ps
   * - PLL output to branch buffers, FF
     - 131.4 ps
     - 115.3 ps
   * - tile clock pins, SS
     - not comparable (placed tile views)
     - 173.9 to 174.1 ps
   * - tile clock pins, FF
     - not comparable (placed tile views)
     - 128.2 to 128.4 ps

The buffer trunk was measured against the tile's placed views, whose clock pin carried the unbuffered
clock net of the whole tile (1.06 pF), so its pin arrivals are left out. Both trunks were measured on
placement estimates with M5 and M6 resistance. The routed figures are in the sign-off run record.

Routed figures
--------------

On the final database with extracted wires, midway between early and late arrival unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - PLL output to the tile clock pins
     - 152.0 to 152.3 ps (late 169.4)
     - 113.8 to 114.2 ps (late 127.4)
   * - tile insertion, from the tile's views
     - 220.1 to 261.0 ps
     - 136.6 to 158.8 ps
   * - spine flip-flops
     - 390.0 to 412.5 ps, mean 398.9
     - 251.5 to 271.0 ps, mean 258.7
   * - tile flip-flops and SRAMs (pin plus insertion)
     - 372.3 to 413.2 ps, mean 392.7
     - 250.6 to 272.8 ps, mean 261.7
   * - skew over all flip-flops and SRAMs
     - 40.9 ps
     - 22.2 ps
   * - insertion, late
     - 449.3 ps
     - 295.3 ps
   * - ``axis_clk`` against the mean of the 520 stream registers
     - -23.3 ps
     - -9.2 ps

The spine is balanced to the tiles' mean insertion by four ``BUFx4`` cells ahead of its root, chosen
by the flow for the smallest error at SS and FF together. ``axis_clk`` is tapped from the tree net and
port buffer size that came closest at both corners on placement estimates (-16.9 ps and -3.6 ps), and
the routed wires moved it 6 ps earlier. The tile figures rest on the tile's own timing views, so the
flat figures are estimates until flat timing reads both levels' parasitics.
