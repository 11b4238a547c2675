Mutant survivors of release 1.2
===============================

The whole sign-off run of release 1.2 (record "Release 1.2") drew its mutants from the gated RTL. The
tile caught 29 of 30 over all modules and 20 of 20 in control logic, and the engine 28 of 30 and 19 of
20, above the bars of 85% and 70%. Four mutants survive. None can be told apart at the ports within
what the interface defines, so no bench run was added for them and the RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Level and survivor
     - Change, as sign-off reports it
     - Verdict
   * - tile 14 (all)
     - ``rtl/common/sram_256x64.sv:51``: ``u_memory.g_bank[0].u_position.hold_q[38]`` stuck at 0
     - the position banks' held word is never used, see below
   * - engine 14 (all)
     - ``rtl/common/sram_256x128.sv:40``: ``~we`` stuck at 1 in ``read_q <= ce & ~we``, in
       ``u_tile1.u_memory.g_bank[1].u_accumulator``
     - as in release 1.1 (record "Engine mutant survivors"): shows only in ``m_axis_tdata`` while
       ``m_axis_tvalid`` is low
   * - engine 98 (control)
     - ``rtl/tile/writeback.sv:68``: the unit reset stuck at 1 in ``if (!rst_n)``, in the logic of
       ``u_tile0.u_writeback.read_data_q``
     - as in release 1.1: ``read_data_q`` alone loses its reset, and no output changes in any cycle
   * - engine 9 (all)
     - ``rtl/tile/tile.sv:162``: ``core_rst_n`` stuck at 1 in ``core_rst_n & unit_rst_n``, in tile 1's
       port gate
     - as in release 1.1: caught by the tile bench, and at the engine only the ``core_reset`` status
       bit rises up to one core cycle later

The engine's three survivors are the mutants of release 1.1 at their new line numbers. Sign-off now
names the reset net of survivor 98 by another of its loads (``u_tile0.u_lanes.g_lane[0].u_lane.rst_n``),
but the change is the same: only the reset term of ``read_data_q`` is cut. The wrapper that survivor
14 sits in now loads its hold register through its own clock gate, opened by the registered read flag
or the unit reset, so the register still loads exactly in the cycles after a read, and the argument of
release 1.1 holds unchanged.

Tile survivor 14: a bit of a position bank's held word
------------------------------------------------------

Each SRAM wrapper passes the macro's output in the cycle after a read (``read_q`` set) and its
``hold_q`` otherwise. Two units read the position banks, and both take the read data only in the cycle
after a read. The skip controller loads ``mask_q`` in ``MASK_CAPTURE``, which always follows the
position read of ``MASK_READ``. The lane array loads ``position_q`` behind ``u_step_gate``, which is
open only when a non-empty step is at the read data (``valid_q[1] & ~zero_q[1]``), and every non-empty
step reads the position bank in the cycle before (``position_read = ... | (issue & ~empty_q)``).
``hold_q`` of a position bank therefore never reaches a register that is used, and a stuck bit of it
cannot change any port in any cycle. The same holds for the weight banks. The held word matters only
for the activation banks, which are read once a block, and for the accumulator banks.

Sign-off's proof of equivalence works on one cycle, so it cannot set this mutant aside. A bench run
cannot catch it either.

Gate enables seen only in power
-------------------------------

None of the drawn mutants falls in a clock gate's enable. Scratch copies of the RTL, with the change
made by hand and run through every tile run in two and four states, showed two changes that no run
sees: the reset term left out of a lane's operand and product gate enables, and ``valid_q`` of the
lane array without its reset. The first only adds or drops clock edges on operand and product
registers whose value the zero flag masks. The second is masked because no step issues while the unit
reset is asserted, so the five valid bits drain within five cycles of it; a core reset shorter than
that was not tried. Both are listed as weaknesses of the benches. A gate that opens more often than it must only
costs power. A lane that holds its sum or adds a stale product on a zero-weight step, which a gate that
opens too seldom would give, fails 9 of the 11 tile runs, ``zero_first`` among them.
