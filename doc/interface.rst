Interface
=========

The engine takes commands as packets on a 128-bit AXI4-Stream input and returns accumulator data and
completion beats on a 128-bit AXI4-Stream output. Configuration and status go over an 8-bit register
ring on its own 100 MHz clock. This document gives what is seen at the ports of the engine and of the
tile, and is written to be verified from.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - 128, 1, 1
     - in
     - ``axis_clk``
     - command stream
   * - ``s_axis_tready``
     - 1
     - out
     - ``axis_clk``
     - low while the core domain is in reset
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 128, 1, 1
     - out
     - ``axis_clk``
     - response stream; ``tvalid`` low while the core domain is in reset
   * - ``m_axis_tready``
     - 1
     - in
     - ``axis_clk``
     - response back-pressure
   * - ``axis_clk``
     - 1
     - out
     -
     - forwarded core clock, balanced to the AXI4-Stream registers
   * - ``axis_rst_n``
     - 1
     - out
     - ``axis_clk``
     - core reset as seen by the stream registers, active low
   * - ``ring_clk``, ``ring_rst_n``
     - 1, 1
     - in
     -
     - ring clock (100 MHz) and ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - 8, 1
     - in
     - ``ring_clk``
     - ring input
   * - ``ring_in_ready``
     - 1
     - out
     - ``ring_clk``
     - high when the ring head takes bytes
   * - ``ring_out_data``, ``ring_out_valid``
     - 8, 1
     - out
     - ``ring_clk``
     - ring output
   * - ``clk_ref``
     - 1
     - in
     -
     - PLL reference, 100 MHz; scan clock in test mode
   * - ``rst_n``
     - 1
     - in
     -
     - core reset, active low
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     -
     - scan controls, static in functional mode (0)
   * - ``scan_in``, ``scan_out``
     - 14, 14
     - in, out
     - test clock or ``ring_clk``
     - scan chains (see Scan)

Tile ports
----------

The tile is placed four times. Every tile input is registered at the tile boundary and every output
comes from a register, except the handshake outputs, which are also gated by the reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     -
     - core clock and core reset, active low
   * - ``ring_clk``, ``ring_rst_n``
     - 1, 1
     - in
     -
     - ring clock and ring reset, active low
   * - ``cmd_data``, ``cmd_valid``, ``cmd_last``
     - 128, 1, 1
     - in
     - ``clk``
     - command beats; ``cmd_last`` marks the last beat of a command
   * - ``cmd_ready``
     - 1
     - out
     - ``clk``
     - registered ready, low while the core domain is in reset
   * - ``rsp_data``, ``rsp_valid``, ``rsp_last``
     - 128, 1, 1
     - out
     - ``clk``
     - response beats; ``rsp_valid`` low while the core domain is in reset
   * - ``rsp_ready``
     - 1
     - in
     - ``clk``
     - response back-pressure
   * - ``ring_in_data``, ``ring_in_valid``
     - 8, 1
     - in
     - ``ring_clk``
     - ring stage input
   * - ``ring_out_data``, ``ring_out_valid``
     - 8, 1
     - out
     - ``ring_clk``
     - ring stage output
   * - ``tile_id``
     - 2
     - in
     - static
     - tied at the top: 0 north-west, 1 north-east, 2 south-west, 3 south-east
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     -
     - scan controls
   * - ``scan_in``, ``scan_out``
     - 3, 3
     - in, out
     - ``clk`` (chains 0 and 1), ``ring_clk`` (chain 2)
     - scan chains

A transfer takes place on a rising clock edge where valid and ready are both high. A sender never
withdraws valid or changes data before the transfer. ``s_axis`` takes one beat per cycle when nothing
stalls, except that each tile that receives a packet spends one cycle on its header. A stream of packets
can therefore take up to one cycle more than its beats for each packet with a non-empty ``tile_mask``,
depending on the packets' lengths and masks. ``m_axis`` gives the beats of a packet one per cycle
when nothing stalls. The tile's link delivers commands to the tile and responses to the spine at one
beat per cycle when nothing stalls. Each unit behind a handshake port gates its side of the transfer with
the port's reset, so it takes or gives a beat on exactly the edges on which the port shows a transfer.

Packets
-------

A packet is a header beat followed by zero or more payload beats, with ``tlast`` on its final beat. Bits
of the header that a command does not use must be 0 and are ignored. Fields common to every header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - 1 load, 2 run, 3 drain, 4 fence; any other value is illegal
   * - 7:4
     - ``tile_mask``
     - bit *t* names tile *t*
   * - 127:112
     - ``tag``
     - returned in the response of a drain or fence

