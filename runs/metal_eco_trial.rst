Metal-only change on the spares
===============================

Release 1.3 places spare cells in the base layers of the tile, so that a later logic fix can be made in
the metal and via layers alone. The plan of the spares is ``designs/spares.json``: groups of gates and a
tie cell on a 30 um grid, ten denser groups with core-clock scan flip-flops along the link strip west of
the accumulator SRAM column, and a group at the ring node with two ring-clock flip-flops, eight NOR2 and
two spare synchronizers. ``make tile-metal-eco`` puts a gate-level patch onto these spares. Only the
spares' names and the nets on cell pins change, and every cell keeps its place.

This record is the trial of the stage with a change that is not part of the release. It ran on two
development bases. The second base, built after the first trial with more writeback groups, gives the
main result, and the first is kept under "First base". The RTL change is kept as
``runs/metal_eco_trial.patch`` and was applied only to a scratch copy of the sources, so ``rtl/`` is
unchanged.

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

A patch net counts with the highest weight among its cells, so a weighted flip-flop weighs its output
wire as well as its input. The mapper places the most anchored cells first and then tries moves to free
spares and swaps between two cells of one kind. It never moves several cells at once, so the way the
patch gathers signals must follow the placement of the base (see "Patch on the new base").

Base
----

The base is the development build of release 1.3 made by the layout flow of commit 119f35c,
``/var/cache/rel13-dev/tile``, copied to ``build/base``. The content stamps of its stages match the flow
files of that commit. The stage ran at commit d96795e, whose stage files are those of commit c9db4c1.

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``final.odb``
     - c9da95dec3202ff9093da65291e01122
   * - ``final.def``
     - 6cceaba1643043f1ea03453599d7c314
   * - ``final.v``
     - e16324835b32d654a1df2e29b0c7dc1a

The base holds 480 spare cells in 30 groups. The ten writeback groups g01 to g10 stand 18.4 um apart
along the link strip (x about 3 to 14 um, y = 11 to 177 um), and g01, g03, g05, g06, g08 and g10 hold one
core flip-flop each. The ring group g00 (y = 112 um) holds two ring flip-flops and eight NOR2, with the
four stages of the spare synchronizers beside it. Timed by the stage with an empty patch, the base has
setup +53.0 ps at SS (``u_skip.popcount_q[5]``) and hold +10.1 ps over both corners, as the flow's own
final report gives.

The new build placed the accumulate adders anew, and the ends of their carry chains moved:

.. list-table::
   :header-rows: 1

   * - Slice
     - Carry into the sign bit, first base
     - Carry into the sign bit, new base
     - Sign register ``hold_q[0]``, new base
   * - 0 (bit 31)
     - y = 14 um
     - (28, 13) um
     - (50, 11) um
   * - 1 (bit 63)
     - y = 33 um
     - (19, 160) um
     - (61, 176) um
   * - 2 (bit 95)
     - y = 121 um
     - (19, 48) um
     - (39, 15) um
   * - 3 (bit 127)
     - y = 130 um
     - (18, 127) um
     - (58, 81) um

Patch on the new base
---------------------

The registered patch was run first as it stood. Its two NANDs gathered the wraps of slices 0 and 1 and
of slices 2 and 3, which lay together at the ends of the strip on the first base. On the new base the
carries of slices 0 and 1 end 147 um apart, so one NAND had to span the tile. The mapper put
``wrapped_q[1]`` on the flip-flop of g03, 110 um from its NOR in g09, because the flip-flop's weight made
its output wire as costly as its input. That wrap missed setup at SS:

.. code-block:: text

   2    3.7   85.2   59.0 1038.8 v _25083_/CON (FAx1_ASAP7_75t_L)
   1    1.3   37.0   54.3 1093.1 v u_writeback.eco_carry_matches_1/Y (XNOR2x1_ASAP7_75t_R)
   1   17.5  275.8  123.1 1216.1 ^ u_writeback.eco_wrapped_1/Y (NOR2x1_ASAP7_75t_R)
              283.5   26.5 1242.7 ^ u_writeback.wrapped_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             1154.3   data required time
                              -88.4   slack (VIOLATED)

