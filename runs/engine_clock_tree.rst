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
now uses six ``INVx11`` cells with at most 70 um between them. The M5 and M6 wires between them stay
short enough that the slew at each inverter input is under 10 ps at FF.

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
