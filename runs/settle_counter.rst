Settle counter
==============

At 1.0 GHz a core reset leaves the PLL divider at 10, so the loop never moves under a running core. The
1.2 GHz grade boots at divider 10 and reaches divider 12 by an apply, so ``rst_n`` now returns the drive
registers to divider 10 while the core may be running. Review finding 25 reads two failures into this
from the plan: a short core reset at divider 12 that lets the core out two core cycles after ``rst_n``
rises, on a clock that is still moving, and a ring reset during the boot apply that returns the
sequencer to idle with divider 12 already driven and ``lock`` not yet up.

Release 1.4's RTL
-----------------

The three new engine cases were first run on release 1.4's ``pll_control.sv`` with the rest of the
sources of this branch, on the locked testbench and on a copy of it with monitors on the PLL control
ports (not committed). Neither failure occurs there. ``rst_n`` clears the core-run flip-flop
asynchronously, and the apply sequence's state machine is reset by the synchronized ``rst_n`` alone,
so a ring reset never reaches it. Events from the monitor in ``speed_reset_core``, times in ns:

.. code-block:: text

   3456.281 rst_n 0    core_reset_n 0   axis_rst_n 0
   3458.300 pins 10 0  (drive registers back to divider 10 on the first ring edge)
   3459.617 rst_n 1    (four core cycles of 833 ps)
   3465.000 lock 0
   4465.000 lock 1
   4808.300 core_reset_n 1  (ring edge 35 after lock)
   4810.500 axis_rst_n 1, period 1000 ps
   4811.500 beat 00f4 taken  (the fence offered through the reset, in the first cycle)

In ``speed_reset_ring`` the ring reset falls 32.5 ns after the copy to divider 12. The status read
that follows it returns ``0x0c`` (``apply_busy`` and ``core_reset`` set), and the core is released on
ring edge 35 after ``lock`` rises, at 834 ps. The probe traces of all fifteen engine runs are the same,
event for event, on release 1.4's block and on the new one.

Change
------

PLL control now holds the core reset with one settle counter. It is reset by ``rst_n`` alone, like the
drive registers, restarts at the copy slot of every apply, counts 8 ring cycles, waits for the
synchronized ``lock`` and counts 32 cycles with it high, and the core reset is released when it runs
out. The apply sequence keeps only the four cycles up to the copy. The counter replaces the
``Settle``, ``WaitLock``, ``Count`` and ``Running`` states, with their cycle timing unchanged, so every
release of release 1.4 is kept. The equivalence checker compared the synthesized new block with release
1.4's RTL, from two ring cycles with ``rst_n``, its synchronized copy and the ring reset low and with
registers not paired, and found them equivalent. A copy whose count was one cycle shorter was found
different. Synthesized alone at SS, the block has 95 cells and 21 flip-flops, against 101 and 20. ``core_run_q``, the synchronizers and the drive registers keep their names, so the
sign-off crossing entries and the constraints are unchanged. The specification, section "PLL control",
gives the release for each cause, and the engine model steps the same counter ring edge by ring edge.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``speed_workload``
     - boot at divider 10, apply to divider 12 with a status read inside the count after ``lock``,
       ``axis_clk`` checked at 833 ps on release, then the sustained workload
   * - ``speed_reset_core``
     - the same boot, then ``rst_n`` low for four core cycles during a run, a fence offered from the first
       cycle after release and held at the output for 2 us, which measures the period in cycles (1,980 to
       2,024 allowed at 1.0 ns)
   * - ``speed_reset_ring``
     - ring reset 32.5 ns after the copy to divider 12, a status read after it that must find the
       apply busy, the status read inside the count, ``axis_clk`` checked at 833 ps and a run offered
       from the first cycle after release

The bench's own period check runs only at a restart, which waits for a reset that the core reset
operation has already ended, so the core reset case measures its period with the held fence.

To show that the cases can fail, three faults were put into copies of the new block and every engine
run was made on each with the locked testbench.

.. list-table::
   :header-rows: 1

   * - Block
     - Existing 12 runs
     - ``speed_workload``
     - ``speed_reset_core``
     - ``speed_reset_ring``
   * - release 1.4
     - pass
     - pass
     - pass (2,001 cycles)
     - pass
   * - settle counter
     - pass
     - pass
     - pass (2,001 cycles)
     - pass
   * - ``rst_n`` leaves the core-run flip-flop set
     - pass
     - pass
     - fail, watchdog after 600 us with 37 responses
     - pass
   * - ring reset ends the apply and loads the last count
     - pass
     - pass
     - pass
     - fail, ``ring frame 00 04, expected 00 0c mask 0f``
   * - count after ``lock`` left out
     - pass
     - fail, ``ring frame 00 01, expected 00 0d mask 0f``
     - fail, as ``speed_workload``
     - fail, as ``speed_workload``

With ``rst_n`` leaving the core-run flip-flop set, the core leaves reset 2.3 ns after ``rst_n`` rises,
takes the fence at 3462.7 ns, and is reset again by the fall of ``lock`` at 3465.0 ns, so the fence's
response never comes. This is the first failure of the finding, and no run of release 1.4 catches it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make model-test``
     - 81 passed, 15 of them new for the settle counter
   * - ``make sim-engine``, ``make sim-tile``
     - 15 of 15 and 12 of 12 pass; lane utilization 97.76% in ``workload`` and ``speed_workload``
   * - ``make sim-engine-4state``, ``make sim-tile-4state``, ``make xcheck``
     - 15 of 15, 12 of 12, FOUR STATE PASS
   * - sign-off lock, design, bench (engine)
     - pass, 12 runs
   * - engine synthesis, with the tile views of the build that gave the previous netlist digest
     - 15,590 cells and 5,101 flip-flops (15,546 and 5,100 before), netlist digest rewritten
   * - sign-off coverage (engine)
     - 100% of lines and branches
   * - sign-off mutants (engine)
     - 28 of 30 over all modules, 19 of 20 in control logic, as in release 1.4; the survivors are the
       three of record "Engine mutant survivors" (tile 1's port gate, the accumulator wrapper's read
       flag, the writeback's ``read_data_q`` reset), and the one mutant drawn in PLL control is caught

Not checked
-----------

Sign-off's bench check takes at most twelve runs and the engine's list is full, so the three runs are
listed as an extra bench in ``signoff/engine.toml``. They run in ``make sim-engine`` and count in
coverage and mutants, but not in the bench check and not at a release. A fault that skipped the count
after ``lock`` only after a core reset would pass, because the status read that catches a missing count
sits in the apply cases alone. The simulation model drops ``lock`` within one ``clk_ref`` period of a new
divider, and a loop whose lock detector falls later than the 8-cycle settle was not simulated. Gate-level
simulation and layout were not run for this change.
