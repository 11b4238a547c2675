Mutant survivors of commit 569d117
==================================

Sign-off's default draws on commit 569d117 (``signoff run signoff/LEVEL.toml --only
design,bench,mutants,coverage -j 3``) leave tile no. 13 and engine no. 10, 15 and 97 (control). These
are the changes that the record "Mutant survivors of release 2.0" lists as tile 14 and engine 9, 14 and
98, under the numbers of this draw. Engine 10, the tile's port gate, is explained there. The other three
were read again against the RTL and the RAM model, each was made by hand in its one instance and
traced at the ports against the design (``make mutant-traces``), and the steps of the arguments that
hold for all inputs were proved on the tile (``make survivor-proofs``). None of them changes a transfer
at any port, and two change no port in any cycle, so no case step can catch them. The RTL, the benches
and the cases are unchanged.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change, as sign-off states it
     - What the ports show
   * - tile 13 (all)
     - ``rtl/common/sram_256x64.sv:51``: ``u_memory.g_bank[0].u_position.hold_q[38]`` stuck at 0
     - nothing, in any cycle
   * - engine 15 (all)
     - ``rtl/common/sram_256x128.sv:40``: ``~we`` stuck at 1, in the logic of
       ``u_tile1.u_memory.g_bank[1].u_accumulator.read_q``
     - ``m_axis_tdata`` while ``m_axis_tvalid`` is low, in the cycle after tile 1's drain header
   * - engine 97 (control)
     - ``rtl/tile/writeback.sv:71``: ``u_tile0.u_lanes.g_lane[0].u_lane.rst_n`` stuck at 1 in ``if
       (!rst_n)``, in the logic of ``u_tile0.u_writeback.read_data_q``
     - nothing, in any cycle

Every SRAM wrapper drives ``rdata`` from the macro in the cycle after a read (``read_q`` set) and from
its ``hold_q`` otherwise (``sram_256x*.sv:55``). ``hold_q`` loads the macro's output on each edge that
ends a ``read_q`` cycle, and on every edge in reset (``:44`` to ``:53``). The RAM model reads before it
writes (``sim/models/fakeram_256x*.sv:14`` to ``:18``) and drives an unknown word after a clock without
``ce`` (``:20``).

Tile 13: a bit of position bank 0's held word
---------------------------------------------

The mutant changes ``position_rdata0`` only in cycles where the wrapper's ``read_q`` is 0. That word has
two loads (``tile.sv:283`` and ``:326``).

1. The skip controller takes the mask word into ``mask_q`` in ``MASK_CAPTURE`` alone
   (``skip_controller.sv:256`` to ``:258``). That state always follows ``MASK_READ`` (``:182`` to
   ``:184``), or the unit reset sends both to ``IDLE``. In ``MASK_READ`` ``position_read`` is 1
   (``:352``), and ``own_position`` names the run's bank from the dispatch edge on (``:176`` and
   ``:177``), so that bank sees ``ce`` with ``we`` at 0 (``tile_memory.sv:58`` and ``:78`` to ``:80``).
   ``wp_bank_q``, which selects the mask word (``skip_controller.sv:139``), is loaded on the same edge
   and selects the same bank. ``read_q`` is therefore 1 in ``MASK_CAPTURE``.
2. The lane array loads ``position_q`` through ``u_step_gate`` (``lane_array.sv:94`` to ``:104``).
   Out of reset its enable is ``valid_q[1] & ~zero_q[1]``, the cycle after an issue whose
   ``step_zero`` (``empty_q``) was 0 (``:46`` to ``:57``, ``skip_controller.sv:357`` and ``:360``).
   That issue read the position bank (``position_read = ... | (issue & ~empty_q)``, ``:352``) of
   ``wp_bank_q``, which ``weight_bank_q`` selects one cycle later (``:362``, ``lane_array.sv:59``).
   ``read_q`` is therefore 1 here too.
3. In reset the step gate is open (``~rst_n`` in its enable), so ``position_q`` takes the held word,
   and the lanes' operand and product gates are open as well (``lane.sv:42`` and ``:55``). ``valid_q``
   is cleared by the reset, so no step is in flight afterwards. A lane adds ``product_q`` only at
   ``valid_q[4]`` and only where ``product_zero_q`` is 0 (``lane.sv:65`` to ``:72``). That flag is the
   step's own ``operand_zero`` of two cycles before (``:32`` to ``:37``), and where it is 0 the same
   step has loaded ``activation_q`` at ``valid_q[2]`` and ``product_q`` at ``valid_q[3]`` (``:40`` to
   ``:62``), from the ``position_q`` of item 2.