The spine drops a packet with an illegal opcode up to its ``tlast`` and sets the ring head's
``bad_command`` bit. A tile that receives an illegal opcode on its own command port (which the spine
never sends) drops it the same way and sets its own ``bad_command`` bit. Every other packet goes, header and payload, to each tile that ``tile_mask`` names.
A packet with an empty mask is consumed and dropped, except a fence, which the result collector answers
alone.

Load
~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:8
     - ``kind``
     - 0 weight bank, 1 position bank, 2 activation bank; 3 is illegal
   * - 12
     - ``bank``
     - bank 0 or 1 of that kind
   * - 23:16
     - ``address``
     - address of the first payload beat

Payload beat *k* is written to ``address + k`` modulo 256. A position bank takes bits 63:0 of each beat
and ignores the rest. A load without payload writes nothing. A load of kind 3 is dropped up to its last
beat and sets the tile's ``bad_command`` bit.

Weight word layout: lane *i* takes the signed INT8 weight in bits 8i+7:8i. Position word layout: lane *i*
takes the 4-bit position in bits 4i+3:4i. Mask word: bit *b* of the 64-bit word marks block *b*.
Activation word: element *e* of a 16-element block is the signed INT8 in bits 8e+7:8e.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8
     - ``wp_bank``
     - weight bank and position bank of the same index
   * - 23:16
     - ``base``
     - address of the first weight word and its positions
   * - 31:24
     - ``mask_address``
     - address of the mask word in the position bank
   * - 36:32
     - ``n``
     - nonzero weights per 16-weight block and lane, 1 to 16
   * - 40
     - ``act_bank``
     - activation bank
   * - 42:41
     - ``first_slot``
     - first 64-word activation slot
   * - 46:44
     - ``vectors``
     - number of activation vectors V, 1 to 4
   * - 48
     - ``acc_bank``
     - accumulator bank
   * - 63:56
     - ``acc_base``
     - accumulator address of vector 0
   * - 71:64
     - ``acc_stride``
     - accumulator address step from one vector to the next
   * - 72
     - ``accumulate``
     - 1 adds to the stored sums, 0 replaces them

A run multiplies the weight set of 16 lanes by V activation vectors of 64 blocks each. The weight set
is stored in the bank-balanced (N, M) format with M = 16 ("Moffett Antoum: A Deep-Sparse AI Inference
System-on-Chip for Vision and Large-language Models", Hot Chips 35, 2023, section "NNCore Subsystem:
SPU"): for each block *b* whose mask bit is set, and each step *j* from 0 to N - 1, lane *i* holds one
weight and the position of the activation it multiplies. Weights and positions are stored only for the
blocks in the mask, in ascending block order, at the address

   addr(b, j) = base + N x prefix(b) + j

where prefix(b) is the number of set mask bits below bit *b*. Vector *v* (0 to V - 1) uses activation
slot s = ``first_slot`` + v, whose block *b* is the word at activation address 64 s + b. For lane *i*:

   sum(i, v) = sum over set mask bits b and steps j of W(addr(b, j), i) x A(64 s + b, P(addr(b, j), i))

with W the signed weight of lane *i* in the weight word, P its position in the position word and A the
signed activation in the activation word. Products are 16-bit and sums are INT32, wrapping modulo 2^32.
Lane *i* of vector *v* is stored in accumulator word (``acc_base`` + v x ``acc_stride`` + i / 4) modulo
256, bits 32(i mod 4)+31 : 32(i mod 4). A replacing run writes sum(i, v); an accumulating run writes
the stored value plus sum(i, v), and sets the tile's ``sum_overflow`` bit where that addition wraps (see
"Sum overflow"). Vectors of one run that store into the same word do so in vector order, so an
accumulating vector adds to the sum that the previous vector stored. A run with an empty mask writes zeros (replace) or leaves the stored
values (accumulate), and still takes one step per vector, stretched like any short vector to 12 cycles
(replace) or 16 (accumulate).

The run is rejected when ``n`` is 0 or above 16, when ``vectors`` is 0 or ``first_slot`` + ``vectors``
is above 4, when base + N x popcount(mask) is above 256, or when ``mask_address`` lies in
[base, base + N x popcount(mask)). A rejected run writes nothing, sets the tile's ``run_rejected`` bit
and gives no response. The mask is read before the check, so a rejected run still waits for its banks.

