Power of release 1.2
====================

Release 1.2 gates the SRAM clocks, reads the activation bank once a block, and gates the registers
that release 1.1 clocked without new data (the plan's section "Power recovery"). The tile draws 44.09
mW and the engine 188.39 mW at TT on the sustained workload, against the specification's goals of
49.5 mW and 210 mW, where release 1.1 drew 60.33 mW and 253.28 mW. The figures come from the power
step of the whole sign-off run of commit 50cde71 (record "Release 1.2"), on the unchanged run
``test=workload``, and the tables from ``make power-breakdown POWER_TAG=release_1.2`` on that build
(``runs/power_release_1.2_tile.csv`` and ``runs/power_release_1.2_engine.csv``). Those of release
1.1 are in the record "Power of release 1.1 by part and by unit".

.. code-block:: text

   PASS  power        4 of 4 items passed, 314 s
           note: each tile counts with the 44.09 mW of its own run
   PASS  goals        3 of 3 items passed, 0 s
   tile    figures: ... power_mw=44.095 ...
   engine  figures: ... power_mw=188.39 ...

Tile by part
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1, mW
     - Release 1.2, mW
     - Change, mW
   * - SRAM supply figure
     - 28.000
     - 28.000
     - 0
   * - SRAM clock pins
     - 21.518
     - 6.861
     - -14.658
   * - SRAM leakage, other pins and outputs
     - 1.153
     - 1.203
     - +0.050
   * - registers and clock gates
     - 4.835
     - 3.798
     - -1.037
   * - clock buffers and inverters
     - 2.288
     - 1.978
     - -0.310
   * - combinational logic
     - 2.539
     - 2.255
     - -0.283
   * - total
     - 60.333
     - 44.095
     - -16.238

Each SRAM's clock pin now sees an edge only in cycles with its chip enable and in the cycles of the
workload run's reset, when every new gate is open (0.095 mW a bank, 0.76 mW in all). The weight and
position banks of bank 0 are enabled in 76% of the cycles, the activation banks in 36% (54% before the
activation bank was read once a block), the accumulators in 1% to 2%, and bank 1's weights and
positions, which the workload does not use, never.

Tile by unit and register group
-------------------------------

.. list-table:: mW
   :header-rows: 1

   * - Unit or group
     - Release 1.1
     - Release 1.2
   * - u_memory, SRAMs included
     - 52.980
     - 37.134
   * - SRAM wrappers' hold registers (896)
     - 1.185
     - 0.403
   * - u_lanes
     - 4.741
     - 4.139
   * - activation block copies (512)
     - 0.615
     - 0.423
   * - lane operands (256)
     - 0.399
     - 0.248
   * - lane products (256)
     - 0.338
     - 0.195
   * - lane gates and zero flags (64)
     -
     - 0.172
   * - u_link
     - 1.272
     - 1.339
   * - u_skip
     - 0.541
     - 0.631
   * - other units
     - 0.799
     - 0.852

Engine
------

The engine counts each tile with its own run's power. The spine's own part (registers 5.52 mW, clock
tree 2.05 mW, logic 1.44 mW) and the PLL's 3.0 mW give 12.01 mW, against 11.94 mW in release 1.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Goal, mW
     - Release 1.1, mW
     - Release 1.2, mW
   * - tile
     - 49.5
     - 60.33
     - 44.09
   * - engine
     - 210
     - 253.28
     - 188.39

Caveat
------

Of the tile's saving of 16.2 mW, 14.7 mW is at the SRAM clock pins and rests on the kit's SRAM views,
which charge 1.345 pJ on every clock edge with no condition on the chip enable. A compiled SRAM's
view usually charges little for an edge with the chip enable low, so with such a view the SRAM part of
the saving would be smaller, while the 1.6 mW saved in the registers, clock tree and logic would
stand. The 28.0 mW supply figure of the SRAMs is the requirements' fixed figure and does not follow
activity. The activity comes from a run without cell delays, so glitch power is left out, and the
unit split of unnamed cells follows the heuristic of the release 1.1 record.