The held word of position bank 0 therefore never reaches a register whose value is used, and a stuck
bit of it changes no port in any cycle. Sign-off's proof did not decide it, so it stays counted as a
survivor.

Engine 15: the read flag of tile 1's accumulator bank 1
-------------------------------------------------------

With the mutant, ``read_q`` loads ``ce`` alone, so a write also sets it for one cycle. In that cycle
``rdata`` is the macro's output, which for a write is the word's contents before the write, and
``hold_q`` takes that word. ``rdata`` then differs from the design's from the cycle after the write up
to the next read of the bank, whose ``read_q`` cycle sets both alike. The bank is written only by the
writeback's stores (``tile_memory.sv:61``, ``writeback.sv:211`` and ``:212``). ``accumulator_rdata1``
has two loads in the tile.

1. The writeback's ``old_q`` (``writeback.sv:162`` to ``:177``). For a read it loads at the end of the
   cycle in which ``read_data_q`` is high, which is that read's own ``read_q`` cycle, so it takes the
   macro's word in the design and the mutant alike. A read and a store never share a cycle, because
   ``store_q`` is high only while ``pending_q`` is set and a read issues only while it is clear
   (``:65``). ``old_q`` also shifts in the four writes of an accumulating vector, which is where the
   changed words enter. They reach ``old_q[0]``, the only word that is added (``:179`` to ``:184``, used
   at ``:189`` and ``:199``), only after four more shifts. The next accumulating vector makes those
   shifts with its four reads before its last step, because the skip controller holds that step until
   ``old_ready`` (``skip_controller.sv:157`` and ``:158``), which rises on the fourth read's data and
   falls at every last step (``writeback.sv:109`` to ``:113``). The changed words are therefore never
   added.
2. The drain's ``response_data`` (``tile_drain.sv:110``). A data beat is valid only after the drain's
   own read (``data_valid_q``, ``:72`` to ``:78`` and ``:109``), and the drain owns the bank from
   ``HEADER`` until it returns to ``IDLE`` (``:62`` and ``:86``), while the bank's ``ce`` and ``we``
   come from the drain alone (``tile_memory.sv:60`` and ``:61``). No write falls between the read and
   its beat, stalled or not, so every valid beat is the same. In the first ``DATA`` cycle,
   ``data_valid_q`` is 0 and ``response_data`` is the held word, which with the mutant is the old
   contents of the last stored word.

That invalid cycle passes to the port. Each skid buffer loads its data registers whenever the main
register is free, valid or not (``skid_buffer.sv:44`` to ``:56``), and sets its valid flags only on an
accepted beat (``:22`` to ``:35``). This holds for the tile link (``tile_link.sv:52`` to ``:69``), the
spine's link branch and the result collector's output buffer (``result_collector.sv:116`` to ``:129``).
The word therefore shows at ``m_axis_tdata`` for one cycle with ``m_axis_tvalid`` low, between tile 1's
drain header and its first data word, and never as a transfer.

The interface defines data only at a transfer (section "Tile ports"), and the locked benches compare
data only there (``tile_tb.sv:146`` to ``:157``, ``engine_tb.sv:184`` to ``:195``). A case step can
only add transfers, so none can catch this mutant, and a check on that cycle would test an output that
the interface leaves open.

Engine 97: the read-data flag of tile 0's writeback without its reset
---------------------------------------------------------------------

With the mutant, ``read_data_q`` loads ``read_issue`` also in reset (``writeback.sv:76`` and ``:106``).

1. ``read_issue`` is ``read_request_q & ~pending_q`` (``:65``), and the first reset edge clears both
   (``:72`` and ``:75``). ``read_data_q`` differs from the design's only after that edge, and only where
   an accumulating vector was reading its old sums just before it.
2. The unit reset is ``unit_rst_n``, a registered copy of the synchronizer output (``tile.sv:143`` to
   ``:160``). It spans at least two edges in the functional mode, so the differing cycle lies inside
   the reset. In ``test_mode`` the synchronizer is bypassed (``reset_sync.sv:27`` to ``:33``) and a
   short pulse can give a single reset edge, which puts that cycle just after the reset.
3. ``read_data_q`` has three loads. Its own next value is ``read_issue``, 0 after the first edge.
   ``old_ready_q`` needs ``read_final_q`` as well (``:111``), which the same edge cleared. The third is
   ``u_old_gate`` (``:164``), so the only effect is one more shift of ``old_q`` on the next edge.
4. ``old_q`` has no reset and is read only through ``old_q[0]`` in an accumulating vector's writes
   (``:179`` to ``:199``). As for engine 15, those writes start only after ``old_ready``, which the reset
   cleared and which rises only when the vector's four reads have shifted four new words through all of
   ``old_q``. The extra shift is gone before ``old_q[0]`` is used.