Drain
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8
     - ``acc_bank``
     - accumulator bank
   * - 23:16
     - ``address``
     - first accumulator word
   * - 31:24
     - ``count``
     - number of words minus 1

Each named tile answers with a response packet: a header beat and ``count`` + 1 data beats, the words
at ``address`` + k modulo 256, with ``tlast`` on the last data beat. The response header has
``opcode`` 3 in bits 3:0, the tile number in bits 5:4, ``count`` in bits 15:8 and the command's tag in
bits 127:112; its other bits are 0. For a drain that names several tiles the engine returns their
packets in ascending tile order.

Fence
~~~~~

A fence completes once every earlier command of every named tile has finished, including the
accumulator writes of its runs. The engine then returns one beat with ``tlast``: ``opcode`` 4 in bits
3:0, the command's ``tile_mask`` in bits 7:4 and its tag in bits 127:112; its other bits are 0. At the
tile port each tile answers a fence with one beat: ``opcode`` 4, its tile number in bits 5:4 and the
tag; its other bits are 0. A fence with an
empty mask is answered by the result collector in its turn, without waiting for any tile.

Header and payload beats that follow a run, drain or fence header before its ``tlast`` are dropped.

Order and shared resources
--------------------------

The engine returns drain packets and fence beats in the order of the commands that caused them. Each
tile starts its commands in order. A command starts when its unit (loader, skip controller or drain) is
free and no earlier command that has not finished uses any of its banks. Banks are counted separately:
weight 0 and 1, position 0 and 1, activation 0 and 1, accumulator 0 and 1. A run uses its weight,
position and activation banks until its last step is issued, and its accumulator bank until its last
sum is written, except towards a later run: runs into one accumulator bank are kept in order by the
single writeback, so a run does not wait for an earlier run's writes. A drain uses its accumulator bank until its last word has left the tile. A load uses its
bank until its last beat is written.

The outcomes where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - load into a bank that an earlier run reads
     - the load waits for the run's last step; the run sees the old contents
   * - run that reads a bank that an earlier load writes
     - the run waits for the load's last beat; it sees the new contents
   * - load into activation bank 1 while a run reads activation bank 0
     - both proceed together
   * - drain of an accumulator bank that an earlier run writes
     - the drain waits for the run's last accumulator write
   * - run into an accumulator bank that an earlier drain reads
     - the run waits until the drain's last word has left the tile
   * - two runs into the same accumulator words
     - the second run sees the first run's sums (accumulate) or overwrites them (replace)
   * - multicast beat with one named tile stalled
     - every other named tile receives it in its own time; no beat is lost or repeated
   * - drain that names tiles 0 and 1, with tile 1's response ready first
     - tile 0's packet is returned first; tile 1 waits on its response link
   * - fence behind a drain of the same tile
     - the fence beat follows the drain packet

Each vector's 16 sums are written as four accumulator words while the next vector runs. Vectors issue
back to back when each takes at least 12 cycles (N x popcount(mask) at least 12) in a replacing run, and
at least 16 in an accumulating run. A shorter vector is stretched to exactly that length, measured from the previous vector's last
step, so no sum is lost. The first accumulating vector after an idle tile may take up to 6 cycles more
while its old sums are read. A
run of V vectors of L cycles each, at or above those lengths, occupies the lanes for V x L cycles plus a
fixed overhead of at most 16 cycles for the mask read, the check and the pipeline fill.

Throughput
----------

Each tile does 16 MACs a cycle, one per lane. In the weight-stationary workload every tile keeps its
weight set while activation vectors are multicast to all four tiles through the two activation banks. A
vector costs 64 input beats and gives each tile N x popcount(mask) cycles of work, so the input stream
is not the limit when N x popcount(mask) is at least 64 plus the per-run overhead spread over the run's
vectors (about 70 at V = 4). The workload's lane utilization is the number of MACs that its runs call
for, over 64 lanes times the cycles from the first run header taken at ``s_axis`` to the fence beat that
closes the window. It must be at least 90%.

Register ring
-------------

