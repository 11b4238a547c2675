Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
working concrete cases through it. A second reading of the plan against the requirements added cases
14 to 19. Each row gives the failing case, its severity, the fix now in the plan or the reason for none,
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - PLL divider and bypass registers in the ring domain: a ring reset or write during a run changed
       the PLL inputs with the core running, and scan left scan data in them
     - high
     - shadow registers in the ring head, drive registers reset by ``rst_n`` alone, apply sequence that
       holds the core in reset, ``test_mode`` forces bypass
     - engine bench runs ``apply`` (a new divider resets the core, relocks and traffic resumes with SRAM contents kept) and ``reset_ring`` (a ring reset alone in mid-traffic leaves ``DRIVE`` and the results unchanged)
   * - 2
     - N = 16 with a full mask needs 1,024 weight words in a 256-word bank and the address wrapped; a
       full set left no word for the mask; an activation base above 192 wrapped
     - high
     - stored set at most 256 words with the mask outside it, aligned 64-block activation slots, the
       decoder rejects a run out of range and sets a sticky bit
     - tile bench run ``limits`` (largest legal sets at N = 1, 4 and 16, a run one word over the limit rejected and ``run_rejected`` read over the ring, every other reject rule); model tests
   * - 3
     - core reset or lock loss in mid-packet: the next payload beat was decoded as a header, and a cut
       drain ended without ``tlast`` unseen by the host
     - high
     - ``axis_rst_n`` beside ``axis_clk``, sticky ``lock_lost``, the specification states that a cut
       packet is lost and a cut output packet has no ``tlast``
     - engine bench run ``reset_core`` (both streams cut, a packet in the first cycle with ``s_axis_tready`` high)
   * - 4
     - with synchronous resets ``s_axis_tready`` stayed high for an edge after ``rst_n`` fell
     - high
     - every handshake output gated by the asynchronously falling synchronizer output
     - port assertions in every run of both benches (no handshake while a reset pin is asserted); runs ``reset_core`` and ``reset_ring`` of both benches
   * - 5
     - spine sinks balanced to the tile clock pins arrive a tile insertion early: about 300 ps of flat
       skew and 150 ps of hold shortfall on the links at FF
     - high
     - trunk and branch 220 ps, tile 330 ps, reserve 50 ps; spine sinks balanced to the tiles' sinks
     - flat timing of both routed levels (``make check-flat-timing``): insertion and skew over every flop and SRAM from the PLL output, and hold at FF with OCV across the tile boundaries (run record "Engine routing and sign-off")
   * - 6
     - reloading weights for each run left the lanes at most 12.5% busy
     - high
     - weight-stationary workload with multicast activation vectors through the ping-pong banks
     - engine bench run ``workload`` (``FIGURE lane_busy_pct`` 97.8 on the RTL)
   * - 7
     - a drain could read accumulator words before the writeback wrote them, and a run could overwrite
       words that a stalled drain had not yet read
     - high
     - scoreboard over the accumulator banks in both directions, old sums read during the vector
     - tile bench run ``directed`` (run then drain of one bank, a drain held by ``rsp_ready`` then a run into its bank, back-to-back accumulating runs)
   * - 8
     - the mask read at every job boundary idled the lanes for two cycles per vector
     - medium
     - a run covers V vectors and reads the mask once
     - tile bench run ``overhead`` (V = 4 takes exactly 3 x L cycles more than V = 1, fixed overhead 15 cycles)
   * - 9
     - a prefix-sum table for the weight address added a second one-cycle path
     - medium
     - the weight and position address is a counter, checked against the prefix sum
     - assertion in the skip controller on every step of every bench run, and the model, which checks the counter against the prefix sum
   * - 10
     - position banks rotated 90 degrees put M4 pins parallel to the M4 tracks
     - medium
     - every SRAM upright, position column at the east edge facing a channel
     - floorplan check in CI (macro orientation and pin side of every SRAM)
   * - 11
     - lockstep multicast lost beats when one tile dropped ready mid-payload
     - high
     - two-entry skid buffers with registered ready, each branch delivers on its own
     - engine bench run ``stall`` (multicast load with one tile held by a long run, random ``m_axis_tready``)
   * - 12
     - skip loop with a base adder and hold buffers on the address net missed by about 150 ps
     - medium
     - aligned slots remove the adder, LVT for the loop, hold padding off the loop net
     - routed timing of the skip loop at SS with extracted parasitics and propagated clocks, +171 ps (run record "Tile sign-off")
   * - 13
     - a fence with an empty tile mask had no source for its completion beat
     - low
     - the collector answers it alone
     - engine bench run ``directed``
   * - 14
     - vectors shorter than the writeback, or a writeback waiting for a stalled drain, let the next
       vector's sums replace a copy not yet written; an empty mask gave no last step to trigger the
       writeback
     - high
     - a registered flag outside the skip loop stretches a vector until the writeback can take its sums, so a vector takes at least 12 cycles (replace) or 16 (accumulate); an empty mask takes one idle step a vector that triggers the writeback
     - tile bench runs ``directed`` (N = 1, one block, V = 4, replace and accumulate; empty mask; a drain held by back-pressure ahead of a run into its bank) and ``overhead`` (stretched lengths)
   * - 15
     - the top's IR-drop check had no load for the four tiles
     - high
     - each tile is a load at the engine level with the power of its own sign-off run, which is sign-off's default for a hardened block, beside the PLL's 3 mW
     - the engine's ir check, which loads each tile with its own run's 44.09 mW (188.4 mW in all), and the PLL pin check ``make check-pll-ir``
   * - 16
     - AXI4-Stream delays counted from ``clk_core`` while the global buffer is clocked by ``axis_clk``,
       whose tap point nothing constrained
     - high
     - ``axis_clk`` is defined as a generated clock at its port and taken from the tree where its arrival equals the mean arrival at the AXI4-Stream registers at SS and FF
     - engine bench run ``reset_core`` (``axis_clk`` runs and ``axis_rst_n`` follows the core reset); the routed clock tree report, ``axis_clk`` within 23.3 ps (SS) and 9.2 ps (FF) of the mean arrival at the 520 stream registers (run record "Engine clock trunk")
   * - 17
     - a lock pulse shorter than a ring cycle reset the core unrecorded, and could reset the spine but
       miss a tile
     - high
     - a fall of ``lock`` clears one core-run flip-flop asynchronously, which drives every core reset and sets ``lock_lost``, and is set again only after synchronized lock and the settling count
     - engine bench run ``lock`` (a 4 ns pulse between ring edges resets every tile and sets ``lock_lost``; a long loss in mid-packet)
   * - 18
     - the ring head dropped the start of a frame sent just after ring reset and took a later byte as a
       header
     - high
     - ``ring_in_ready`` output, low during ring reset and 4 cycles after, and a byte is taken only with valid and ready high
     - engine bench run ``reset_ring`` (a frame offered at once after the release is taken in the first cycle with ``ring_in_ready`` high)
   * - 19
     - with bypass applied and the PLL unlocked, the apply sequence waited for ``lock`` for ever
     - high
     - with the bypass drive bit at 1 the apply sequence skips the wait for ``lock`` and a fall of ``lock`` is ignored
     - engine bench runs ``bypass_start`` (a PLL that never locks, then a bypass apply starts the core at 10 ns) and ``apply``

