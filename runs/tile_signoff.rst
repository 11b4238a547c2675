Tile routing and sign-off
=========================

The tile is routed on M2 to M6 with pin access on M1, clock nets on M5 and M6 under the tree's
non-default rule on its upper levels. Decap and filler cells go in after global routing and before
detailed routing. The routing stage and the ECO stage time the layout on extracted wires at SS and FF,
and the ECO stage writes the final database, DEF and GDS. Global routing left 2 to 4 gcells one track
over the adjusted capacity (0.25 of every layer held back), with free tracks on all of them, and detailed
routing ended with no violation in every run below.

First run
---------

The first whole sign-off run failed five checks:

.. code-block:: text

   FAIL  parasitics   fail SS: 4 of 28108 loaded nets have no or partial parasitics: _00010_, _03948_, net2762, net2764
   FAIL  electrical   fail slew/func/SS: 47 pins over; worst u_writeback.hold_q[0][113]$_DFF_P_/SE 0.4527 ns (at most 0.32)
   ERROR power        the parasitics do not fit the layout (instance scan_out_buffer_21_scan_out\[2\]:A not found)
   FAIL  crossings    36 crossings with no [[crossing]] entry
   ERROR record       runs/signoff.csv has no row for tile

The four nets without parasitics, and the power and drop errors, all touch the buffers that scan
stitching puts on the scan outputs. Their names held the port's brackets, which the parasitics file
reads as a bus index. The buffers are now named without brackets (``scan_out_2_buffer``).

The slew misses sit on the scan enable tree. ``scan_en`` is held at 0 by case analysis in both the flow
and sign-off, which hides its slew from the flow's own repair, and an INVx1 drove nine scan enable pins
over 20 fF of wire. The routing and ECO stages now repair slew and load with the scan controls free, and
the ECO stage counts limit violations the same way. On the old routed database that count read 80
violations, where it had read none before, and one ECO round left 0.

A second fault was found in the flow while reading these reports. The router's extraction reaches its
timer only through a parasitics file, so the ECO stage and the views had timed the layout with no wires
at all (hold -43.3 ps where the extracted figure was +10.7 ps, and a clock insertion of 138 to 195 ps in
the SS view where the tree has about 240 ps). Every stage now writes the extraction to a SPEF file, reads
it back and reads the constraints again.

The crossings were listed in the configuration: the status synchronizers in both directions, the core
reset state into the ring, both resets and the static tile number.

Second run
----------

.. code-block:: text

   FAIL  crossings    fail reset/ring_rst_n: ring_rst_n to u_ring.clear_q[0]: stage 1 of 2 (u_ring.clear_q[0]) must feed one
                      flip-flop of its own clock and nothing else
   FAIL  ir           fail drop/VDD: 0.536 % (at most 0.5), 3.75 mV at clkbuf_leaf_0_clk (58.752, 67.77)
   ERROR record       runs/signoff.csv has no row for tile

The ring node's registers are reset synchronously from the synchronized ring reset itself, whose
assertion arrives through the synchronizer's asynchronous clear. The raw ring reset therefore reaches 23
ring registers, where the core side resets its units from a registered copy (``unit_rst_n``). This needs
the same registered copy in the RTL and stays open.

The drop on VDD came from the M1 and M2 rails between the M5 straps, which stood 5.4 um apart. At a
pitch of 4.32 um the drop fell to 0.23% (1.61 mV) with the same workload, and the layout still routed
with no violation.

Results
-------

The third layout was checked with the timing, layout, decks and logic groups, because another level's
whole run held the machine. Only the ring reset crossing failed there.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third layout
   * - setup slack, SS (ps)
     - +20.8
     - +60.6
     - +58.9
   * - hold slack, FF (ps)
     - +9.4
     - +10.7
     - +9.6
   * - clock latency, SS mean (ps)
     -
     - 236
     - 251
   * - skew at port registers (ps)
     -
     - 9.5
     - 8.6
   * - static drop on VDD
     - not run
     - 0.536%
     - 0.23%
   * - router violations
     - 0
     - 0
     - 0
   * - utilization
     -
     - 53.6%
     - 53.3%

The SRAMs have typical views only, so every path through them, and their share of power and drop, is an
estimate. The scan outputs are not compared by the equivalence checks, and shift mode was not searched
for crossings.