The ring is a chain of 8-bit stages with a valid bit, all on ``ring_clk``: the ring head's first stage,
tiles 0 to 3, and the ring head's last stage, which drives ``ring_out``. Each stage adds one cycle. A
frame is two bytes on consecutive cycles with valid high, followed by at least one cycle with valid
low. A byte is taken at ``ring_in`` only on a cycle where ``ring_in_valid`` and ``ring_in_ready`` are
both high. A node takes the first byte after a cycle with valid low as the frame's first byte, and
passes every byte on, so bytes past the second of a frame pass unchanged and are otherwise ignored.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7
     - 1 write, 0 read
   * - 0
     - 6:4
     - node: 0 ring head, 1 to 4 tiles 0 to 3
   * - 0
     - 3:0
     - register address
   * - 1
     - 7:0
     - write data; for a read the addressed node replaces it with the register's value

A write to a read-only or undefined address changes nothing; a read of an undefined address returns 0.
The addressed node passes the data byte of a write on unchanged. The ring head is addressed at its first
stage. It takes a write's data and answers a read on the edge on which it takes the data byte at
``ring_in``, with the values held in the ring cycle that ends with that edge.
A frame addressed to node 5 to 7 passes unchanged.

Tile registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``ID``
     - read
     - tile number
     - 1:0 ``tile_id``
   * - 1
     - ``STATUS``
     - read
     - 0
     - 0 ``run_rejected``, 1 ``bad_command``, 2 ``busy`` (a command has left the tile's link and has not finished), 3 ``core_reset``
       (the core domain is in reset), 4 ``sum_overflow`` (an accumulating run wrapped a sum)
   * - 2
     - ``CLEAR``
     - read and write
     - 0
     - 0 holds ``run_rejected`` at 0 while set, 1 holds ``bad_command`` at 0 while set, 2 holds
       ``sum_overflow`` at 0 while set

Ring head registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``STATUS``
     - read
     - 0
     - 0 ``lock`` (synchronized, and cleared by the ring reset alone, so it follows the PLL through a core
       reset), 1 ``lock_lost``, 2 ``core_reset``, 3 ``apply_busy``, 4 ``bad_command``
   * - 1
     - ``DIVIDER``
     - read and write
     - 10
     - 5:0 shadow divider
   * - 2
     - ``BYPASS``
     - read and write
     - 0
     - 0 shadow bypass
   * - 3
     - ``APPLY``
     - write
     -
     - writing 1 to bit 0 starts the apply sequence; reads 0
   * - 4
     - ``CLEAR``
     - read and write
     - 0
     - 0 holds ``lock_lost`` at 0 while set, 1 holds ``bad_command`` at 0 while set
   * - 5
     - ``DRIVE``
     - read
     - 10
     - 5:0 divider at the PLL, 6 bypass at the PLL

Bits outside the listed fields read 0, and writes to them are ignored.

The status bits of the core domain (``run_rejected``, ``bad_command``, ``busy``, ``core_reset``,
``sum_overflow``) pass to the ring through two-stage synchronizers, so a read shows them two to three
ring cycles late. The ``CLEAR`` bits pass the other way in the same manner.

Sum overflow
~~~~~~~~~~~~

``sum_overflow`` is a sticky bit of the core domain, set when an
accumulating run stores an accumulator word in which any of the four INT32 additions wraps: the stored
sum and sum(i, v) have one sign and the written result has the other. The written value is the wrapped
sum, as before. Each word is judged on its own operands, and the last word of a run's last vector sets
the bit like any other, with no later store needed. A replacing run, a drain and a fence never set it,
and neither does an accumulating store whose sums reach exactly 2^31 - 1 or -2^31. Because a vector has
at most 255 steps of at most 2^14 each, sum(i, v) stays below 2^22 in magnitude and cannot wrap by
itself.

The bit is read in bit 4 of the tile's ``STATUS``. It is held at 0 while ``CLEAR`` bit 2 is set, and a
wrap stored in that time is lost.

.. list-table::
   :header-rows: 1

   * - Event
     - ``sum_overflow``
     - Bit 4 of a ``STATUS`` read
   * - core reset alone (``rst_n`` at the tile)
     - cleared
     - may show the old value for up to three ring cycles after ``rst_n`` falls, and 0 after that
   * - ring reset alone (``ring_rst_n`` at the tile)
     - kept; ``CLEAR`` bit 2 is cleared with the rest of ``CLEAR``
     - 0 in the first two ring cycles after the tile's ring stage leaves reset (the third ``ring_clk``
       edge after the release), the kept value from the third

