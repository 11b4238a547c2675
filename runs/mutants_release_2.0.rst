Mutant survivors of release 2.0
===============================

Release 2.0's sources hold ``sum_overflow`` as ordinary RTL. Their RTL, benches and cases were those of
release 1.4's change until this record, and each draw below left the survivors that the records
"Release 1.4" and "Status overflow change" name. The draws were run on the current sources with
``signoff run signoff/LEVEL.toml --only mutants -j 3``: the default draw at both levels, and two more
tile draws with ``--seed 2`` and ``--seed 3``. Every survivor was read against the RTL. Six are
equivalent, three show only where the interface defines nothing or allows either value, and five were
missed by the benches and are now caught.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before, all and control
     - Caught after, all and control
     - Survivors after
   * - tile, default
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 14
   * - tile, ``--seed 2``
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 9, 12; 97
   * - tile, ``--seed 3``
     - 26 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 4, 15
   * - engine, default
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 9, 14; 98

The draws before ran on commit 34e84a9, the tile's draws after on d7ed4cc, whose tile cases are those
of dd3b105, and the engine's draw after on dd3b105. Survivors of the control draw follow the semicolon.
From the reports of the draws after:

.. code-block:: text

   tile --seed 2: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
                  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   15,all,caught,test=overhead,"rtl/common/reset_sync.sv:22: u_core_reset.test_mode stuck at 1 ..."
   30,all,caught,test=overhead,"rtl/tile/tile_decoder.sv:143: '~loader_busy_q[{2'd1, bank_q}]' ..."
   tile --seed 3: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
                  100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
   3,all,caught,test=overhead,"rtl/tile/tile_decoder.sv:212: u_decoder.units_idle stuck at 1 ..."
   11,all,caught,test=overhead,"rtl/common/reset_sync.sv:22: u_core_reset.test_mode inverted ..."
   97,control,caught,test=overhead,"rtl/tile/skip_controller.sv:177: bit 1 of a constant inverted ..."

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level, draw, number
     - Change, as sign-off states it
     - Verdict
   * - tile, default, 14
     - ``rtl/common/sram_256x64.sv:51``: ``u_memory.g_bank[0].u_position.hold_q[38]`` stuck at 0
     - equivalent (held word of a position bank)
   * - tile, 2, 9
     - ``rtl/tile/tile_memory.sv:60``: ``u_memory.writeback_bank`` stuck at 0 in ``writeback_bank ==
       bank``, in the logic of ``u_memory.g_bank[0].accumulator_ce``
     - survives: shows only in ``rsp_data`` while ``rsp_valid`` is low
   * - tile, 2, 12
     - ``rtl/common/sram_256x128.sv:21``: ``~rst_n`` stuck at 1, in the logic of
       ``u_memory.g_bank[1].u_accumulator.u_ram_gate.enable``
     - equivalent (macro clocked while idle)
   * - tile, 2, 15
     - ``rtl/common/reset_sync.sv:22``: ``u_core_reset.test_mode`` stuck at 1 as the condition of
       ``test_mode ? rst_n : stage2_q``
     - killed by ``overhead`` (reset release span)
   * - tile, 2, 30
     - ``rtl/tile/tile_decoder.sv:143``: ``~loader_busy_q[{2'd1, bank_q}]`` stuck at 1, in the logic of
       ``u_decoder.run_ready``
     - killed by ``overhead`` (dispatch behind a load)
   * - tile, 2, 97 (control)
     - ``rtl/common/sram_256x64.sv:46``: ``~rst_n`` stuck at 0, in the logic of
       ``u_memory.g_bank[1].u_position.u_hold_gate.enable``
     - equivalent (held word of a position bank)
   * - tile, 3, 3
     - ``rtl/tile/tile_decoder.sv:212``: ``u_decoder.units_idle`` stuck at 1 in ``~units_idle``, in the
       logic of ``u_decoder.busy``
     - killed by ``overhead`` (``STATUS`` busy during a run)
   * - tile, 3, 4
     - ``rtl/tile/ring_node.sv:133``: ``u_ring.ring_rst_n`` stuck at 1 in ``if (!ring_rst_n)``, in the
       logic of ``u_ring.previous_valid_q``
     - equivalent for every input that the ring's rules allow
   * - tile, 3, 11
     - ``rtl/common/reset_sync.sv:22``: ``u_core_reset.test_mode`` inverted as the condition of
       ``test_mode ? rst_n : stage2_q``
     - killed by ``overhead`` (reset release span)
   * - tile, 3, 15
     - ``rtl/common/sram_256x64.sv:51``: ``u_memory.g_bank[0].u_position.hold_q[62]`` stuck at 1
     - equivalent (held word of a position bank)
   * - tile, 3, 97 (control)
     - ``rtl/tile/skip_controller.sv:177``: bit 1 of a constant inverted in ``run_wp_bank ? 2'b10 :
       2'b01``, in the logic of ``u_skip.own_position_q``
     - killed by ``overhead`` (load beside a run)
   * - engine, default, 9
     - ``rtl/tile/tile.sv:163``: ``u_tile1.core_rst_n`` stuck at 1 in ``core_rst_n & unit_rst_n``, in
       the logic of ``u_tile1.u_link.port_rst_n``
     - survives: a later ``core_reset`` status bit, within the interface's latency
   * - engine, default, 14
     - ``rtl/common/sram_256x128.sv:40``: ``~we`` stuck at 1, in the logic of
       ``u_tile1.u_memory.g_bank[1].u_accumulator.read_q``
     - survives: shows only in ``m_axis_tdata`` while ``m_axis_tvalid`` is low
   * - engine, default, 98 (control)
     - ``rtl/tile/writeback.sv:71``: ``u_tile0.u_lanes.g_lane[0].u_lane.rst_n`` stuck at 1 in ``if
       (!rst_n)``, in the logic of ``u_tile0.u_writeback.read_data_q``
     - equivalent (reset of the read flag)

Equivalent mutants
------------------

Held word of a position bank (tile 14, 2/97, 3/15). A wrapper drives ``rdata`` from the macro in the
cycle after a read and from ``hold_q`` otherwise (``sram_256x64.sv:40`` and ``:55``), and ``hold_q``
loads only in that cycle or in reset (``:46``, ``:51``). Position data is taken in two places, both in
the cycle after a read of the same bank. The skip controller loads ``mask_q`` in ``MASK_CAPTURE``
(``skip_controller.sv:257``), which always follows ``MASK_READ``, where ``position_read`` is set
(``:352``). The lane array loads ``position_q`` through ``u_step_gate`` when a non-empty step reaches
``valid_q[1]`` (``lane_array.sv:94`` to ``:104``), and every non-empty step reads the bank as it
issues. The gate is also open in reset, but a step's position is always reloaded before a lane uses it.
A position bank's ``hold_q`` therefore reaches no register that is used, whatever its bits hold or when
it loads.

Macro clocked while idle (tile 2/12). With the gate's enable at 1 the accumulator macro is clocked in
every cycle, and the model drives an unknown word after a clock without ``ce``. The wrapper still
takes the macro's word only in the cycle after a read, and ``hold_q`` samples it on the edge that ends
that cycle, before the idle clock changes it (``sram_256x128.sv:36`` to ``:55``). In reset the design
clocks the macro too (``:21``). No ``rdata`` bit changes.

Ring frame flag without the ring reset (tile 3/4). ``previous_valid_q`` then follows ``ring_in_valid``
through the ring reset (``ring_node.sv:132`` to ``:140``). It differs from the design only after a reset
edge on which ``ring_in_valid`` was high. Every sender on the ring is reset by the same ``ring_rst_n`` and
gates its valid with its synchronizer output, which falls at once (``ring_node.sv:185`` for a tile), and
the interface ("Resets") lets a byte reach a tile only from the fourth edge after the release, when the
node has left reset. The bench's ring reset drops valid when it asserts the reset, and sends its first
byte on that fourth edge or later. A byte on the third edge would show the mutant, but no legal sender
can give one.

Reset of the writeback's read flag (engine 98). This is release 1.1's survivor at its new line (record
"Engine mutant survivors"). ``read_data_q`` loads ``read_issue`` during reset, which is 0 from the second
reset edge on, because the first clears ``read_request_q`` and ``pending_q``. The unit reset lasts at
least two edges (``tile.sv:158``), so the only effect is one more shift of ``old_q`` inside the reset
(``writeback.sv:162`` to ``:177``). ``old_q`` is not added before an accumulating vector has read four
new words, because its last step waits for ``old_ready``, which the reset clears.

Shown only where the interface defines nothing
----------------------------------------------

Tile 2/9 gives accumulator bank 0 a read whenever the writeback reads or writes bank 1. The write
enable keeps its bank term (``tile_memory.sv:61``), so nothing is written, but bank 0's ``hold_q`` then
holds a word of the wrong bank. The writeback takes bank 1's data (``read_bank_q``), and a drain's beat
is valid only after the drain's own read of a bank that it owns (``tile_drain.sv:71`` to ``:78``), where
the mutant's term is switched out (``tile_memory.sv:60``). The stale word reaches the response only in
the drain's first ``DATA`` cycle, before its first read returns (``tile_drain.sv:109`` and ``:110``). The
response skid buffer loads its data registers whenever it is free (``skid_buffer.sv:39`` to ``:53``), so
the word shows in ``rsp_data`` with ``rsp_valid`` low. Engine 14 is the same kind of difference in tile 1,
at ``m_axis_tdata`` with ``m_axis_tvalid`` low (record "Engine mutant survivors"). The interface defines
data only on a transfer, and the locked benches compare data only there, so neither mutant can be
caught without testing an accident of the implementation.

Engine 9 lets tile 1's port gate fall on the first core edge after the reset instead of at once. Both
sides of the link are reset on the next edge, and the engine's ports are gated at once
(``core_port_rst_n``), so a beat that crosses tile 1's link on that edge is lost in the design and the
mutant alike. The one other load of ``port_rst_n`` is the ``core_reset`` status bit (``tile.sv:440``).
When ``rst_n`` falls less than one core cycle before a ``ring_clk`` edge, the bit is synchronized one
ring cycle later, and a read sees it first at an edge just over three ring cycles after ``rst_n`` fell
instead of just over two. The interface lets a status read show a change two to three ring cycles late,
so a read early enough to see the difference has no single expected value.

Killed by new checks
--------------------

The bench's run list holds twelve runs at each level, which is sign-off's limit, so the new checks were
added to the generated cases of existing runs, each in its own function of ``model/generate.py``:
``scoreboard_spans``, ``busy_reads`` and ``reset_release_span`` at the end of the tile's ``overhead``
case, and ``status_latency`` and ``store_resets`` inside the ``sum_overflow`` case (below).

* Dispatch behind a load (2/30). A run waits exactly one cycle longer behind a one-word load of its own
  weight, position or activation bank than behind the same load into the other bank, because the
  decoder sees the loader's write register one cycle late (``tile_loader.sv:128`` to ``:130``,
  ``tile_decoder.sv:120`` to ``:143``). The mutant dispatches the run one cycle earlier after a position
  load.
* Load beside a run (3/97). An eight-word load into weight or position bank 1 during a four-vector run
  on bank 0 adds nothing to the run's span, as "Order and shared resources" in the interface requires.
  The mutant makes the run own both position banks, so the load waits for the run's last step.
* ``STATUS`` busy during a run (3/3). A read 100 ns into a 960-cycle run returns bit 2 set, and a read
  after its fence returns it clear. The mutant sets busy only while the decoder holds a command.
* Reset release span (2/15, 3/11). The span from a header taken just before a 20 ns core reset to the
  first beat taken after it is 27 cycles: the bench's own steps, the hold, and three edges of release
  (two synchronizer stages and the registered unit reset, ``tile.sv:158`` to ``:163``). Both mutants
  take the synchronizer out of the path and open the port one edge after the release. The check accepts
  26 or 27 cycles.

On sign-off's own mutant benches of the draws before the change (``bench0/obj/bench`` with
``+signoff_mutant=N`` and ``+cases`` naming the new cases), the ``overhead`` run failed for each:

