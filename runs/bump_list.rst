Bump list
=========

Sign-off feeds each supply rail of the engine at source points on its M9 straps, under the 16 um
bumps that the Sparse engine plan, section "Power", places on a 43.2 um grid for each rail. The 888
points (510 VDD, 378 VSS) had been typed by hand into the engine's sign-off configuration. They are
now written by ``scripts/bump_sources.py`` (``make bumps``) from the M9 figures of the engine's grid
script (width 1.8, spacing 1.4, pitch 6.4 and offset 5.4 um, the ground strap first) and from the
plan's bump settings, between marker lines that name the script and the command. ``make
check-bumps``, one of the own checks, fails when the block differs from what the generator gives and
when a configured point lies on no M9 strap of its own net in the routed engine's special wiring.

The first VDD bump is centred on the first VDD strap (x = 8.6 um) and one stagger (21.6 um) above
the south edge, and each VSS bump sits 21.6 um east and north of a VDD bump. A pad feeds every strap
of its rail that lies wholly under it, at its centre row and 6 um either side, and only pads that lie
wholly on the die are kept. The die is a setting of the generator (325.458 x 426.870 um, as the
floorplan sizes it), because the floorplan script derives it from the routed tile's abstract and
the DEF exists only after a build; the check compares the setting with the routed engine's
``DIEAREA``. The list stays the same for any die from 319.0 to 340.6 um wide and 418.4 to 440.0 um
high.

Finding
-------

On the hand-typed list, the check of commit ec0877a failed. The 510 VDD points were the grid's,
byte for byte, and all 888 points lay on a strap of their own net, but 81 VSS points were not feed
points of the grid:

.. code-block:: text

   build/engine/final.def: 888 of 888 configured points on an M9 strap of their own net
     VSS: 378 points in the configuration, 378 from the grid, 81 not on the grid, 81 missing
       VSS strap at x = 107.8: 27 points not feed points of the grid, y = 37.2 to 394.8
       VSS strap at x = 152.6: 27 points not feed points of the grid, y = 37.2 to 394.8
       VSS strap at x = 280.6: 27 points not feed points of the grid, y = 37.2 to 394.8
       VSS strap at x = 120.6: 27 points missing, y = 37.2 to 394.8
       VSS strap at x = 165.4: 27 points missing, y = 37.2 to 394.8
       VSS strap at x = 293.4: 27 points missing, y = 37.2 to 394.8
   BUMPS FAIL: the configuration's bump sources differ from the grid

The hand-typed VSS columns fit only a VSS bump pitch that starts at x = 27.0 um, 18.4 um east of the
VDD columns rather than 21.6 um, as if the stagger had been counted from the first VSS strap (5.4 um)
instead of from the first VDD bump. In four of the seven VSS columns both grids pick the same two
straps. In the other three the list fed the strap west of the pad: at 107.8 and 280.6 um only 0.1 um
of the 1.8 um strap lies under the pad (centred at 116.6 and 289.4 um), and at 152.6 um the strap
reaches 0.1 um past the edge of the pad centred at 159.8 um. The straps wholly under those pads are
at 120.6, 165.4 and 293.4 um.

``make bumps`` rewrote the block (commit f1a5b79): the VDD points are unchanged, and the 81 VSS
points moved to the straps under their pads. ``make check-bumps`` then passed:

.. code-block:: text

   M9 straps of grid engine: width 1.8, spacing 1.4, pitch 6.4, offset 5.4, VSS first
   die 325.458 x 426.87 um, bumps of 16.0 um on a 43.2 um pitch, staggered by 21.6 um
   VDD: 510 feed points
   VSS: 378 feed points
   build/engine/final.def: 888 of 888 configured points on an M9 strap of their own net
   BUMPS PASS: the configuration's bump sources are the grid's, and lie on their own nets' straps in the layout

Effect on the drop
------------------

Sign-off's drop analysis ran once more on the new list (``signoff run signoff/engine.toml --only ir
--out IR_RUN`` on commit f1a5b79, IR_RUN being a folder outside the build), on the release build of 5067ba6, whose layouts are
those of the whole run of c5bdaf3 (record "Release 1.0").

.. list-table:: Static drop of the engine's grid at TT, sign-off ir
   :header-rows: 1

   * - Rail
     - Hand-typed list (release build)
     - Generated list (f1a5b79)
   * - VDD
     - 1.3076%, 9.15 mV at ``u_tile0``
     - 1.3076%, 9.15 mV at ``u_tile0``
   * - VSS
     - 1.1197%, 7.84 mV at ``u_tile1``
     - 1.1383%, 7.97 mV at ``u_tile1``

The VSS drop rose by 0.13 mV, within the top grid's 1.5%. With the tile's 0.425% the VSS sum is
1.563% of the 2% budget. The PLL's node in the drop map did not move (0.002087 V on VSS).

The check was seen to fail (``make check-bumps-fault``, commit 89fc054) on a copy of the grid script
with the M9 offset moved from 5.4 to 6.4 um, where every point of both rails moves 1 um east, and on
a copy of the configuration whose first VSS point is moved 3.2 um east onto a VDD strap:

.. code-block:: text

   M9 straps of grid engine: width 1.8, spacing 1.4, pitch 6.4, offset 6.4, VSS first
     VDD: 510 points in the configuration, 510 from the grid, 510 not on the grid, 510 missing
     VSS: 378 points in the configuration, 378 from the grid, 378 not on the grid, 378 missing
   BUMPS FAIL: the configuration's bump sources differ from the grid
   failed on its bad input, as it must

   build/engine/final.def: 887 of 888 configured points on an M9 strap of their own net
     VSS point (27.8, 37.2) on M9 lies on no M9 strap of VSS
   BUMPS FAIL: the configuration's bump sources differ from the grid, and 1 of the configured points on no M9 strap of their own net
   failed on its bad input, as it must

Not checked
-----------

The bump positions are the plan's model of the chip's bumps, not the chip's bump map, and the first
VDD bump's place on the first VDD strap is a choice of this model. The new list went through the drop
analysis alone: release 1.0 and the whole run of c5bdaf3 were signed off with the hand-typed list,
and the release build's drop maps, which the own checks read, hold it until the next ``make signoff``. The check
compares points with the routed straps and not with the sign-off run's own sources.