A read returns the value held in the ring cycle that ends with the edge on which the tile takes its data
byte. After a core reset of three ring cycles or more, a read in the first ring cycle after the reset
ends therefore returns 0 in bit 4. At the engine every core reset lasts far longer, because the core
leaves reset only after the settling count. After a ring reset alone, a read whose first byte reaches the
tile on the fourth edge after the release, the first it can take, returns 0 in bit 4, and a read whose
first byte arrives on the fifth edge or later returns the kept bit. At the engine ``ring_in_ready`` stays
low past that window, so a frame reaches tile 0 on the ninth edge after the release at the earliest and
every read returns the kept bit. Outside these windows a read of bit 4 has one expected value.

PLL control
-----------

The PLL multiplies ``clk_ref`` by its divider input (10 for 1.0 GHz, 12 for the 1.2 GHz grade) or, with
bypass high, passes ``clk_ref`` to its output. Its ``lock`` output is asynchronous, and it falls when the
divider changes. PLL control runs on ``ring_clk``, which does not depend on the PLL.

A write to ``DIVIDER`` or ``BYPASS`` changes nothing until an apply. A write of 1 to ``APPLY`` takes the
core domain into reset, waits 4 ring cycles and copies the shadow registers to the drive registers.
``apply_busy`` is set on the ring edge after the one on which the head takes the ``APPLY`` data byte. A
write to ``APPLY`` is ignored from the fall of ``rst_n`` until the second ``ring_clk`` edge after its
release.
``apply_busy`` is high from that write until the core reset is released, and a write to ``APPLY`` in
that time is ignored, so an apply that waits for a ``lock`` that never comes is ended only by
``rst_n``. The drive registers are reset by ``rst_n`` alone, to divider 10 and bypass 0. The 1.2 GHz
grade therefore boots at divider 10 and reaches divider 12 by an apply, and every ``rst_n`` returns it
to divider 10.

The core reset is held by a settle counter. Like the drive registers it is reset by ``rst_n`` alone, so
it restarts at every release of ``rst_n``, and it also restarts at the copy of every apply. From a
restart it counts 8 ring cycles, waits for the synchronized ``lock``, counts 32 ring cycles with the
synchronized ``lock`` high, and then releases the core reset. A fall of the synchronized ``lock``
during that count sends it back to the wait. With the bypass drive bit at 1 it does not wait for
``lock``. A ring reset reaches neither the counter nor the apply sequence. During an apply it cancels
the copy when asserted before edge 2 of the apply, and the counter still restarts at the point of the
copy, so the release keeps its timing; asserted on or after edge 2 it leaves the apply as written.
``DRIVE`` shows which of the two was taken.

With the bypass drive bit at 0, a fall of ``lock`` clears the core-run flip-flop asynchronously. That one
flip-flop drives the reset of the spine and of all four tiles, so a lock pulse of any width resets the
whole core domain. The counter and ``lock_lost`` see that flip-flop only through a two-stage
synchronizer, so the counter leaves its running state on the third ring edge after the fall of ``lock``;
it then waits for the synchronized ``lock`` and counts again, with the drive registers unchanged. A
loss while the core is running sets ``lock_lost``. With bypass high at
the PLL (the drive bit, or ``test_mode``) ``lock`` is ignored. ``DRIVE`` reads the values at the PLL
pins, including the ``test_mode`` override.

The table gives the rising edge of ``ring_clk`` that releases the core reset, counted from the first
edge after the named event (edge 1). For an apply the count starts at the edge that sets
``apply_busy``, which is edge 0. Where the drive divider changes, ``lock`` falls before the next ring
edge and rises about 1 us later (in the simulation model, after 1 us of ``clk_ref``), and the release
is counted from that rise. Outside ``test_mode``, ``axis_rst_n`` rises on the third ``axis_clk`` edge
after the release.

