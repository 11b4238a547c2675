Metal-only change on the spares
===============================

Release 1.3 places spare cells in the base layers of the tile, so that a later logic fix can be made in
the metal and via layers alone. The plan of the spares is ``designs/spares.json``: groups of gates and a
tie cell on a 30 um grid, denser groups with core-clock scan flip-flops in the link strip west of the
accumulator SRAM column, and a group with two ring-clock flip-flops and two spare synchronizers at the
ring node. ``make tile-metal-eco`` puts a gate-level patch onto these spares. Only the spares' names and
the nets on cell pins change, and every cell keeps its place.

This record is the first trial of the stage, run once on a scratch copy of the tile's base with a change
that is not part of the release. The RTL change is kept as ``runs/metal_eco_trial.patch`` and was applied
only to a scratch copy of the sources, so ``rtl/`` is unchanged.

Trial change
------------

Each tile gains a sticky ``sum_overflow`` bit in ``STATUS`` bit 4 and its clear in ``CLEAR`` bit 2. A
32-bit slice of the writeback's accumulate adders wraps where both operands have one sign and the sum has
the other. The adders take the old sums only on an accumulating run and zero otherwise, which gives the
same write data as before. A lane's sum cannot wrap within one vector, so the detection sits at these four
adders alone. No port or pin changes.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Function
   * - ``u_writeback.wrapped_q[3:0]``
     - ``clk``
     - none
     - wrap of each slice, registered in every cycle
   * - ``u_ring.sum_overflow_q``
     - ``clk``
     - core reset
     - set in the store cycle of an accumulating write that wrapped, held at 0 while ``CLEAR`` bit 2 is set
   * - ``u_ring.u_status_overflow.stage1_q``, ``stage2_q``
     - ``ring_clk``
     - ring reset
     - synchronizer into ``STATUS`` bit 4
   * - ``u_ring.clear_q[2]``
     - ``ring_clk``
     - ring reset
     - ``CLEAR`` bit 2, written and read with bits 0 and 1
   * - ``u_ring.u_clear_overflow.stage1_q``, ``stage2_q``
     - ``clk``
     - core reset
     - synchronizer of ``CLEAR`` bit 2 into the core domain

The wraps are registered because the carries into the sign bits settle late (see "First form" below). In
the store cycle after a write, ``write_accumulate_q`` still gives the write's kind, because it changes only
on the last step of a vector, which waits while a vector is pending.

Stage
-----

The stage takes three inputs: the base's folder (``ECO_BASE``, with ``final.odb``, ``final.def`` and
``final.v``), the patch (``ECO_PATCH``) and an output folder (``ECO_DIR``). The trial ran

.. code-block:: text

   make tile-metal-eco ECO_BASE=build/base ECO_DIR=build/trial/eco ECO_PATCH=runs/metal_eco_trial.toml \
     ECO_PATHS='adders_to_wrapped - u_writeback.eco_carry_matches_*/Y u_writeback.wrapped_q*/D
                wrapped_to_sticky u_writeback.wrapped_q*/CLK - u_ring.sum_overflow_q*/D'

No tool computes a functional patch, so the patch is written by hand as gates of the spare kinds
(``runs/metal_eco_trial.toml``), and sign-off's ``rtl`` check against the changed RTL proves it. A patch
cell names its kind and its pins. A pin joins a net of the patch, the pin of a base register by the
register's name (``u_writeback.hold_q[0][31]/QN``), or a base net that the patch describes by its function
of registers and ports (``find:``). ``scripts/spare_map.py`` finds such nets by simulating the base
netlist with the cells' Liberty functions. A function of up to 12 sources is compared on every
combination of them, and a wider one, such as a carry, on 1,024 random patterns. A ``rewire`` entry moves
a base pin to a patch net, which is how the read data of ``out_data_q[2]`` and ``out_data_q[4]`` gain their
new terms. Registers take the names that synthesis gives the changed RTL (``u_ring.clear_q[2]$_DFFE_PP_``),
and gates take their output net's name with ``eco_`` on its last part, because netlist readers refuse a
cell and a wire of one name.