Power recovery
--------------

The power recovery of release 1.2 was reviewed in the same way, by a reviewer who had only the
requirements and the plan's section on it. The review numbers its findings on from the plan
review's 13, so rows 14 to 16 below are not the cases 14 to 16 of the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - a replace run at N = 2 and V = 2 with lane 3's weight zero on the first step of vector 2: with
       the lane's operand and product registers gated on zero steps and its accumulator held, vector 2
       returned S1 + S2 instead of S2, and likewise at N = 1 and in accumulating runs
     - high
     - the lane's registers are gated on zero-weight and idle steps only, a registered zero flag travels
       with each step and forces the adder's product input to zero, and the accumulator holds only on
       idle cycles, so the first step of every vector restarts the sum
     - tile bench run ``zero_first`` (140 zero-weight first steps, 86 on later vectors, N = 1 and 2,
       replace and accumulate), whose generator checks that a lane holding its sum or adding a stale
       product would give other sums in every such lane
   * - 15
     - power-up, or a core reset alone at N = 2 in mid-run: the new gates stayed closed through reset,
       so the registers behind them kept old or unknown values, and the first run after reset with a
       zero first step put an unknown into a sum
     - medium
     - every new gate's enable is ORed with the unit reset
     - the four-state check and sign-off's gate-level runs from random and all-ones starts; tile and
       engine bench runs ``reset_run`` (a core reset alone in mid-run and in mid-pipeline, then a run
       as the first command, with zero first-step weights); the reset term itself is not visible at the
       ports (see the mutant notes in the README)
   * - 16
     - a tile at 49.8 mW passed a 50.0 mW tile target while the engine, four tiles plus 12 mW of spine,
       drew 211.2 mW and failed its 210 mW target
     - low
     - the tile's target is (210 - 12) / 4 = 49.5 mW
     - sign-off's ``power_mw`` goals at both levels