.. list-table::
   :header-rows: 1

   * - Cause
     - Drive registers after it
     - Core reset released
   * - power-up or boot (``rst_n`` released)
     - divider 10, bypass 0
     - edge 35 after ``lock`` rises
   * - apply at divider 10 (divider 10, bypass 0 kept)
     - unchanged
     - edge 45 after ``apply_busy`` is set
   * - apply to a new divider (12 from 10)
     - the new divider
     - edge 35 after ``lock`` rises
   * - core reset (``rst_n``) at divider 10
     - unchanged
     - edge 43 after ``rst_n`` rises
   * - core reset at divider 12
     - divider 10, from the first ring edge of the reset
     - edge 35 after ``lock`` rises
   * - ring reset during an apply, asserted on or after edge 2 of the apply
     - as the apply
     - as the apply without the ring reset
   * - ring reset during an apply, asserted before edge 2 of the apply
     - unchanged, copy cancelled
     - as an apply that keeps the drive registers
   * - fall of ``lock`` with unchanged drive registers (bypass drive bit 0)
     - unchanged
     - edge 35 after ``lock`` rises, or edge 36 after a pulse that falls and rises between two ring edges
   * - apply with the bypass drive bit at 1
     - shadow values
     - edge 45 after ``apply_busy`` is set, whatever ``lock`` does
   * - fall of ``lock`` with bypass high at the PLL
     - unchanged
     - the core reset is not asserted
   * - ``rst_n`` in ``test_mode``
     - divider 10, bypass 0 (the pins stay at the override)
     - with ``rst_n``, since ``core_reset_n`` follows the pin

A cause that comes while the counter runs restarts it or sends it back to the wait, and the release is
then counted from the last cause. At power-up ``lock`` rises well after edge 43 of ``rst_n``, and a
release of ``rst_n`` after ``lock`` has risen follows the row of a core reset at divider 10.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-stage synchronizer
in each clock domain of the spine and of each tile. All other flip-flops reset synchronously. Every
handshake output is gated by its domain's synchronizer output, which falls with the reset, so no port
takes or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - What it does
   * - ``rst_n`` alone
     - clears every core-domain register of the spine and the tiles, the PLL drive registers (divider 10,
       bypass 0) and the core-run flip-flop; a packet cut on ``s_axis`` is lost; a packet cut on
       ``m_axis`` ends without ``tlast``; SRAM contents are kept; ring registers and ring traffic are
       not affected; the core leaves reset as the section "PLL control" gives
   * - ``ring_rst_n`` alone
     - clears the ring stages, the tile and ring head registers (shadow divider 10, bypass 0, the
       ``CLEAR`` bits, ``lock_lost``, the synchronized ``lock`` of ``STATUS``) and cancels the copy of
       an apply when asserted before edge 2 of the apply; the ring registers take the reset on the second
       ``ring_clk`` edge after its assertion; ``ring_in_ready`` falls with ``ring_rst_n`` and the head
       takes no byte from then on; the core domain, the apply sequence, the settle counter, the drive
       registers and the PLL inputs are not affected; a frame cut by it is lost; ``ring_in_ready``
       rises after the seventh ``ring_clk`` edge after the release, so the first byte is taken on the
       eighth; a tile's ring stage leaves reset on the third ``ring_clk`` edge after the release (two
       synchronizer stages and a registered reset), so a byte may reach it from the fourth edge on
   * - ``lock`` falls (bypass drive bit 0)
     - as ``rst_n`` for the core domain, without touching the drive registers
   * - apply
     - as ``lock`` falling, and the drive registers take the shadow values

The core-domain sticky bits (``run_rejected``, ``bad_command``, ``sum_overflow``) are cleared by the
core reset and not by the ring reset. After any core reset a packet may start at ``s_axis`` in the
first cycle in which ``s_axis_tready`` is high.

``test_mode`` forces bypass at the PLL with the divider held at 10, and takes every reset synchronizer
out of the path so that resets come straight from the pins. Both resets must be asserted across every
change of ``test_mode``.

Scan
----

Every flip-flop is on a scan chain except the synchronizer stages and the core-run flip-flop. A chain
stays in one clock domain. With ``test_mode`` and ``scan_en`` at 1, each chain shifts one bit a cycle of
its clock from ``scan_in`` to ``scan_out``: the core chains on ``clk_ref`` through the PLL bypass, the
ring chains on ``ring_clk``. Clock gates are open while ``scan_en`` is 1.

A tile's two core chains leave the tile and pass a segment of spine core flip-flops before they reach
their engine ports, so the spine's core domain is shared among all nine core chains. No core chain
may hold more than 2,850 flip-flops.

.. list-table::
   :header-rows: 1

   * - Engine chain
     - Contents
     - Clock
   * - 3t, 3t + 1
     - tile *t*, tile chain 0 or 1, followed by a segment of spine core flip-flops
     - test clock
   * - 3t + 2
     - tile *t*, tile chain 2
     - ``ring_clk``
   * - 12
     - the spine core flip-flops on no segment
     - test clock
   * - 13
     - spine ring domain
     - ``ring_clk``
