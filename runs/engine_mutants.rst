Engine mutant survivors
=======================

The engine's whole sign-off run (record "Engine sign-off") caught 28 of 30 mutants over all modules
and 19 of 20 in control logic. Three survive. Each is read here against the RTL, together with the
directed runs that were aimed at it. None of the three can be told apart at the engine's ports within
what the specification defines, so no bench run was added, the RTL is unchanged, and all three stay
counted as survivors.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change, as sign-off reports it
     - Verdict
   * - 14 (all)
     - ``rtl/common/sram_256x128.sv:29``: ``~we`` stuck at 1 in ``read_q <= ce & ~we``, only in
       ``u_tile1.u_memory.g_bank[1].u_accumulator``
     - shows only in ``m_axis_tdata`` while ``m_axis_tvalid`` is low, where the interface gives the
       data no meaning
   * - 98 (control)
     - ``rtl/tile/writeback.sv:68``: ``rst_n`` stuck at 1 in ``if (!rst_n)``, in the logic of
       ``u_tile0.u_writeback.read_data_q`` (``read_data_q`` alone loses its reset)
     - changes no engine output in any cycle
   * - 9 (all)
     - ``rtl/tile/tile.sv:161``: ``core_rst_n`` stuck at 1 in ``core_rst_n & unit_rst_n``, in
       ``u_tile1``'s port gate
     - caught by the tile bench; at the engine the only difference is a later ``core_reset`` status
       bit, by at most one core cycle (see below)

In ``mutated.v`` the two main mutants are ``_06464_ = ~we | on[14]``, which feeds only the ``read_q``
flip-flop of that one wrapper, and ``read_data_q <= (unit_rst_n | on[98]) & read_issue`` in tile 0.

Survivor 14: the accumulator wrapper's read flag
------------------------------------------------

The wrapper's ``read_q`` is set in the cycle after a read (``ce & ~we``). While it is set, ``rdata`` is
the macro's output. Otherwise ``rdata`` is ``hold_q``, which is loaded with the macro's output in every
cycle where ``read_q`` is set. With the mutant, a write (``ce & we``) also sets ``read_q``. The fakeram
reads before it writes, so in the cycle after a write ``rdata`` is the *old* contents of the written
word, and ``hold_q`` takes that word. The wrapper differs from the design from that cycle until the next
real read of the bank, and at no other time.

Only the writeback writes the accumulator bank (``accumulator_we = ~drain_own & writeback_we & ...``).
Two units use ``accumulator_rdata1`` of tile 1:

* The writeback's ``old_q`` shift register. In a read it loads ``rdata`` in the cycle marked by
  ``read_data_q``, which is exactly the ``read_q`` cycle of that read, because reads
  (``read_issue = read_request_q & ~pending_q``) and stores (``store_q``, only while ``pending_q``)
  never share a cycle. ``old_q`` also shifts during an accumulating vector's four writes, and the words
  that it then takes in from ``rdata`` (the ones that the mutant changes) are never added: the next
  accumulating vector shifts in four new reads before its last step. The skip controller holds that step
  until ``old_ready``, which rises only on the fourth read's data and falls at every last step.
* The drain. A data beat is valid only after the drain's own read (``data_valid_q`` is set by
  ``read``), and the drain owns the bank from ``HEADER`` to ``FLUSH``, so no write reaches the bank
  between that read and the beat. A stalled beat is ``hold_q``, which was loaded by that read. This is
  the "held word while the bank is stalled" case, and the mutant leaves it unchanged because the bank
  is not written while it is stalled.

The difference reaches the engine's ports in one place only. In the first ``DATA`` cycle of a drain of
bank 1 (``data_valid_q`` low, read not yet returned), ``response_data`` is ``hold_q``. The skid buffers
of the tile link, the spine's response branch and the result collector load their data registers
whenever they are free, whether or not the beat is valid. This bubble therefore comes out at
``m_axis_tdata`` with ``m_axis_tvalid`` low, between the tile's drain header and its first data word.
The interface defines a transfer only where valid and ready are both high, and it says nothing about
``m_axis_tdata`` otherwise. A bench check on that cycle would test an accident of the implementation,
not the specification. The data registers take a flag only from a valid beat (``skid_valid_q`` and
``main_valid_q`` are set only by ``accept``), so the stale word can never become a taken beat.

Survivor 98: the writeback's read-data flag without its reset
--------------------------------------------------------------

With the mutant, ``read_data_q <= read_issue`` also during reset. At the first reset edge, ``read_issue``
still comes from the state before the reset, and that edge clears ``read_request_q`` and ``pending_q``.
From the second reset edge on, ``read_issue`` is therefore 0. The unit reset is a registered copy of the
synchronizer output and lasts at least two edges. If the reset falls while an accumulating run reads
old sums, ``read_data_q`` therefore stays 1 for exactly one edge longer than in the design, all of it
inside the reset. Of the logic that ``read_data_q`` drives, ``old_ready_q`` and ``read_final_q`` are held
by the reset, and ``accumulator`` pins do not depend on it. What remains is the ``u_old_gate`` enable:
``old_q`` shifts once more. ``old_q`` has no reset and is not read until an accumulating vector's writes.
As above, four new reads (gated by ``old_ready``, which the reset clears) replace all four words first.
No output can change in any cycle.