Spare cells
-----------

The spare cells of release 1.3, and the first metal-only change planned on them, were reviewed by a
reviewer who had only the requirements and the plan's section on them. Its rows continue the
numbering of the power review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - the base is rebuilt after the RTL has moved on and judged by file checksums, but a GDS carries
       dates, so a correct rebuild reads as a mismatch, and a committed netlist whose header names the
       synthesis tool breaks the rule that only ``tools/`` names it
     - high
     - the base netlists are committed without any tool's name or header, the layout is built from
       them, digests are taken over each base layer's geometry, and a rebuild that differs falls back
       to kept routed databases and is listed
     - ``make check-base-digest`` and ``make check-base-netlist`` in ``make signoff``, each seen to fail
       on a bad input; the release record compares a rebuild from a clean checkout with the committed
       digests
   * - 18
     - the spares have no RTL register, so a register-by-register comparison could fail on them, and
       in a metal-only change the new RTL registers sit on spares with unrelated names
     - medium
     - the unused spares are listed outside the comparison with their reason, and a used spare is
       renamed to the register or net it implements
     - sign-off's ``equiv`` and ``rtl`` on the release 1.3 layouts; the metal-only change trial
   * - 19
     - the four accumulate adders sit along the accumulator column, where no group may stand, and their
       eight exclusive-OR cells could come from groups 40 to 85 um apart, with no slack figure
     - medium
     - denser groups in the link strip beside the adders and at the ring node, and the planned change
       tried on a scratch copy of the base, with its worst path from the adders at SS
     - the record "Metal-only change on the spares"
   * - 20
     - four of the six new flip-flops of release 1.4 are synchronizer stages; built from stitched scan
       spares they would put synchronizer stages on the chains, and in full-scan capture the first
       stage would sample a bit launched on the other clock
     - medium
     - two spare synchronizers beside each ring node and the ring head, one in each direction, off the
       chains; stitched spares serve only the sticky bit and ``CLEAR`` bit 2
     - ``make check-spares`` (synchronizers off the chains) and ``make check-scan-tile`` and
       ``check-scan-engine`` (chain count and bound) in ``make signoff``; the metal-only change trial


Status overflow
---------------