.. code-block:: text

   seed 2, 15: BENCH FAIL ... span 20 minus 21 is 25 cycles
   seed 2, 30: BENCH FAIL ... span 13 minus 14 is 0 cycles
   seed 3, 3:  BENCH FAIL ... ring frame 21 00, expected 21 04 mask 04
   seed 3, 11: BENCH FAIL ... span 20 minus 21 is 25 cycles
   seed 3, 97: BENCH FAIL ... span 19 minus 17 is 1 cycles

The equivalent and undefined-data survivors (seed 1: 14; seed 2: 9, 12, 97; seed 3: 4, 15) passed it.

Misses of the sum_overflow bit
------------------------------

Status latency. The tile's ``sum_overflow`` run now stores a wrap in each of the ten core cycles of a
ring period. For each, one read takes its data byte one ring cycle after the first ring edge that
follows the store and must return 0, one takes it two cycles after and must return 1, and one takes it
two cycles after with ``CLEAR`` bit 2 held and must return 0. Across the ten phases the second read comes
from 20.5 to 29.5 ns after the store, so the upper end of "two to three ring cycles" is read exactly.
The run header is taken 23 core cycles before the edge that sets the bit (``STATUS_STORE_TILE``), and a
change of that latency fails the first or the second read of some phase.

Held clear. A broken copy in which a wrap under a held clear sets the bit for one core cycle
(``sum_overflow_q <= sum_overflow_event | (~clear_core[2] & sum_overflow_q)``) passed the release 1.4
case and fails the new one once, in the phase that stores the wrap half a cycle before a ring edge.