Survivor 9: the tile's port gate (not simulated)
------------------------------------------------

With the mutant, tile 1's ``port_rst_n`` is ``unit_rst_n``. It falls at the first core edge E after the
reset is asserted, instead of at once, and it rises at the same time as in the design. At the engine,
the spine's link branches are reset by ``core_unit_rst_n``, which is also a registered copy of the same
core reset. Up to E they may still offer or take a beat, so with the mutant one command beat and one
response beat *can* move across tile 1's link at E (the first version of the record "Engine sign-off" said that
no transfer can happen). From E on, both sides are in synchronous reset and every valid flag
is cleared. ``s_axis_tready`` and ``m_axis_tvalid`` are gated by ``core_port_rst_n``, which falls at
once, and the decoder is already in reset, so nothing reaches a port or an SRAM. The other load of
``port_rst_n`` is the ring node's ``core_reset`` status bit (tile ``STATUS`` bit 3). It rises up to one
core cycle later: 1 ns with the PLL, 10 ns in bypass. The interface allows two to three ring cycles for
that bit, a window one ring cycle wide. A read could catch the mutant only if ``rst_n`` fell inside a
sub-cycle window before a ``ring_clk`` edge and the data byte passed tile 1 in the one ring cycle where
the two differ. That check would sit on the edge of the specification's tolerance and was not written.

Evidence
--------

Each mutation was applied by hand, for the one instance only, to a scratch copy of ``rtl/``, ``tb/``,
``sim/``, ``tests/``, ``mk/`` and ``tools/`` under ``/tmp/mutwork/{clean,m14,m98}``.

* m14: ``sram_256x128_m14`` is a copy of the wrapper with
  ``read_q <= ce & (mut_en ? 1'b1 : ~we)``. ``tile_memory`` uses it for ``u_accumulator`` with
  ``mut_en = tile's tile_id == 1 && bank == 1``.
* m98: ``writeback``'s reset branch has ``read_data_q <= mut_en ? read_issue : 1'b0``, with
  ``mut_en = tile_id == 0``.

Each copy was built with ``mk/sim.mk``'s ``ENGINE_FILES`` and ``VERILATOR_BENCH``
(``verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 --top-module
engine_tb``). The scratch bench alone has a ``+probe`` monitor that prints ``m_axis`` on every
``axis_clk`` edge. In m98 it also reports a reset edge where the mutant's ``read_data_q`` differs from
the design's.

The ten engine runs (``tests/run_bench.sh logs 10.0 obj/Vengine_tb -- $ENGINE_RUNS``) pass on all three
copies, as sign-off found:

.. code-block:: text

   clean: 10 passed, 0 failed
   m14:   10 passed, 0 failed
   m98:   10 passed, 0 failed

Two probe cases were aimed at the mutants. They come from ``tests/engine_mutant_probe.py --out
/tmp/mutwork/gen2``, using the project's model for the expected responses:

* ``engine_hold``: tile 1, bank 1 is rewritten and drained at once, at 100%, 50% and 30%
  ``m_axis_tready``, with replacing and accumulating runs.
* ``engine_rst98``: tile 0 takes a core reset 0 to 39 ns after an accumulating run's header, then
  refills and drains.

.. code-block:: text

   ./obj/Vengine_tb +test=hold  +probe +period_ns=10      (in clean, m14, m98)
   ./obj/Vengine_tb +test=rst98 +probe +period_ns=10

   clean test=hold: BENCH PASS, 77 beats taken      clean test=rst98: BENCH PASS, 361 beats taken
   m14   test=hold: BENCH PASS, 77 beats taken      m14   test=rst98: BENCH PASS, 361 beats taken
   m98   test=hold: BENCH PASS, 77 beats taken      m98   test=rst98: BENCH PASS, 361 beats taken

   clean vs m14, test=hold:  cycles differing 1, taken beats differing 0
   clean vs m98, test=rst98: cycles differing 0, taken beats differing 0
   m98 probe: 8 resets with read_data_q high at a second edge in reset (clean: 0)

   the one m14 difference, the cycle after tile 1's drain header:
   < P 873 v0 r1 l0 0000590fffffabb4ffff8b43ffffad35
   > P 873 v0 r1 l0 000001a5ffffab46ffffe7f3ffff94fd

Sign-off's own mutated netlist agrees. Its bench binary
(``build/signoff/engine/mutants/bench0/obj/bench``, with ``+signoff_mutant=14``, ``98`` or ``150``
for none) passed both probe cases under ``+verilator+rand+reset+0``, ``1`` and ``2``.

``signoff run signoff/engine.toml --only mutants`` was not run again. The bench is unchanged, so it
would repeat the recorded 28 of 30 and 19 of 20.