The change of release 1.4 (plan, section "Status overflow") was reviewed by a reviewer who had only the
requirements and the plan's sections on it, working cases at limits, resets and mode changes and
through the verification and sign-off arrangement. Its rows continue the numbering.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - registering the four result signs and checking them a cycle later compares word 0's result with
       word 1's operands: word 0 (old -2,147,483,000, vector -16,000,000, wrapped positive) followed by
       word 1 (+5, +5) is missed, word 0 (+100, -200) followed by word 1 (+5, +5) sets the bit falsely,
       and a wrap in word 3 waits for a store that never comes; equivalence and mutants follow the same
       RTL and pass
     - high
     - each sum's wrap flag is formed from its own word's three signs in the cycle of its add and
       registered with that word's accumulating-write qualifier, and the sticky bit takes one word's
       flags
     - the ``sum_overflow`` runs of the change at the tile and the engine (a wrapping word 0 followed by
       a small word 1 of one sign, a mixed-sign word 0 followed by the same word 1, a wrap in the last
       word of the last vector); the timing of each slice's wrap register in the plan's section
       "Status overflow"
   * - 22
     - a ring read in the first cycle after a ring reset alone finds the ring-side synchronizer still
       refilling, and one after a four-cycle core reset may still see the old value, so a case either
       fails on a correct design or, loosened to take both values, cannot fail
     - medium
     - bit 4 behaves as bits 0 to 3, and the interface states the windows in ring cycles; a read in the
       first cycle after a reset expects the window's value and a later read the settled one
     - the ``sum_overflow`` runs: reads in the first and second ring cycle after a ring reset alone at
       the tile, and after the engine's first possible frame; reads after short core resets
   * - 23
     - a detector without the accumulate qualifier flags a replacing run whose stale old sums plus the
       new sums wrap, and a replacing run after a reset or after small sums leaves the old sums small
       and passes
     - medium
     - the replacing case runs straight after an accumulating run that left near-limit sums in the same
       bank and lanes, with new sums of the same sign, and nothing between
     - the ``sum_overflow`` runs at the tile and the engine
   * - 24
     - every spare flip-flop is stitched into a chain, so a spare check that calls a spare free only
       when its inputs are tied and its output open fails on every unused spare flip-flop
     - low
     - free is judged by kind: gates tied with the output open, flip-flops with the data input tied and
       the output reaching only a scan input, synchronizers tied with the output open; a used spare is
       named by the change's table and stands where the base put it
     - ``make check-spares`` on the changed layouts of both levels, and ``make
       check-spares-sum-overflow-fault`` with a used spare left out of the table

Speed grade
-----------

The 1.2 GHz speed grade of release 2.0 (plan, section "Release 2.0") was reviewed by a reviewer who had
only the requirements and the plan. It recomputed the setup shortfall at 833 ps, the stream ports' inside
budget and the power at 1.2 GHz and found no fault there. Its rows continue the numbering. Rows 21 to 24
are now covered by the same runs on the sources themselves, since release 2.0 holds ``sum_overflow`` in
its RTL, and ``make check-spares`` judges every spare as free.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - running at divider 12, a core reset of four core cycles returns the drive registers to divider 10
       and the core would leave reset on a moving clock; a ring reset during the boot apply would return
       the sequencer to idle with divider 12 in the drive registers and lock not yet up
     - high
     - one settle counter in PLL control, reset by ``rst_n`` alone and restarted at every copy of the
       drive registers, holds the core reset until it has run out with lock high; the apply's settling
       count is this counter (interface, section "PLL control", which gives the release for each cause)
     - engine runs ``speed_reset_core`` and ``speed_reset_ring`` at divider 12, each with an access in
       the first cycle after the release and the ``axis_clk`` period checked, and ``speed_workload``;
       release 1.4's RTL already released late enough in both cases, and the runs fail on three planted
       faults (record "Settle counter")
   * - 26
     - the tile's VSS drop of 0.40% at 1.0 GHz scales with the load to about 0.48% at 1.2 GHz, against a
       share of 0.5%, before closure adds leakage and larger cells
     - medium
     - the release 1.4 layout's drop is measured with the scaled supply figures before the floorplan is
       set, and the tile's strap pitch is sized for at most 0.45% a rail
     - sign-off ir of ``tile_1200mhz`` and ``engine_1200mhz``, the PLL drop check with 3.6 mW in ``make
       checks-speed``, and the record "Supply drop at 1.2 GHz" of the first measurement
   * - 27
     - a path at -42 ps when placed meets about 56 ps of skew and 24 ps of derate after the tree and
       reaches about -122 ps, more than the grade starts short
     - medium
     - detailed routing starts only when timing after the tree, with propagated clocks, is within about
       2% of the period
     - the record "Closure at 1.2 GHz", with the placed and post-tree figures of each attempt
   * - 28
     - spares kept where release 1.3 put them fall into a new pin-access region or halo, and the
       writeback cluster leaves the adders
     - low
     - the spares are placed again by release 1.3's rules on the new floorplan, before the logic; a
       writeback lattice point now stays clear of the ring group by a group's width, because the ring
       group follows the placed pins
     - ``make check-spares`` and the floorplan check on the release 2.0 base
