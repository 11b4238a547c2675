PLL supply drop
===============

The PLL's supply pins are six VDD and six VSS shapes on M8, each 29.0 x 1.2 um, across the macro. The
engine's M8 straps stop short of the PLL's keep-out, so the PLL is fed only from the M9 straps above
it, through the M8 to M9 via stacks of its macro grid: five straps cross each pin shape, 30 stacks on
each rail, the outermost only partly over the pin (VDD at x = 33.9 um, VSS at x = 5.9 um). The
requirements allow 1% of static drop at these pins, which the Sparse engine plan, section "Power",
gives to the top grid alone, so the tile's share is not added to it.

Sign-off's drop maps hold no node at these stacks. Each map has 112,265 rows, one for each instance's
supply pin, all labelled M1, and the PLL's row sits at the mean place of its pin shapes: (20.022,
20.580) um for VDD and (20.022, 23.080) um for VSS. The current maps list the M8 and M9 pieces inside
the PLL's outline, with no voltage. The old check read that one row (0.186% on VDD and 0.298% on VSS).

Method
------

``make check-pll-ir`` now solves the engine's grid again. ``scripts/pll_grid_inputs.py`` takes the
loads from sign-off's power report by instance, with each tile at its own run's 60.33 mW and the PLL
at the specification's 3.0 mW on top of its Liberty power (253.260 mW in all), and the 888 source
points of the sign-off configuration as 1.8 um squares at 0.7 V and 0 V. ``scripts/pll_grid.tcl``
runs the router's drop analysis on the routed engine with sign-off's sheet and cut resistances, M8
and M9 at 0.401 ohm a square, and writes the grid as a SPICE deck and a list of the M8 to M9 vias on
the PLL's pin shapes from the routed layout. ngspice solves the deck (KLU, about 30 s a rail) and
``scripts/pll_ir.py`` reads the solved M8 nodes that each stack's cuts join, judging the worst of
them against 1% of 0.7 V. The solution reproduces the router's own voltages at all 112,260 standard-
cell pins within 0.8 uV, the rounding of its voltage file, and its sinks draw 361.82 mA against the
361.80 mA that the loads give at 0.7 V.

Results
-------

On the release build's routed engine with the generated bump list (commit c22fed1, ``make
check-pll-ir CHECK_IR_ENGINE=IR_RUN/ir
CHECK_POWER_ENGINE=IR_RUN/power/instances.tsv``, the maps of the sign-off drop run of
f1a5b79, record "Bump list"):

.. code-block:: text

   VDD: 1884 source nodes, 361.82 mA drawn, 361.80 mA from the loads
    pin   x (um)   y (um)     M9 (V)     M8 (V)     drop
      1   33.911    8.080   0.698577   0.698575   0.204%
      1   27.800    8.080   0.698678   0.698664   0.191%
   VDD: u_pll 30 via stacks, worst 0.204 % (0.698575 V at 33.9, 8.1 um on M8)
   VSS: u_pll 30 via stacks, worst 0.505 % (0.003532 V at 11.8, 10.6 um on M8)
   PLL IR PASS: static drop at every via stack on the PLL's supply pins at most 1.0 % of 0.7 V, split reported

.. list-table:: Drop at the via stacks of each pin shape, worst and best of its five stacks
   :header-rows: 1

   * - Pin shape (y, um)
     - VDD worst
     - VDD best
     - Pin shape (y, um)
     - VSS worst
     - VSS best
   * - 8.08
     - 0.204% (x = 33.9)
     - 0.060% (x = 8.6)
     - 10.58
     - 0.505% (x = 11.8)
     - 0.485% (x = 31.0)
   * - 13.08
     - 0.199%
     - 0.023%
     - 15.58
     - 0.487%
     - 0.457%
   * - 18.08
     - 0.190%
     - 0.007%
     - 20.58
     - 0.454% (x = 5.9)
     - 0.401%
   * - 23.08
     - 0.178%
     - 0.003%
     - 25.58
     - 0.413%
     - 0.312%
   * - 28.08
     - 0.162%
     - 0.001%
     - 30.58
     - 0.364%
     - 0.188%
   * - 33.08
     - 0.140%
     - 0.039%
     - 35.58
     - 0.313%
     - 0.024%