The patch now pairs the wraps by place (commit d96795e). ``u_writeback.eco_wrapped_south`` takes slices 0
and 2 and ``u_writeback.eco_wrapped_north`` slices 1 and 3, in place of ``eco_wrapped_low`` and
``eco_wrapped_high``. The sticky bit's function is unchanged, since the OAI takes the OR of all four wraps.
No other entry changed, and every ``find:`` net was found on the new base from the same expressions.

.. list-table::
   :header-rows: 1

   * - Figure, new base
     - Pairs 0 with 1, 2 with 3
     - Pairs 0 with 2, 1 with 3
   * - cells beyond 22 um of a connection
     - 10
     - 6
   * - worst setup at SS
     - -88.4 ps (``wrapped_q[1]``)
     - +53.0 ps (``u_skip.popcount_q[5]``)
   * - ``wrapped_q[1]`` setup at SS
     - -88.4 ps
     - +54.4 ps

Cells and spares
----------------

The patch uses 40 spares: 30 gates, five core flip-flops, one ring flip-flop and both spare synchronizers
(four stages). The distance is from the spare to the nearest pin of the farthest net that the cell joins.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Spare
     - Distance (um)
   * - ``u_writeback.eco_sign_differs_0``
     - xor
     - ``spare_g11_xor0``
     - 18.4
   * - ``u_writeback.eco_carry_matches_0``
     - xnor
     - ``spare_g11_xnor0``
     - 17.8
   * - ``u_writeback.eco_wrapped_0``
     - nor
     - ``spare_g11_nor1``
     - 36.1
   * - ``u_writeback.wrapped_q[0]$_DFF_P_``
     - ff
     - ``spare_g01_ff0``
     - 38.0
   * - ``u_writeback.eco_sign_differs_1``
     - xor
     - ``spare_g09_xor0``
     - 8.9
   * - ``u_writeback.eco_carry_matches_1``
     - xnor
     - ``spare_g09_xnor0``
     - 7.6
   * - ``u_writeback.eco_wrapped_1``
     - nor
     - ``spare_g09_nor2``
     - 18.2
   * - ``u_writeback.wrapped_q[1]$_DFF_P_``
     - ff
     - ``spare_g10_ff0``
     - 37.5
   * - ``u_writeback.eco_sign_differs_2``
     - xor
     - ``spare_g03_xor0``
     - 7.8
   * - ``u_writeback.eco_carry_matches_2``
     - xnor
     - ``spare_g03_xnor0``
     - 6.5
   * - ``u_writeback.eco_wrapped_2``
     - nor
     - ``spare_g03_nor2``
     - 1.8
   * - ``u_writeback.wrapped_q[2]$_DFF_P_``
     - ff
     - ``spare_g03_ff0``
     - 1.3
   * - ``u_writeback.eco_sign_differs_3``
     - xor
     - ``spare_g07_xor0``
     - 21.7
   * - ``u_writeback.eco_carry_matches_3``
     - xnor
     - ``spare_g07_xnor0``
     - 20.4
   * - ``u_writeback.eco_wrapped_3``
     - nor
     - ``spare_g07_nor2``
     - 18.2
   * - ``u_writeback.wrapped_q[3]$_DFF_P_``
     - ff
     - ``spare_g08_ff0``
     - 18.2
   * - ``u_writeback.eco_stored_accumulate``
     - nor
     - ``spare_g06_nor2``
     - 8.2
   * - ``u_writeback.eco_wrapped_south``
     - nand
     - ``spare_g03_nand1``
     - 54.9
   * - ``u_writeback.eco_wrapped_north``
     - nand
     - ``spare_g08_nand1``
     - 37.5
   * - ``u_writeback.eco_sum_overflow_n``
     - oai
     - ``spare_g06_oai0``
     - 54.9
   * - ``u_ring.eco_sum_overflow_drop``
     - nand
     - ``spare_g00_nand2``
     - 14.5
   * - ``u_ring.eco_sum_overflow_next``
     - aoi
     - ``spare_g06_aoi0``
     - 14.5
   * - ``u_ring.sum_overflow_q$_DFF_P_``
     - ff
     - ``spare_g06_ff0``
     - 1.5
   * - ``u_ring.u_status_overflow.eco_stage1_next``
     - nor
     - ``spare_g00_nor4``
     - 12.9
   * - ``u_ring.u_status_overflow.stage1_q$_DFF_P_``
     - synchronizer, ring clock
     - ``spare_sync_c2r_stage2``
     - 0.9
   * - ``u_ring.u_status_overflow.eco_stage2_next``
     - nor
     - ``spare_g00_nor2``
     - 1.6
   * - ``u_ring.u_status_overflow.stage2_q$_DFF_P_``
     - synchronizer, ring clock
     - ``spare_sync_c2r_stage1``
     - 1.3
   * - ``u_ring.eco_clear_q_2``
     - inv
     - ``spare_g07_inv2``
     - 10.4
   * - ``u_ring.eco_clear_q_2_hold_n``
     - aoi
     - ``spare_g07_aoi0``
     - 11.1
   * - ``u_ring.eco_clear_q_2_next``
     - nor
     - ``spare_g00_nor6``
     - 11.1
   * - ``u_ring.clear_q[2]$_DFFE_PP_``
     - rff
     - ``spare_g00_rff0``
     - 0.8
   * - ``u_ring.u_clear_overflow.eco_stage1_next``
     - nor
     - ``spare_g00_nor7``
     - 2.6
   * - ``u_ring.u_clear_overflow.stage1_q$_DFF_P_``
     - synchronizer, core clock
     - ``spare_sync_r2c_stage1``
     - 0.8
   * - ``u_ring.u_clear_overflow.eco_stage2_next``
     - nor
     - ``spare_g00_nor5``
     - 3.9
   * - ``u_ring.u_clear_overflow.stage2_q$_DFF_P_``
     - synchronizer, core clock
     - ``spare_sync_r2c_stage2``
     - 3.9
   * - ``u_ring.eco_read_overflow``
     - nor
     - ``spare_g00_nor1``
     - 7.3
   * - ``u_ring.eco_out_data_next_4``
     - ao
     - ``spare_g00_ao0``
     - 3.9
   * - ``u_ring.eco_clear_set_2``
     - nor
     - ``spare_g00_nor3``
     - 9.7
   * - ``u_ring.eco_read_selected``
     - nor
     - ``spare_g00_nor0``
     - 8.9
   * - ``u_ring.eco_out_data_next_2``
     - ao
     - ``spare_g00_ao1``
     - 8.4