Each cell is mapped onto a free spare of its kind. The mapping keeps the wire length short, counted from
each spare to the nearest pin of every base net that it joins and over the bounding box of every patch
net, and a cell with a ``weight`` counts its wires that many times. ``flow/tile/metal_eco.tcl`` then opens
the routed base, renames the spares, moves their pins off the tie nets onto the new nets, checks that each
used flip-flop is clocked from the plan's clock of its kind, and removes the wires of every net that lost
or gained a pin. The touched nets are routed by an incremental global route and a detailed route on M2 to
M6. The stage fails if any cell of the base has moved, changed master or gone. It writes the database,
DEF, netlist and parasitics, and the GDS comes from the tile's own stream step. ``scripts/rerouted_nets.py``
counts the nets whose wires differ from the base's DEF.

Base
----

The base is the development build of release 1.3 with spares, ``/var/cache/rel13-dev/tile``, made by the
layout flow of commit 7b56480 (``final.odb`` with MD5 sum 1bdd323371dfccb5ef4402c7954fe6cc), copied to
``build/base``. It holds 402 spare cells in 26 groups, of which six are the writeback groups and one the
ring group. The trial ran the stage of commit 4ab1b1a, and the stage of commit de1d10f writes the same DEF
from the same base and patch. Timed by the stage with an empty patch, the base has setup +50.4 ps at SS
and hold +9.1 ps over both corners.

First form
----------

The first form (``runs/metal_eco_trial_direct.toml``) detected the wrap in the write cycle and set the
sticky bit from it directly, with 32 cells. Its path from the carry of slice 2 to the sticky bit missed
setup at SS by 79.3 ps, even with the path's cells weighed four times in the mapping:

.. code-block:: text

   2    6.3  143.4   99.1 1053.3 v _25247_/CON (FAx1_ASAP7_75t_R)
   1    1.5   59.4   76.0 1129.3 v u_writeback.eco_sign_flip_2/Y (XOR2x1_ASAP7_75t_R)
   1    7.6  128.8   79.8 1209.1 ^ u_writeback.eco_no_wrap_high/Y (AOI22x1_ASAP7_75t_R)
   1    1.1   28.4   74.3 1283.4 ^ u_writeback.eco_sum_overflow_n/Y (AO22x1_ASAP7_75t_R)
   1    0.7   30.5   21.1 1304.5 v u_ring.eco_sum_overflow_next/Y (AOI22x1_ASAP7_75t_R)
                               1225.3   data required time
                                -79.3   slack (VIOLATED)

The carry arrives 172 ps before the required time, and the four gates of x1 spares with the wires between
slices 130 um apart take 251 ps. The trial therefore registers each slice's wrap in a spare flip-flop
beside its adder and sets the sticky bit in the next cycle, for four more core flip-flops.

Cells and spares
----------------