No output changes in any cycle.

Traces
------

``tests/mutant_traces.py`` (``make mutant-traces``) copies ``rtl/``, ``tb/`` and ``sim/`` into a scratch
folder under ``build/``. There it makes each mutant by hand in its one instance, chosen by a define of
the build, adds a port trace at every edge of the core and ring clocks to the copied benches, and adds
counters of the cases that the arguments rest on to the copied tile. It runs every run of the design and
of sign-off's extra bench, and at the engine also the two cases of ``tests/engine_mutant_probe.py``
(``hold`` rewrites and drains tile 1's bank 1 at several ready rates, ``rst98`` applies a core reset 0
to 39 ns after the header of an accumulating run on tile 0). It fails when a run fails, or when a
mutant's trace differs from the design's anywhere but in data with valid low. It passes:

.. code-block:: text

   tile_13   test_directed                            pass, 0 traced edges differ, 0 of them in more than data with valid low
             PROBE tile 1: cycles with bit 38 of the held word at 1 5490
             PROBE tile 1: bank 0 position loads 696, of them from the held word 0; mask captures from the held word 0
   tile_13   test_sum_overflow                        pass, 0 traced edges differ, 0 of them in more than data with valid low
             PROBE tile 1: cycles with bit 38 of the held word at 1 0
             PROBE tile 1: bank 0 position loads 266512, of them from the held word 0; mask captures from the held word 0
   engine_15 test_reset_core_seed_3_gap_20_ready_70   pass, 1 traced edges differ, 0 of them in more than data with valid low
   engine_15 test_hold                                pass, 2 traced edges differ, 0 of them in more than data with valid low
   engine_97 test_rst98                               pass, 0 traced edges differ, 0 of them in more than data with valid low
             PROBE tile 0: reset edges during an old-sum read 8
   MUTANT TRACES PASS

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs
     - Runs passed
     - Traced edges that differ
     - Of them, in more than data with valid low
   * - tile 13
     - 12
     - 12
     - 0
     - 0
   * - engine 15
     - 17
     - 17
     - 4 (three cycles, one each in ``reset_core``, ``reset_run`` and ``hold``)
     - 0
   * - engine 97
     - 17
     - 17
     - 0
     - 0

At the tile, bit 38 of the held word, which the mutant holds at 0, was 1 in 5,490 cycles of
``directed`` and 4,298 of ``stall``, and in none of ``random_2`` and ``sum_overflow``. Position bank 0
was never taken from the held word, against 266,512 loads in ``sum_overflow`` and 2,048 in
``workload``. At the engine, each cycle in which engine 15 differs is the cycle after one of tile 1's
drain headers. In ``hold`` it starts at 1,888.3 ns, and the ring edge at 1,888.5 ns falls in the same
cycle:

.. code-block:: text

   engine_design/test_hold.trace:  1888300 1 1 0 0 0000590fffffabb4ffff8b43ffffad35 1 0 00 0000
   engine_15/test_hold.trace:      1888300 1 1 0 0 000001a5ffffab46ffffe7f3ffff94fd 1 0 00 0000
   fields: time (ps), axis_rst_n, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, ring_in_ready,
           ring_out_valid, ring_out_data, scan_out

No run of the design's lists resets tile 0 during an old-sum read, so engine 97 is exercised only by
``rst98``, where 8 of the 40 resets fall there. A copy of the script in which the tile mutant instead
clears bit 38 of the macro's word, a change the reads see, failed 8 of the 12 tile runs and reported
differences outside data with valid low in the same 8.

Proofs
------

``tests/survivor_proofs.py`` (``make survivor-proofs``) copies ``rtl/`` to a scratch folder, brings the
flags below out to the tile, and proves four assertions on the tile with SymbiYosys, checked on every
edge out of reset from the first unit reset on, for any inputs and any macro output. The first three
are proved by ``abc pdr`` with the clock gates passing the clock, which changes only data registers,
whose words come from the free macro outputs, and the writeback's store registers, which load only
while their gate is open. The lanes' assertion needs the gates, because its flag registers sit behind
them, so it runs with the gate model and ``multiclock on``. The design's own assertions, which hold
only from reset, are left out.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Survivor, step
     - Design
     - With engine 97's lost reset
   * - in ``MASK_CAPTURE``, the position wrapper that ``wp_bank_q`` selects has ``read_q`` set
     - tile 13, item 1
     - proved
     - proved
   * - where ``valid_q[1] & ~zero_q[1]`` loads ``position_q``, the wrapper that ``weight_bank_q``
       selects has ``read_q`` set
     - tile 13, item 2
     - proved
     - proved
   * - in each accumulating write (``writing_q & write_accumulate_q``), ``old_q[0]`` holds a word that a
       read of the current sequence took from the macro
     - engine 97, item 4, and engine 15, item 1
     - proved
     - proved
   * - where a lane adds its product (``accumulate`` with ``product_zero_q`` low), the product and
       the operand, position, weight and block registers behind it were loaded out of reset
     - tile 13, item 3
     - proved
     - not run