Six cells stand farther than the plan's reach of 22 um from a connection, and only one of them,
``eco_wrapped_0``, lies between a carry and a wrap register. The carry of slice 0 ends at x = 28 um and
its sign register stands at x = 50 um, east of the strip, so the slice's three gates took the core group
g11 (x = 44 um) and the nearest core flip-flop, in g01, stands 36 um to the west. The other five are the
wrap registers of slices 0 and 1 and the three gates that gather the wraps. Apart from the NOR's wire into
``wrapped_q[0]``, their long wires lie behind the registers, which leave them the full cycle. At the ring node all eight NOR functions came from g00, and the sticky bit
took the flip-flop of g06, 9 um south of the ring group.

.. list-table::
   :header-rows: 1

   * - Figure
     - First base
     - New base
   * - cells beyond 22 um of a connection
     - 25 of 40
     - 6 of 40
   * - slice 2: XOR, XNOR, NOR and wrap register
     - g20, with the register in g23, 26.3 to 30.6 um
     - g03, 1.3 to 7.8 um
   * - slice 3: XOR, XNOR, NOR and wrap register
     - g20, 1.3 to 28.5 um
     - g07, with the register in g08, 18.2 to 21.7 um
   * - NOR functions at the ring node
     - two from g00, six from g10 and g14 at 28.0 to 60.1 um
     - eight from g00, 1.6 to 12.9 um
   * - sticky bit ``sum_overflow_q``
     - g14, 52.9 um for its AOI
     - g06, 14.5 um for its AOI
   * - core flip-flops left free
     - one
     - one (g05)