Reset into the stores. A core reset now follows the run header by 17 to 21 core cycles at the tile
(``STORE_RESET_TILE``) and by 21 to 25 at the engine (``STORE_RESET_ENGINE``), which lets none, one, two,
three and all four of a vector's stores through. A drain reads the four words back each time, from every
tile at the engine, and expects exactly those stored, so a change of the pipeline's latency fails the
run instead of turning the reset into a plain mid-run one. At the engine the reset reaches the tiles at
once because ``core_reset_n`` is ``rst_n`` gated by the core-run flip-flop (``pll_control.sv:141``), so a
change there shows here as well. The release 1.4 sections with their tuned waits of 261 and 263 ns still
follow, unchanged, and the simulator shows them letting one store through at both levels, as before.

.. list-table::
   :header-rows: 1

   * - Broken copy of the RTL
     - ``sum_overflow`` run, release 1.4 case
     - ``sum_overflow`` run, new case
   * - wrap under held clear sets the bit for one core cycle
     - passes
     - 1 error
   * - three stages on the overflow crossing
     - 1 error
     - 11 errors
   * - one stage on the overflow crossing
     - 1 error
     - 11 errors
   * - ``writing_q`` left out of the wrap qualifier
     - 2 errors
     - 4 errors
   * - the same copy at the engine
     - 8 errors
     - 24 errors