The registered form uses 40 spares: 30 gates, five core flip-flops, one ring flip-flop and both spare
synchronizers (four stages). The distance is from the spare to the nearest pin of the farthest net that the cell joins.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Spare
     - Distance (um)
   * - ``u_writeback.eco_sign_differs_0``
     - xor
     - ``spare_g01_xor0``
     - 14.8
   * - ``u_writeback.eco_carry_matches_0``
     - xnor
     - ``spare_g01_xnor0``
     - 13.5
   * - ``u_writeback.eco_wrapped_0``
     - nor
     - ``spare_g01_nor2``
     - 1.8
   * - ``u_writeback.wrapped_q[0]$_DFF_P_``
     - ff
     - ``spare_g01_ff0``
     - 27.0
   * - ``u_writeback.eco_sign_differs_1``
     - xor
     - ``spare_g06_xor0``
     - 12.0
   * - ``u_writeback.eco_carry_matches_1``
     - xnor
     - ``spare_g06_xnor0``
     - 10.7
   * - ``u_writeback.eco_wrapped_1``
     - nor
     - ``spare_g06_nor2``
     - 1.8
   * - ``u_writeback.wrapped_q[1]$_DFF_P_``
     - ff
     - ``spare_g06_ff0``
     - 1.3
   * - ``u_writeback.eco_sign_differs_2``
     - xor
     - ``spare_g20_xor0``
     - 27.9
   * - ``u_writeback.eco_carry_matches_2``
     - xnor
     - ``spare_g20_xnor1``
     - 30.6
   * - ``u_writeback.eco_wrapped_2``
     - nor
     - ``spare_g20_nor1``
     - 26.3
   * - ``u_writeback.wrapped_q[2]$_DFF_P_``
     - ff
     - ``spare_g23_ff0``
     - 27.0
   * - ``u_writeback.eco_sign_differs_3``
     - xor
     - ``spare_g20_xor1``
     - 28.5
   * - ``u_writeback.eco_carry_matches_3``
     - xnor
     - ``spare_g20_xnor0``
     - 27.8
   * - ``u_writeback.eco_wrapped_3``
     - nor
     - ``spare_g20_nor2``
     - 1.8
   * - ``u_writeback.wrapped_q[3]$_DFF_P_``
     - ff
     - ``spare_g20_ff0``
     - 1.3
   * - ``u_writeback.eco_stored_accumulate``
     - nor
     - ``spare_g20_nor0``
     - 26.7
   * - ``u_writeback.eco_wrapped_low``
     - nand
     - ``spare_g06_nand1``
     - 104.6
   * - ``u_writeback.eco_wrapped_high``
     - nand
     - ``spare_g20_nand1``
     - 27.0
   * - ``u_writeback.eco_sum_overflow_n``
     - oai
     - ``spare_g20_oai0``
     - 104.6
   * - ``u_ring.eco_sum_overflow_drop``
     - nand
     - ``spare_g00_nand2``
     - 26.3
   * - ``u_ring.eco_sum_overflow_next``
     - aoi
     - ``spare_g14_aoi0``
     - 52.9
   * - ``u_ring.sum_overflow_q$_DFF_P_``
     - ff
     - ``spare_g14_ff0``
     - 1.5
   * - ``u_ring.u_status_overflow.eco_stage1_next``
     - nor
     - ``spare_g14_nor2``
     - 29.1
   * - ``u_ring.u_status_overflow.stage1_q$_DFF_P_``
     - synchronizer, ring clock
     - ``spare_sync_c2r_stage1``
     - 29.1
   * - ``u_ring.u_status_overflow.eco_stage2_next``
     - nor
     - ``spare_g00_nor1``
     - 2.3
   * - ``u_ring.u_status_overflow.stage2_q$_DFF_P_``
     - synchronizer, ring clock
     - ``spare_sync_c2r_stage2``
     - 1.2
   * - ``u_ring.eco_clear_q_2``
     - inv
     - ``spare_g00_inv1``
     - 3.4
   * - ``u_ring.eco_clear_q_2_hold_n``
     - aoi
     - ``spare_g00_aoi0``
     - 28.0
   * - ``u_ring.eco_clear_q_2_next``
     - nor
     - ``spare_g14_nor1``
     - 28.0
   * - ``u_ring.clear_q[2]$_DFFE_PP_``
     - rff
     - ``spare_g00_rff1``
     - 25.2
   * - ``u_ring.u_clear_overflow.eco_stage1_next``
     - nor
     - ``spare_g10_nor1``
     - 51.7
   * - ``u_ring.u_clear_overflow.stage1_q$_DFF_P_``
     - synchronizer, core clock
     - ``spare_sync_r2c_stage2``
     - 51.7
   * - ``u_ring.u_clear_overflow.eco_stage2_next``
     - nor
     - ``spare_g10_nor0``
     - 52.5
   * - ``u_ring.u_clear_overflow.stage2_q$_DFF_P_``
     - synchronizer, core clock
     - ``spare_sync_r2c_stage1``
     - 52.5
   * - ``u_ring.eco_read_overflow``
     - nor
     - ``spare_g00_nor0``
     - 5.5
   * - ``u_ring.eco_out_data_next_4``
     - ao
     - ``spare_g00_ao1``
     - 2.3
   * - ``u_ring.eco_clear_set_2``
     - nor
     - ``spare_g10_nor2``
     - 60.1
   * - ``u_ring.eco_read_selected``
     - nor
     - ``spare_g14_nor0``
     - 33.0
   * - ``u_ring.eco_out_data_next_2``
     - ao
     - ``spare_g00_ao0``
     - 51.3