Timing
------

Figures from the stage's timer with extracted parasitics, at SS unless marked. The base's column is the
stage's run with an empty patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Trial
   * - worst setup
     - +53.0 ps (``u_skip.popcount_q[5]``)
     - +53.0 ps (the same path)
   * - worst hold, both corners
     - +10.1 ps
     - +10.1 ps
   * - carry to ``wrapped_q[0]``, ``[1]``, ``[2]``, ``[3]``
     -
     - +62.9, +54.4, +94.3, +79.4 ps
   * - ``wrapped_q`` to ``sum_overflow_q``, worst
     -
     - +574.6 ps
   * - into ``sum_overflow_q``, worst
     -
     - +448.4 ps (from ``unit_rst_n``)
   * - ``store_data_q[31]``, ``[63]``, ``[95]``, ``[127]`` setup
     - +164.1, +127.3, +115.4, +117.6 ps
     - +121.6, +103.1, +87.1, +80.3 ps

The worst path from the adders into the wrap registers:

.. code-block:: text

   2    3.7   85.2   59.0 1038.8 v _25083_/CON (FAx1_ASAP7_75t_L)
   1    1.3   37.2   54.3 1093.1 v u_writeback.eco_carry_matches_1/Y (XNOR2x1_ASAP7_75t_R)
   1    2.4   46.3   34.4 1127.4 ^ u_writeback.eco_wrapped_1/Y (NOR2x1_ASAP7_75t_R)
               46.4    1.1 1128.5 ^ u_writeback.wrapped_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            1182.9   data required time
                              54.4   slack (MET)

The worst path from the wrap registers to the sticky bit:

.. code-block:: text

   2    6.3   91.4  126.3  412.5 v u_writeback.wrapped_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   1   12.4  203.6  128.1  540.6 ^ u_writeback.eco_wrapped_south/Y (NAND2x1_ASAP7_75t_R)
   1    1.3   58.7   66.0  606.6 v u_writeback.eco_sum_overflow_n/Y (OAI22x1_ASAP7_75t_R)
   1    0.7   39.7   29.6  636.2 ^ u_ring.eco_sum_overflow_next/Y (AOI22x1_ASAP7_75t_R)
               39.7    0.0  636.2 ^ u_ring.sum_overflow_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                            1210.8   data required time
                             574.6   slack (MET)

The XNORs load the carries with their pins and up to 20 um of wire, so the four store paths lost 24 to
43 ps. They keep at least +80 ps, and the tile's worst path is still the base's own. On the first base the
XNOR of slice 2 stood 27.9 um from its carry, and that store path became the tile's worst.

The stage took 40 spares and touched 74 nets: 32 new ones, 25 base nets that gained a pin, the tie nets of
the nine groups that gave cells, and eight nets renamed after the flip-flops that drive them (the scan
links of the six flip-flops and the links between the stages of both spare synchronizers). The router and
``check_antennas`` reported no violation. ``rerouted_nets.py`` found the 42 touched base
nets changed and three more: the detailed route moved short pieces of ``net738``, ``net920`` and
``net93`` (a scan enable) by up to 0.3 um beside the new wires. These are metal and via changes as well,
and the frozen check below passed with them. The stage took 34 s with four threads.

First form
----------

The first form (``runs/metal_eco_trial_direct.toml``) detects the wrap in the write cycle and sets the
sticky bit from it directly, with 32 cells. On the new base it ran once, from a scratch copy whose two
AOIs pair the slices by place as the registered patch now does. It missed setup at SS by 110.5 ps:

.. code-block:: text

   2    3.8   82.5   59.0 1025.2 v _25247_/CON (FAx1_ASAP7_75t_L)
   1    5.2   80.6   73.1 1098.3 v u_writeback.eco_sign_flip_2/Y (XOR2x1_ASAP7_75t_R)
   1   12.8  207.9  115.6 1213.9 ^ u_writeback.eco_no_wrap_low/Y (AOI22x1_ASAP7_75t_R)
   1    1.1   28.5   88.6 1302.4 ^ u_writeback.eco_sum_overflow_n/Y (AO22x1_ASAP7_75t_R)
   1    0.7   29.4   21.3 1323.8 v u_ring.eco_sum_overflow_next/Y (AOI22x1_ASAP7_75t_R)
                               1213.3   data required time
                               -110.5   slack (VIOLATED)

