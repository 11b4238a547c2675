Flat timing by boundary class
=============================

The hand-off's flat timing report gives the worst setup and hold path of each class of path over
both levels, in both modes at SS and FF. Up to commit f51f46d it classed a path as a crossing
whenever the path passed a tile pin. In the functional mode at SS, the spine to tile and the tile to
spine setup rows therefore both showed the same path. It starts at ``rst_n``, enters ``u_tile1``,
passes the tile's reset gating of its command handshake and comes back out to a register of the
spine's command branch, under the 1,000 ps bound that the constraints put on ``rst_n``. An excerpt
of that path, reported in a flat session of the functional mode at SS:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: g_tile[1].u_command_branch.u_last.main_data_q[12]$_DFFE_PP_
   Path Group: path delay
    384.2 v u_tile1/input2452/Y (BUFx2_ASAP7_75t_R)
    592.2 v u_tile1/output2458/Y (BUFx2_ASAP7_75t_R)
    830.6 ^ g_tile[1].u_command_branch.u_last.main_data_q[12]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)
    139.4   slack (MET)

That path is launched at an input port and captured in the spine, so it crosses no boundary between
the registers of two levels. The same fault put a ring link from tile 2 to tile 3 under spine to
tile hold at FF, and in the shift mode the scan ports' paths into and out of the tiles under spine
to tile and tile to spine. The report's sessions also read only the engine's constraints and not the
flat check's bounds on the tiles' synchronizers. No old row reached those paths, but timed so the
first stages of the tiles' clear synchronizers missed hold by up to 444.0 ps (shift, SS), as the new
sessions showed when run once without the flat check's fragment.

Fix
---

Each path is now classed by the level of the register or port that launches it and of the one that
captures it. A cell whose instance path begins with ``u_tile<N>/`` is in tile N, and every other
cell, the PLL included, is in the spine. Launch is an input port, the spine or one of the four tiles.
Capture is an output port, the spine or a tile, and a tile's paths into tiles are split into same
tile and other tile. Reset paths, which end in a recovery or removal check or on a set or reset pin
(``SETN``, ``RESETN`` of ``DFFASRHQNx1``), have classes of their own. That gives 28 data classes and
22 reset classes in each session.

Each class is a path group, from the level's registers (SRAMs included) or the PLL to the pins that
carry a setup, hold, recovery or removal check in the libraries (clock gate enables included) or
to the ports. One search a check then returns the worst path of every group. The session classes
each returned path again from its own startpoint and endpoint, counts a path that falls outside the
classes, and writes the session's worst slack beside the classes. The report fails on a missing
session, class or figure, a line it cannot read, an unclassified path, or a worst slack that no
class gives. A class without a timed path reads "no path". The sessions now read
``constraints/flat_MODE.sdc`` as the flat check does. The functional session at SS took 6.6 s in the
router's timer. The report target, with the four flat check sessions that it runs first, took 49.9 s
together with the fault target on commit 4fa416d, and 51.4 s for the old report.

Before and after
----------------

Before is ``make build/handoff/flat_timing/report.txt THREADS=4`` on commit f51f46d, after is the
same target and ``make handoff THREADS=4`` on commit 4fa416d, both on the release build (the layouts
and sign-off runs of commit c5bdaf3). The old report on that build was rebuilt first and matched the
one in the build line for line, but for its commit. The slack and insertion tables did not change. The old rows of the
functional mode:

.. code-block:: text

   func   SS     spine to tile       setup     139.4  rst_n, g_tile[1].u_command_branch.u_last.main_data_q[12]$_DFFE_PP_/D
   func   SS     spine to tile       hold      123.9  u_ring_head.first_data_q[5]$_DFF_P_/QN, u_tile0/u_ring.out_data_q[5]$_DFF_P_/D
   func   SS     tile to spine       setup     139.4  rst_n, g_tile[1].u_command_branch.u_last.main_data_q[12]$_DFFE_PP_/D
   func   SS     tile to spine       hold      107.5  u_tile3/u_link.u_response.main_data_q[18]$_DFFE_PP_/QN, g_tile[3].u_response_branch.u_first.skid_data_q[18]$_DFFE_PP_/D
   func   FF     spine to tile       setup     533.2  rst_n, g_tile[1].u_command_branch.u_last.main_data_q[94]$_DFFE_PP_/D
   func   FF     spine to tile       hold       49.8  u_tile2/u_ring.out_data_q[6]$_DFF_P_/QN, u_tile3/u_ring.out_data_q[6]$_DFF_P_/D
   func   FF     tile to spine       setup     533.2  rst_n, g_tile[1].u_command_branch.u_last.main_data_q[94]$_DFFE_PP_/D
   func   FF     tile to spine       hold       47.4  u_tile3/u_link.u_response.main_data_q[18]$_DFFE_PP_/QN, g_tile[3].u_response_branch.u_first.skid_data_q[18]$_DFFE_PP_/D

The table gives each old crossing row, the class of the path it showed, and the worst path of the
crossing it was meant to show, which is the worst over the four tiles of the new rows.

.. list-table:: Old crossing rows against the new classes (ps)
   :header-rows: 1

   * - Mode, corner
     - Old row
     - Old slack
     - Class of the old path
     - New slack
     - New worst path
   * - func SS
     - spine to tile, setup
     - 139.4
     - input port to spine
     - 158.4
     - spine to tile 2, ``g_tile[2].u_response_branch.u_first.skid_valid_q`` to ``u_tile2/u_link.u_response.main_data_q[127]``
   * - func SS
     - spine to tile, hold
     - 123.9
     - spine to tile 0
     - 123.9
     - the same path
   * - func SS
     - tile to spine, setup
     - 139.4
     - input port to spine
     - 410.2
     - tile 1 to spine, ``u_tile1/u_core_reset.stage2_q`` to ``g_tile[1].u_command_branch.u_last.main_data_q[12]``
   * - func SS
     - tile to spine, hold
     - 107.5
     - tile 3 to spine
     - 107.5
     - the same path
   * - func FF
     - spine to tile, setup
     - 533.2
     - input port to spine
     - 563.6
     - spine to tile 3, ``g_tile[3].u_response_branch.u_first.skid_valid_q`` to ``u_tile3/u_link.u_response.main_data_q[127]``
   * - func FF
     - spine to tile, hold
     - 49.8
     - tile 2 to other tile
     - 58.2
     - spine to tile 3, ``g_tile[3].u_command_branch.u_last.main_data_q[0]`` to ``u_tile3/u_link.u_command.main_data_q[0]``
   * - func FF
     - tile to spine, setup
     - 533.2
     - input port to spine
     - 665.4
     - tile 1 to spine, ``u_tile1/u_core_reset.stage2_q`` to ``g_tile[1].u_command_branch.u_last.main_data_q[94]``
   * - func FF
     - tile to spine, hold
     - 47.4
     - tile 3 to spine
     - 47.4
     - the same path
   * - shift SS
     - spine to tile, setup
     - 5246.3
     - input port to tile 0
     - 9158.4
     - spine to tile 2, as in func SS
   * - shift SS
     - spine to tile, hold
     - 84.9
     - input port to tile 3
     - 123.9
     - spine to tile 0, as in func SS
   * - shift SS
     - tile to spine, setup
     - 5228.0
     - tile 1 to output port
     - 9176.6
     - tile 3 to spine, ``u_tile3/ring_unit_rst_n`` to ``u_ring_head.last_valid_q``
   * - shift SS
     - tile to spine, hold
     - 107.5
     - tile 3 to spine
     - 107.5
     - the same path
   * - shift FF
     - spine to tile, setup
     - 5591.7
     - input port to tile 0
     - 9563.6
     - spine to tile 3, as in func FF
   * - shift FF
     - spine to tile, hold
     - 28.4
     - input port to tile 3
     - 58.2
     - spine to tile 3, as in func FF
   * - shift FF
     - tile to spine, setup
     - 5590.4
     - tile 1 to output port
     - 9599.1
     - tile 3 to spine, as in shift SS
   * - shift FF
     - tile to spine, hold
     - 47.4
     - tile 3 to spine
     - 47.4
     - the same path

