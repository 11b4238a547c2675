Spare and base checks of release 1.3
====================================

The own checks of release 1.3 were run on two sets of layouts: the final layouts of release 1.2,
which have no spares, and the spare build of commit 8fbe637, whose tile and engine were built from
the committed base netlists (every tracked input in the build's stamps is that commit's). Each
layout was copied into a build folder of its own and the checks were run there with ``THREADS=4``.
The machine was shared with layout runs, so the times below vary by about half between runs.

Spare check
-----------

``make check-spares`` passes at both levels on the spare build, and fails at both levels on
release 1.2, where none of the 480 and 477 planned spares is found.

.. code-block:: text

   reach from 24766 standard cells to the nearest spare of each kind, at most 24.0 um
   oai        22.41  hold2892                                           spare_g26_oai0
   SPARES PASS: tile, 480 spares in 30 groups, worst reach 22.41 um (oai) against 24.0 um
   oai        22.88  _16273_                                            spare_g23_oai0
   SPARES PASS: engine, 477 spares in 33 groups, worst reach 22.88 um (oai) against 24.0 um

The check takes 2 to 3 s at each level. Reach is measured from each standard cell to the nearest
spare cell of each kind, both at their centres. On the first spare tile (commit f45484f, reach bound
then 22.0 um) this gave 22.23 um for the inverters and 22.41 um for the OAI cells, while no cell lay
more than 21.22 um from the centroid of a group. A group is up to 5 um wide, so the kind that stands
at its far end sets the figure.

Hold repair puts a buffer between the two stages of each spare synchronizer in the engine
(``hold2114`` and ``hold2105``). The check follows buffers on that link, so it passes, although the
buffer adds to the settling path of the first stage.

``make check-spares-fault`` failed on both copies of the spare tile's DEF:

.. code-block:: text

   spare_g00_inv0/A is open
   failed on its bad input, as it must
   spare_g00_ao0 is not FIXED but PLACED
   failed on its bad input, as it must

Base netlists
-------------

``base/tile.v`` (138,370 lines) is release 1.2's synthesis, and ``base/engine.v`` (106,006 lines)
differs from release 1.2's because the engine's synthesis reads the tile's timing views. Each had
one tool header removed. The generator refused a checkout with a changed RTL file, a stamp with
another sum for ``rtl/tile/lane.sv``, and release 1.2's engine synthesis against the spare tile's
views. ``make check-base-netlist-fault`` failed at line 21849, where the copy holds an LVT clock
gate in place of the RVT one.

Base digests
------------

.. list-table:: Digest times and results
   :header-rows: 1

   * - Layout
     - Base layers
     - Digest
     - Copy in reverse cell order
     - Streamed again from the DEF
     - One cell a site east
   * - tile, release 1.2
     - 21
     - 13 to 21 s
     - pass
     - pass
     - fail, 17 layers
   * - engine, release 1.2
     - 22
     - 28 to 45 s
     -
     - pass
     -
   * - tile, spare build
     - 21
     - 17 to 21 s
     - pass
     - pass
     - fail, 17 layers
   * - engine, spare build
     - 22
     - 33 to 45 s
     -
     - pass
     -

The digest runs in one process of the layout viewer's Python, at most 317 MB for the tile and 508 MB
for the engine. Every GDS streamed again had other file checksums than the original. Between release
1.2 and the spare build, 18 base layers differ at each level. The SRAM and PLL placements, the
placement blockages (31/0, which the layer map does not name), the die area and the engine's M1
labels are equal.

The digest is hierarchical, so the same geometry written with another hierarchy, such as a flattened
GDS, reads as a change. A change in the kit's cell layouts changes every layer that they draw. The
SRAMs and the PLL are black boxes in the GDS, so only their names and placements are digested. The
spare check does not look at halos, SRAM pin access, the rowless channels or the PLL keep-out, which
the floorplan script keeps clear.