Twenty-five cells stand farther than the plan's reach of 22 um from a connection. On the writeback side
the ends of the slices' carry chains lie at y = 14, 33, 121 and 130 um, while the writeback groups stand at
y = 16, 41, 68, 94, 146 and 172 um, so slices 2 and 3 reach their cells over 26 to 31 um. The two cells
that gather the four wraps span the 130 um between slices, which the full cycle behind the registers
allows. At the ring node the change needs eight NOR functions, four of them for the synchronous reset of
the spare synchronizers, and the ring group holds two, so six NORs came from the writeback groups 28 to
60 um away.

Timing
------

Figures from the stage's timer with extracted parasitics, at SS unless marked:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Trial
   * - worst setup
     - +50.4 ps
     - +36.0 ps (``u_writeback.store_data_q[95]``)
   * - worst hold, both corners
     - +9.1 ps
     - +9.8 ps
   * - ``u_writeback.store_data_q[95]`` setup
     - +106.5 ps
     - +36.0 ps
   * - carries to ``wrapped_q``, worst
     -
     - +40.6 ps
   * - ``wrapped_q`` to ``sum_overflow_q``, worst
     -
     - +462.2 ps

The worst path from the adders into the wrap registers, at SS:

.. code-block:: text

   2    6.1  138.8   97.6 1051.6 v _25247_/CON (FAx1_ASAP7_75t_R)
   1    1.3   48.6   64.9 1116.4 v u_writeback.eco_carry_matches_2/Y (XNOR2x1_ASAP7_75t_R)
   1    3.3   60.2   43.7 1160.2 ^ u_writeback.eco_wrapped_2/Y (NOR2x1_ASAP7_75t_R)
              60.3    1.4 1161.6 ^ u_writeback.wrapped_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             1202.2   data required time
                               40.6   slack (MET)

The XNOR on the carry of slice 2 loads that carry's full adder with 27.9 um of wire, so the store path
through it lost 70 ps and is now the tile's worst setup path. Sign-off's own timing agrees:

.. list-table::
   :header-rows: 1

   * - Figure from sign-off
     - Base
     - Trial
   * - setup, func, SS
     - +60.2 ps
     - +44.8 ps (``u_writeback.old_q[0][65]`` to ``u_writeback.store_data_q[95]``)
   * - hold, func, FF
     - +9.2 ps
     - +9.7 ps
   * - power, TT workload
     - 43.93 mW
     - 43.93 mW
   * - static drop
     - 0.47%
     - 0.47%

The base's column is sign-off's run on the same DEF (SHA-256 beginning 4071105a2a96).

The stage touched 72 nets: 32 new ones, 25 base nets that gained a pin, the seven groups' tie nets that
lost one, and eight nets renamed after the flip-flops that drive them (six scan links and the links
between the stages of both spare synchronizers). ``rerouted_nets.py`` found exactly these changed and no
other net. Sign-off's frozen check counts 80 nets rerouted, the renamed ones twice. The router and
``check_antennas`` reported no violation. The stage took 29 s with four threads.

Sign-off
--------

Sign-off ran on a scratch configuration (a copy of ``signoff/tile.toml`` in the build folder) with
``--only logic,timing,layout,decks``, against the changed RTL (a copy of ``designs/tile.json`` that lists
the patched sources) and the changed RTL's synthesis as ``files.synth``. Its ``[frozen]`` start is the
base's DEF:

.. code-block:: text

   [frozen]
   start = "build/base/final.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   except = ["spare_g01_ff0", "spare_g06_ff0", "spare_g14_ff0", "spare_g20_ff0", "spare_g23_ff0", "spare_g00_rff1",
     "spare_sync_c2r_stage1", "spare_sync_c2r_stage2", "spare_sync_r2c_stage1", "spare_sync_r2c_stage2",
     "u_writeback.wrapped_q*", "u_ring.sum_overflow_q*", "u_ring.clear_q[2]*", "u_ring.u_status_overflow.*", "u_ring.u_clear_overflow.*"]

The clock tree check pairs sinks by name, so without the exceptions the ten renamed flip-flops failed it
as ten sinks removed and ten added (``fail clock_tree: 20 changes: spare_g00_rff1 (removed), ...``). The
exceptions list exactly those names, and base_layers passed on its own. The status crossing entry also
names ``u_ring.sum_overflow_q``.