The latency and held-clear reads run at the tile only, where the ring node is the same RTL as in each
of the engine's tiles. At the engine a read passes the ring head and the stages of the tiles before it,
whose timing the waits would have to take in, and that sweep was not written. The engine's reads still
come 60 ns after a fence.

Checks
------

.. code-block:: text

   make model-test: 66 passed
   make sim-tile: 12 passed, 0 failed (sum_overflow 2.51 s)
   make sim-engine: 12 passed, 0 failed (sum_overflow 9.64 s)
   signoff run signoff/tile.toml --only lock,design,bench,coverage: lock 3 of 3, design 14 of 14,
     bench 16 of 16, coverage 100% of 502 lines and 238 branches
   signoff run signoff/engine.toml --only lock,design,bench,coverage: lock 3 of 3, design 14 of 14,
     bench 16 of 16, coverage 100% of 695 lines and 351 branches
   make sim-tile-4state: 12 passed, 0 failed (sum_overflow 0.92 s)
   make sim-engine-4state: 12 passed, 0 failed (sum_overflow 7.34 s)

Open
----

* Tile 2/9 and engine 14 survive, because they change response data only while valid is low. Engine 9
  survives, because it delays a status bit within the interface's latency.
* Sign-off allows twelve runs a bench and both lists are full, so ``mk/sim.mk`` and
  ``designs/*.json`` are unchanged and the new checks run inside ``overhead`` and ``sum_overflow``.
* The dispatch and release spans fix cycles that the interface does not state (one cycle more behind a
  load of the run's own bank, 26 or 27 cycles across the reset). A change of the decoder's scoreboard or
  of the reset path must update them.
* The ten phases of the latency reads come from waits of 1 to 10 ns that start where a core edge meets
  the bench's ring drive point. Verilator and the four-state simulator both passed the run, with the
  same count of cycles in which the command port held off (268,418). A simulator that orders that shared
  edge the other way shifts every phase by one cycle, which keeps the ten.
* The latency and held-clear reads exist at the tile only. The engine's reset sweep depends on the
  reset reaching the tiles combinationally (``pll_control.sv:141``), and a change of that path must
  measure ``STORE_RESET_ENGINE`` again.
* Sign-off's ``gatesim``, which repeats every run on the netlists, was not run on the changed cases,
  because no synthesis or layout was built for this record.