The third uses a shadow flag for each word of ``old_q``. It shifts with ``old_q`` on the gate's enable,
takes 1 for a word loaded on ``read_data_q`` while the selected accumulator wrapper has ``read_q`` set,
and is cleared for the other three words on the data edge of a sequence's first read. With the mutant,
the extra shift after a reset edge loads a flag of 0, because the wrapper's ``read_q`` was reset. Engine
15 leaves the shifts as they are, and a word loaded on ``read_data_q`` is the macro's word with it too,
so the proof on the design covers its item 1. Three faults must fail, and all do: the position
assertion with the other bank's flag, a skip controller whose last step no longer waits for
``old_ready``, and a lane whose ``product_zero_q`` is held at 0 (counterexamples of 11, 16 and 27 steps
in the recorded run, the last found by bounded model checking to depth 40).

.. code-block:: text

   design: proved
   mutant_97: proved
   lanes: proved
   fault position: counterexample found
   fault old_ready: counterexample found
   fault product_zero: counterexample found
   SURVIVOR PROOFS PASS

The whole target took 85 s. The step from engine 97's item 4 to equal outputs, and the passage of
engine 15's invalid cycle to the port, rest on the argument and the traces alone.

Sign-off
--------

From the runs on commit 569d117, the mutant lines of each log and the two items of ``report.json``:

.. code-block:: text

   tile
   PASS  mutants      2 of 2 items passed, 94 s
           note: survivor 13 (all): rtl/common/sram_256x64.sv:51: u_memory.g_bank[0].u_position.hold_q[38] stuck at 0 (Yosys's $dff, pin Q, bit 38 of 64)
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

   engine
   PASS  mutants      2 of 2 items passed, 520 s
           note: survivor 10 (all): rtl/tile/tile.sv:163: u_tile1.core_rst_n stuck at 1 in 'core_rst_n & unit_rst_n', in the logic of u_tile1.u_link.port_rst_n
           note: survivor 15 (all): rtl/common/sram_256x128.sv:40: '~we' stuck at 1, in the logic of u_tile1.u_memory.g_bank[1].u_accumulator.read_q
           note: survivor 97 (control): rtl/tile/writeback.sv:71: u_tile0.u_lanes.g_lane[0].u_lane.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_tile0.u_writeback.read_data_q
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The same draws were run again on commit d26402a, which adds only the trace script, with the same
verdicts and survivors. Sign-off's figure ``rtl_simulation_s`` gives the simulation time of all runs of
a level:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Bench check
     - 569d117
     - d26402a
   * - tile
     - 12
     - 16 of 16 items passed
     - 1.62 s
     - 1.80 s
   * - engine
     - 15, with the extra bench
     - 16 of 16 items passed
     - 9.01 s
     - 7.87 s

No case changed between the two. The figures are wall-clock times on a shared machine. Design
and coverage passed at both levels (coverage 4 of 4 items, lines and branches 100%).

Open
----

* Tile 13 and engine 97 are equivalent by the argument above. The proofs cover its main steps, but
  equal outputs of the design and either mutant are not proved. The equivalence checker was tried on
  both at the tile, with the tile's synthesized netlist of commit 569d117 as the candidate and a copy of
  the RTL with the mutant's edit of ``tests/mutant_traces.py`` as the reference, ``scan_en`` at 0 and
  the job otherwise that of ``tools/equiv.sh``. With free registers (mode replace) both ended
  inconclusive, exit status 2, because the checker found no relation between the registers and asked
  for the reset. With both resets held for six ticks (mode reset) neither had a verdict after 30 minutes,
  when the runs were stopped. Neither result counts as a proof.
* Engine 15 stays a survivor unless the interface defines ``m_axis_tdata`` while ``m_axis_tvalid`` is
  low.
* The traces use the simulator's default start, without a random reset. Sign-off's own mutant runs
  start from a random state (``+verilator+rand+reset+1``) and let all three survive too.
* The mutants were made by hand in the source, not in sign-off's netlist. Engine 15's ``read_q`` is
  ``ce & 1`` in both, and tile 13 stands at the register's output in both.