A VDD bump sits over the PLL's west half, with feed points on the straps at x = 8.6 and 15.0 um, so
the west stacks read almost nothing and the east ones most. No VSS bump lies over the PLL: the
nearest VSS feed points are at x = 24.6 and 31.0 um, y = 37.2 um, just north of it, so the VSS drop
grows towards the south-west corner. Every stack is within the limit, VSS with about half of it to
spare.

.. list-table:: Drop at the PLL's supply pins, before and after
   :header-rows: 1

   * - Rail
     - One node of sign-off's map
     - Worst of 30 via stacks
   * - VDD
     - 0.186%
     - 0.204%
   * - VSS
     - 0.298%
     - 0.505%

Cross-check with sign-off
-------------------------

Both analyses report every instance's supply pin. Against the sign-off drop run of f1a5b79:

.. list-table::
   :header-rows: 1

   * - Pins compared
     - VDD
     - VSS
   * - ``u_pll``
     - 1.303 mV sign-off, 1.425 mV here
     - 2.087 mV sign-off, 3.543 mV here
   * - 3,356 standard-cell pins within 30 um of the PLL
     - mean difference 0.165 mV, largest 0.756 mV
     - mean difference 0.075 mV, largest 0.147 mV
   * - all 112,230 standard-cell pins
     - mean difference 0.084 mV, largest 0.864 mV
     - mean difference 0.175 mV, largest 0.791 mV

The standard-cell pins agree to a fraction of a millivolt. The macros do not, because the two
analyses draw a macro's current at different places. Sign-off draws each of the PLL's pin shapes at
its centre: its current map carries 0.317 mA along the lowest VDD pin into the node at x = 20.022 um,
where no via lands. The router spreads each pin shape's share over the pin's nodes (72 sinks of
9.93 uA on each VDD shape). At the tiles this matters most: sign-off reads 9.15 mV at ``u_tile0`` on
VDD, the router 1.31 mV. At the PLL the router's figure is the higher one on both rails.

With M8 and M9 at the extraction rules' 8.4e-3 and 8.9e-3 kohm per micron at their 0.04 um minimum width
(0.336 and 0.356 ohm a square), the worst stacks read 0.176% on VDD and 0.446% on VSS, so sign-off's
0.401 ohm a square is the pessimistic choice. The router took ``set_layer_rc`` figures for M8 and M9
a billion times too low (document "Tools", section "Steps"), so the script sets the layers' own
resistances.

The check was seen to fail (``make check-pll-ir-fault``) on the grid solved with the PLL at ten times
its power, and on a copy of the solution whose first VDD pin's stacks were moved 100 um east:

.. code-block:: text

   VDD: u_pll 30 via stacks, worst 1.936 % (0.686451 V at 33.9, 8.1 um on M8)
   VSS: u_pll 30 via stacks, worst 4.725 % (0.033078 V at 11.8, 10.6 um on M8)
   PLL IR FAIL: static drop at the PLL's supply pins
   failed on its bad input, as it must
     VDD: no solved M8 to M9 cut at the via stack at 133.911, 8.080 um
   PLL IR FAIL: static drop at the PLL's supply pins
   failed on its bad input, as it must

Not checked
-----------

The figures are the router's model, not sign-off's, and the two differ at macro pins as shown. A deck
of the same grid from sign-off's own solver (openroad's ``write_pg_spice``) could not stand in:
written from a Tcl session it stopped with ``map::at``, and written from Python it held the resistors
but no sinks and no sources. The drop is static, at TT, with the PLL's estimated 3 mW; the PLL's own
grid behind its pins is a black box. By default the check compares with the release build's drop
maps, which were made with the hand-typed bump list, so its tile and top split reads 1.120% on VSS
where the run of f1a5b79 reads 1.138%.

The whole ``make signoff`` run of 800dc32, with the stream input buffers and the spliced scan chains
in the engine's layout, gave the same worst stacks at the same places (0.204% on VDD at 33.9, 8.1 um
and 0.505% on VSS at 11.8, 10.6 um), with PLL IR PASS (record "Release 1.1").