The carry of slice 2 leaves 188 ps, and the four gates take 299 ps. Most of it is spent in the AOI at
g01, 37 um south of the XOR of slice 2, and in the AO at g06, 92 um north of the AOI. The denser groups
shorten the first gate's wire but not the span between the slices and the ring node, so the registered
form stays.

Sign-off
--------

Sign-off ran on a scratch configuration, a copy of ``signoff/tile.toml`` in the build folder that points
at the stage's output. Its design file is a copy of ``designs/tile.json`` whose sources are the patched
copy of ``rtl/``, and ``files.synth`` is the changed RTL's synthesis. The status crossing entry also names
``u_ring.sum_overflow_q``, and ``[frozen]`` starts from the base's DEF:

.. code-block:: text

   [frozen]
   start = "build/base/final.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   except = ["spare_g01_ff0", "spare_g03_ff0", "spare_g06_ff0", "spare_g08_ff0", "spare_g10_ff0", "spare_g00_rff0",
     "spare_sync_c2r_stage1", "spare_sync_c2r_stage2", "spare_sync_r2c_stage1", "spare_sync_r2c_stage2",
     "u_writeback.wrapped_q*", "u_ring.sum_overflow_q*", "u_ring.clear_q[2]*", "u_ring.u_status_overflow.*", "u_ring.u_clear_overflow.*"]
   reason = "the metal-only change renames the ten spare flip-flops that it uses after the registers of the changed RTL, and the clock tree check pairs sinks by name, so each is one sink removed and one added on the same clock pin and place"

The exceptions list exactly the ten flip-flops, by their spare names and by the names that they take.
The run used ``--only`` with the checks below and took 14 minutes, most of it in the design rule deck.
Its verdict is SIGNOFF PARTIAL, with all 12 checks passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 25 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  frozen       7 of 7 items passed, 71 s
           note: clock_tree: frozen.except allows 20 changes
       base_layers pass 0 changes
       clock_tree pass 0 changes
       listed pass 0 frozen.except names that match no change
       cells_added 40, cells_removed 40, cells_resized 0, cells_moved 0, nets_rerouted 85
   PASS  crossings    8 of 8 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 165 s
   PASS  electrical   13 of 13 items passed, 165 s
   PASS  slack        42 of 42 items passed, 166 s
   PASS  rtl          7 of 7 items passed, 333 s
       registers pass 5070 of 5207 registers' next states proved equal to the RTL
       random pass 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 137 of 16725 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 348 s
   PASS  routing      6 of 6 items passed, 379 s
   PASS  drc          3 of 3 items passed, 831 s
           note: the deck ran on 57 of the die's 285 windows; --seed draws others
   SIGNOFF PARTIAL tile (not signed off): 12 passed; not run: lock, design, bench, coverage, mutants, ...