The old port rows keep their figures as input port to spine and spine to output port rows in the
functional mode. In the shift mode their setup rows were the scan ports into tile 0 and out of tile
1, which are now input port to tile and tile to output port rows.

Worst path of each class
------------------------

The tiles are taken together, and the report has the rows of each tile. Setup (recovery on reset
rows) is given in the functional mode at SS, where the core clock binds, and hold (removal) as the
worst of the four sessions. At FF the hold figures are the same in both modes unless the row names
one. In the shift mode every setup slack is above 5.2 ns. Register names are given without their pin
where the pin is ``QN``.

.. list-table:: Worst path of each class, commit 4fa416d (ps)
   :header-rows: 1

   * - Launch
     - Capture
     - Path
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - input port
     - output port
     - data
     - 131.7
     - ``rst_n`` to ``m_axis_tvalid``
     - no path
     -
   * - input port
     - spine
     - data
     - 46.2
     - ``s_axis_tdata[9]`` to ``u_stream_input.u_buffer.main_data_q[9]/D``
     - 18.5 (FF)
     - ``ring_in_data[5]`` to ``u_ring_head.command_q[5]/D``
   * - input port
     - tile
     - data
     - 492.7
     - ``rst_n`` to ``u_tile1/unit_rst_n/D``
     - 28.4 (shift FF)
     - ``scan_in[11]`` to ``u_tile3/u_ring.out_data_q[6]/SI``
   * - spine
     - output port
     - data
     - 58.6
     - ``u_result_collector.u_output.main_data_q[76]`` to ``m_axis_tdata[76]``
     - 71.6 (FF)
     - ``u_stream_input.u_buffer.skid_valid_q`` to ``s_axis_tready``
   * - spine
     - spine
     - data
     - 126.2
     - ``u_stream_input.u_buffer.main_data_q[2]`` to ``u_stream_input.u_buffer.main_data_q[32]/D``
     - 32.4 (FF)
     - ``g_tile[1].u_command_branch.u_first.skid_data_q[26]`` to its own ``D``
   * - spine
     - tile
     - data
     - 158.4
     - ``g_tile[2].u_response_branch.u_first.skid_valid_q`` to ``u_tile2/u_link.u_response.main_data_q[127]/D``
     - 58.2 (FF)
     - ``g_tile[3].u_command_branch.u_last.main_data_q[0]`` to ``u_tile3/u_link.u_command.main_data_q[0]/D``
   * - tile
     - output port
     - data
     - 9292.5
     - ``u_tile1/u_lanes.block_q[0][122]`` to ``scan_out[3]``
     - 138.7 (shift FF)
     - ``u_tile2/u_lanes.block_q[0][122]`` to ``scan_out[6]``
   * - tile
     - spine
     - data
     - 410.2
     - ``u_tile1/u_core_reset.stage2_q`` to ``g_tile[1].u_command_branch.u_last.main_data_q[12]/D``
     - 47.4 (FF)
     - ``u_tile3/u_link.u_response.main_data_q[18]`` to ``g_tile[3].u_response_branch.u_first.skid_data_q[18]/D``
   * - tile
     - same tile
     - data
     - 50.6
     - ``u_tile0/u_lanes.g_lane[1].u_lane.weight_q[1]`` to ``u_tile0/u_lanes.g_lane[1].u_lane.product_q[14]/D``
     - 9.7 (FF)
     - ``u_tile0/u_lanes.g_lane[5].u_lane.weight_q[5]`` to ``u_tile0/u_lanes.g_lane[2].u_lane.product_q[4]/SI``
   * - tile
     - other tile
     - data
     - 8953.7
     - ``u_tile1/ring_unit_rst_n`` to ``u_tile2/u_ring.out_data_q[3]/D``
     - 49.8 (FF)
     - ``u_tile2/u_ring.out_data_q[6]`` to ``u_tile3/u_ring.out_data_q[6]/D``
   * - input port
     - spine
     - reset
     - 735.8
     - ``rst_n`` to ``u_core_reset_sync.stage1_q/RESETN``
     - no path
     -
   * - input port
     - tile
     - reset
     - 639.9
     - ``rst_n`` to ``u_tile1/u_core_reset.stage2_q/RESETN``
     - no path
     -
   * - spine
     - spine
     - reset
     - 765.5
     - ``u_pll_control.core_run_q`` to ``u_core_reset_sync.stage1_q/RESETN``
     - 117.1 (func FF)
     - ``u_pll_control.drive_bypass_q`` to ``u_pll_control.core_run_q/RESETN``
   * - spine
     - tile
     - reset
     - 669.6
     - ``u_pll_control.core_run_q`` to ``u_tile1/u_core_reset.stage2_q/RESETN``
     - no path
     -
   * - tile
     - spine, same tile, other tile
     - reset
     - no path
     -
     - no path
     -

