SRAM clock gates on the tree
============================

Each SRAM of the gated RTL is clocked through the clock gate of its wrapper, which the placement step
puts beside the SRAM's clock pin (plan, section "Power recovery"). Release 1.1 hung each SRAM clock pin
on a buffer of its own, fed from the input net of the nearest free-running leaf buffer, so that the
SRAM was clocked at the level of the registers around it. The first gated build fed each gate the same
way, with the gate standing in for that buffer.

First build
-----------

Commit 9ca754a built both levels and ran sign-off on them. The tile's routed setup was +43.3 ps and
hold +9.4 ps, and the flat check read every SRAM pin among the latest sinks:

.. code-block:: text

   corner  sinks  SRAMs  insertion min  insertion max    skew  latest sink
   ss      25681     32          448.9          534.7    85.7  u_tile2/u_memory.g_bank[1].u_activation.u_ram/clk

   518.5 u_tile0/u_memory.g_bank[0].u_accumulator.u_ram/clk fakeram_256x128
   534.7 u_tile0/u_memory.g_bank[1].u_activation.u_ram/clk fakeram_256x128
   tile0 flops and SRAMs: min 449.3, median 458.8, max 534.7

The SRAM pins came 60 to 76 ps after the median, because the two-drive gate with the SRAM's 25 fF
clock pin takes about a leaf buffer and a half where the old buffer took one. Skew met its 100 ps
limit with 14 ps to spare, against 34.8 ps in release 1.1.

Taps
----

The gate must be fed higher in the tree. Joining the gates' clock inputs straight to upper tree nets,
chosen for the SRAM pin's arrival, brought the SRAM pins within 14 ps of the mean at the tree stage,
but the long wires to the gates loaded those nets, and the link registers under them moved up to
27.5 ps from the mean, against 4.5 ps with the gates at the leaf inputs, where the port budgets
allow 30.

Each gate now has a buffer of its own that stands beside the driver of a tree net and carries the
long wire, so the tree net sees one more pin. The net is chosen among the input nets of the three
nearest leaf buffers and the levels above them, and the buffer among four sizes, so that the SRAM
pin's arrival at SS, with placement parasitics, lies nearest the mean arrival of the registers
(``hang_gate_clocks`` in ``flow/lib/clock.tcl``). The tree stage of commit 8fb668a reported:

.. code-block:: text

   gate clock taps: mean register arrival 300.7 ps on clk_core
   gate clock u_memory.g_bank\[0\].u_activation.u_ram_gate.u_icg from clknet_5_3__f_clk by BUFx8_ASAP7_75t_L, 14 candidates, SRAM pin at 299.8 ps (-0.9 from the mean)
   gate clock u_memory.g_bank\[1\].u_activation.u_ram_gate.u_icg from clknet_0_clk by BUFx4_ASAP7_75t_L, 9 candidates, SRAM pin at 304.2 ps (+3.5 from the mean)
   gate clock u_memory.g_bank\[1\].u_weight.u_ram_gate.u_icg from clknet_4_3__f_clk by BUFx12f_ASAP7_75t_L, 10 candidates, SRAM pin at 313.5 ps (+12.8 from the mean)
   clk_core slow: 5155 sinks, mean 302.5, min 296.0, max 311.4 ps
     398 port registers, offset -2.0 (u_lanes.block_q[3][125]$_DFF_P_/CLK) to +6.0 (u_link.u_command.main_data_q[70]$_DFFE_PP_/CLK) ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, flat at SS
     - Release 1.1
     - Gate at the leaf input
     - Gate on its own buffer
   * - insertion, min to max
     - 424.1 to 459.0 ps
     - 448.9 to 534.7 ps
     - 429.4 to 479.4 ps
   * - SRAM pins
     - in the register spread
     - 518.5 to 534.7 ps
     - 429.4 to 473.7 ps
   * - skew
     - 34.8 ps
     - 85.7 ps
     - 50.0 ps
   * - tile port register offset, tree stage
     - 5.6 ps
     - 4.5 ps
     - 6.0 ps

The last column is the whole run of commit 50cde71 (record "Release 1.2"), timed with sign-off's
parasitics. The latest sinks are now registers behind the wrappers' hold gates, which the tree
builder balances against the free-running branches only coarsely. The earliest are the activation
SRAM pins of bank 1, fed from the tree's root net, which read 30 ps earlier with routed parasitics
than the placement estimate gave. Skew is 15 ps above release 1.1 and 50 ps inside its limit.

The tile's VDD drop rose from 0.37% to 0.456% of its 0.5% share. Its peak lies at
``clkbuf_5_3__f_clk``, whose net feeds two of the gates' buffers, which stand beside it. A tap
buffer placed part of the way toward its gate would spread that current, and was not tried.