A second run of the same configuration with ``--only lvs`` passed in 52 s:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 52 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Cells added and removed are the 40 renamed spares. The 85 rerouted nets are the 77 nets that
``rerouted_nets.py`` lists, with the eight renamed ones counted again under their old names. None of the
137 points that rest on random cycles belongs to the change: they are 131 bits of the lanes' products and
six of the skip controller's popcount. A run of the ``slack`` and ``rtl`` checks on the base's DEF with the
unchanged RTL left 206 of 16701 points to random cycles (192 product bits and 14 bits of the skip
controller's popcount and total).

.. list-table::
   :header-rows: 1

   * - Figure from sign-off
     - Base
     - Trial
   * - setup, func, SS
     - +63.2 ps
     - +63.2 ps (``u_skip.mask_q[39]`` to ``u_skip.popcount_q[5]``)
   * - hold, func, FF
     - +9.9 ps
     - +9.9 ps
   * - utilization
     -
     - 53.6%

The ``rtl`` check passed with the unused spares in the layout and no setting for them beyond the
``[[inserted]]`` entry that the configuration already holds, which keeps ``scan_en`` and ``test_mode`` at 0.

Spares for the next base
------------------------

On the new base the cells of every slice but slice 0 lie within reach of their carries, and every NOR of
the ring node came from its own group. The base still lacks these:

- The tile has six core-clock spare flip-flops, all in the writeback strip, and the trial took five of
  them. A second change of this kind finds only g05's, and a change away from the strip finds none within
  reach. A core flip-flop in the core groups nearest the strip (g11 and the column at x = 71 um) would
  serve such changes, and the one in g11 would have served slice 0, whose adder and sign register lie
  east of the strip.
- Both spare synchronizers are used, so a second crossing cannot be added. One ring flip-flop
  (``spare_g00_rff1``) is left.
- The accumulate adders moved between the two builds, so the gathering of the wraps and the weights of
  the patch have to be checked against each new base's carry ends. The mapper finds no better
  pairing by itself (see "Patch on the new base").

Unchecked
---------

- The RTL change is the one of the first trial, whose four runs of the tile bench (directed, limits,
  random_1, reset_ring) passed. They show only that the old behaviour stands, no bench run reads
  ``STATUS`` bit 4 or writes ``CLEAR`` bit 2, and the model does not know them. No bench ran on this base.
  The ``rtl`` check proves that the layout does what the changed RTL says, not that the RTL detects every
  wrap.
- The claim that ``write_accumulate_q`` holds through the store cycle rests on the skip controller's
  stall and the writeback's assertion, and no assertion states it.
- The function, coverage, mutant, gate simulation and project groups of sign-off were not run, nor the
  grid, power, drop, corners, ``sdc``, constrained and exceptions checks.
- The design rule deck ran on 57 of the die's 285 windows.
- The used flip-flops stay on their scan chains in their old order, and no chain was shifted.
- The tile's views were not written again, and the engine and the flat timing were not run on the trial.
- The mapper put the status synchronizer's first stage on ``spare_sync_c2r_stage2`` and its second on
  ``spare_sync_c2r_stage1``, which stand 1 um apart. The stages' function and names are those of the RTL.

First base
----------

The first trial ran on the build of the layout flow of commit 7b56480 (``final.odb`` with MD5 sum
1bdd323371dfccb5ef4402c7954fe6cc), which held 402 spares in 26 groups. It had six writeback groups at
y = 16, 41, 68, 94, 146 and 172 um, one core flip-flop in each, and two NOR2 in the ring group. The patch
then paired slices 0 with 1 and 2 with 3, which matched that placement.

Slices 2 and 3 ended between the groups at 94 and 146 um, so their cells stood 26 to 31 um from their
nets, and six of the ring node's eight NOR functions came from writeback groups 28 to 60 um away. In all,
25 of the 40 cells stood beyond the reach. The XNOR on the carry of slice 2 loaded it with 27.9 um of wire,
and the store path through it lost 70 ps and became the tile's worst. The first form missed setup at SS by
79.3 ps. These findings led to the ten writeback groups and the six added NORs of the new base.

.. list-table::
   :header-rows: 1

   * - Figure, first base
     - Base
     - Trial
   * - worst setup, stage's timer
     - +50.4 ps
     - +36.0 ps (``u_writeback.store_data_q[95]``)
   * - worst hold, both corners
     - +9.1 ps
     - +9.8 ps
   * - carries to ``wrapped_q``, worst
     -
     - +40.6 ps
   * - ``wrapped_q`` to ``sum_overflow_q``, worst
     -
     - +462.2 ps
   * - setup, func, SS, from sign-off
     - +60.2 ps
     - +44.8 ps
   * - hold, func, FF, from sign-off
     - +9.2 ps
     - +9.7 ps

Sign-off of that trial ran the logic, timing, layout and deck groups, with ``[frozen]`` excepting its own
ten flip-flops. All 22 checks that ran passed, and the verdict was SIGNOFF PARTIAL. The stage touched 72 nets
there and ``rerouted_nets.py`` found exactly these changed.