The register names in the table leave out the cell suffix that synthesis appends (for example
``$_DFFE_PP_``), which the report keeps. The worst paths of a tile's own registers are the same in
the four tiles to 0.1 ps. A tile's paths into another tile end only on the next tile's ring node, and
tile 3 has none. A tile reaches the output ports only at its scan chain ends. No reset path starts
in a tile, so the tiles' set and reset pins are reached only from the reset ports and the spine.
Removal is timed only inside the spine, because the constraints leave the release
of ``rst_n``, ``ring_rst_n`` and the core-run reset to the synchronizers.

Fault
-----

``make handoff-flat-fault`` feeds the report bad copies of the session figures, and each
failed. The first three are of commit 4fa416d; the last two (a session that counts one hold path
outside every class, and a worst setup slack that no class gives) were added later and failed on the
build of 800dc32:

.. code-block:: text

   build/handoff/work/faults/flat/truncated/shift_ff.figures:127: not understood: 'data_tile2_t'
   FLAT REPORT FAIL: an item is missing or not understood
   [Errno 2] No such file or directory: 'build/handoff/work/faults/flat/missing/func_ff.figures'
   FLAT REPORT FAIL: an item is missing or not understood
   func_ss.figures (boundary): no figure data_spine_to_tile2_setup_ps
   FLAT REPORT FAIL: an item is missing or not understood
   func_ff.figures (boundary): 1 hold paths outside every class:
   FLAT REPORT FAIL: an item is missing or not understood
   func_ss.figures (boundary): worst setup slack -5.0 ps, but the classes give 12.0 ps
   FLAT REPORT FAIL: an item is missing or not understood

Not checked
-----------

The unclassified-path fault is set in the session's figures, not made in the timer, so the
classification in the session itself is not tested by a bad input. Each class shows only its worst path. The ``rst_n`` path through tile 1
above (139.4 ps at SS) now lies in the input port to spine class, behind the stream input at 46.2 ps,
and appears in no row. The classes do not separate the clock domains, so a class can mix core and
ring paths, as tile to other tile does. TT is not timed.

The project's flat check (``make check-flat-timing``) has the same fault in its boundary figures,
which take paths through the tile pins. It also takes the first path that the search returns rather
than the worst, so its boundary setup figure at func SS is 639.9 ps, a recovery path from ``rst_n``,
where the worst path through the tile pins is the 139.4 ps path above. Its verdicts do not change,
since every slack is positive, and the check was left as it is.