All 22 checks that ran passed, and the antenna check had nothing to judge (the kit has no antenna rules).
The verdict is SIGNOFF PARTIAL, because the function and project groups were left out. The run took 16
minutes, most of it in the design rule deck. From its report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 103 s
           note: clock_tree: frozen.except allows 20 changes
       base_layers pass 0 changes
       clock_tree pass 0 changes
       listed pass 0 frozen.except names that match no change
       cells_added 40, cells_removed 40, cells_resized 0, cells_moved 0, nets_rerouted 80
   PASS  rtl          7 of 7 items passed, 509 s
       registers pass 5068 of 5207 registers' next states proved equal to the RTL
       clocks pass 5197 of 5197 registers' clocks and edges proved equal to the RTL
       resets pass 5197 of 5197 registers' resets and sets proved equal to the RTL
       random pass 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 139 of 16725 compare points rest on 20000 random cycles
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  crossings    8 of 8 items passed, 147 s
   PASS  slack        42 of 42 items passed, 333 s
   PASS  routing      6 of 6 items passed, 472 s
   PASS  drc          3 of 3 items passed, 946 s
           note: the deck ran on 57 of the die's 285 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 160 s

Cells added and removed are the 40 renamed spares. None of the 139 points that rest on random cycles
belongs to the change: they are 133 bits of the lanes' products and six of the skip controller's
popcount, where sign-off's run on the base left 132 and six. Sign-off's ``equiv`` compared the layout
with the changed RTL's synthesis, and the structure, placement, grid, macros, power, drop, parasitics,
corners, clocks, electrical, ``sdc``, constrained and exceptions checks passed as well.

The ``rtl`` check passed with the unused spares in the layout and no setting for them beyond the
``[[inserted]]`` entry that the configuration already holds, which keeps ``scan_en`` and ``test_mode`` at 0.
With their data inputs tied and their outputs reaching only scan inputs, the spares are then unobservable.

Spares for the next base
------------------------

The spares served this change, but with little left over, and three points of the base cost distance or
slack:

- The tile has six core-clock spare flip-flops, one in each writeback group, and none elsewhere. The trial
  took five of them (the four wrap registers and the sticky bit), so a second change of this kind finds
  one, and a change away from the writeback strip finds none within reach. One core flip-flop in each of
  the other groups, or a second in each writeback group, would serve more.
- No writeback group stands beside the ends of slices 2 and 3 (y = 121 and 130 um), between the groups at
  94 and 146 um. A group there, with its flip-flop, would bring those slices' cells within reach and
  shorten the wire that cost the store path 70 ps.
- The spare synchronizers have no reset, while every synchronizer of the ring node resets synchronously,
  so each used stage needs a NOR on its data input. Four NOR2 beside the synchronizers, one for each
  stage, would keep those cells at the ring node, where the ring group's two NORs went to the read data and
  to one synchronizer stage.

The first form cannot be rescued by placement alone: on its path above, the four gates with their wires
take 251 ps after the carry, and the carry leaves 172 ps.

Unchecked
---------

- No bench run reads ``STATUS`` bit 4 or writes ``CLEAR`` bit 2, and the model does not know them. Four
  runs of the tile bench (directed, limits, random_1, reset_ring) passed on the changed RTL, which shows
  only that the old behaviour stands. The ``rtl`` check proves that the layout does what the changed RTL
  says, not that the RTL detects every wrap.
- The claim that ``write_accumulate_q`` holds through the store cycle rests on the skip controller's
  stall and the writeback's assertion, and no assertion states it.
- The function, coverage, mutant, gate simulation and project groups of sign-off were not run.
- The design rule deck ran on 57 of the die's 285 windows.
- The used flip-flops stay on their scan chains in their old order, and no chain was shifted.
- The tile's views were not written again, and the engine and the flat timing were not run on the trial.
- The mapper put the clear synchronizer's first stage on ``spare_sync_r2c_stage2`` and its second on
  ``spare_sync_r2c_stage1``, which stand 1 um apart. The stages' function and names are those of the RTL.
