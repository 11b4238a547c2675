Status overflow change
======================

Release 1.4 adds the sticky ``sum_overflow`` bit (``STATUS`` bit 4, cleared by ``CLEAR`` bit 2) as a
change in the metal and via layers of release 1.3's base (plan, section "Status overflow"). This record
covers the development runs of the change, on the base rebuilt from commit 947251c, which matched the
committed base netlists and digests. The release's own run is recorded in "Release 1.4".

Gate patch
----------

The RTL patch (``eco/sum_overflow/rtl.patch``) follows the trial's ring side and changes the writeback:
each slice's wrap is formed from its own word's signs and registered with the accumulating-write
qualifier, and the sticky bit takes the OR of the four registers. The gate patch
(``eco/sum_overflow/gates.toml``) builds it from 44 spare cells at first.

On its first mapping the mapper put ``wrapped_q[0]`` on the flip-flop of group g03, beside slice 2, and
slice 2's register went to g05, 36.5 um from its NOR. That path became the tile's worst:

.. code-block:: text

   1    1.3   36.6   53.6 1078.4 v u_writeback.eco_carry_matches_2/Y (XNOR2x1_ASAP7_75t_R)
   1    7.0  113.3   63.8 1142.2 ^ u_writeback.eco_wrapped_2/Y (NOR2x1_ASAP7_75t_R)
              113.6    4.0 1146.2 ^ u_writeback.wrapped_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             1181.4   data required time
                               35.2   slack (MET)

The patch now gives every flip-flop its spare: the wrap registers of slices 0 and 2 take the
flip-flops of their own groups (g01, g03), and the others the ones the mapper chose for them. The
sign-off exceptions name these spares, so the list is fixed by the patch and not by the mapper.

The first sign-off run of the tile change then failed ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 114 s
           fail slew/func/SS: 2 pins over; worst u_writeback.eco_wrap_blocked_0/B 0.3243 ns (at most 0.32),
           u_writeback.eco_wrap_blocked_2/B 0.3226 ns (at most 0.32)

One NOR2 at g06 drove the qualifier to the four slices along 150 um of the strip. The patch now has one
NOR2 for the two southern slices (g02) and one for the two northern ones (g07), 45 cells in all.

.. list-table::
   :header-rows: 1

   * - Figure, tile stage at SS
     - First mapping
     - Flip-flops given
     - Two qualifier gates
   * - worst setup
     - +35.2 ps (``wrapped_q[2]``)
     - +53.0 ps (``u_skip.popcount_q[5]``)
     - +53.0 ps (the same path)
   * - carry to ``wrapped_q[0]`` ... ``[3]``
     -
     -
     - +108.9, +70.9, +96.0, +77.7 ps
   * - wrap registers to the sticky bit
     -
     -
     - +506.2 ps
   * - worst hold, both corners
     - +10.1 ps
     - +10.1 ps
     - +10.1 ps
   * - sign-off ``electrical``
     -
     - 11 of 13
     - 13 of 13

Both changes leave the stage's run at 25 s on ten threads. The tile's abstract written from the changed
layout is byte for byte the base's.

Engine
------

The engine's stage opens the routed base with the changed tile's views, extracts and times it, checks
that no instance moved or changed master, and writes the database. Its DEF is the base's byte for byte,
and its setup and hold at the stage are +55.6 and +10.0 ps. The first sign-off run of the engine change
failed three checks:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself
   FAIL  levels       0 of 1 items passed, 0 s
           fail tile: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR goals        3 of 7 items passed, 0 s
           error cells_moved: this run measured no figure cells_moved; ...

Sign-off refuses a start whose content equals the final DEF (a copy with a comment line appended passed
its guard, which shows the comparison is by content). The start is now the base's engine layout as the
base's own sign-off run writes it out, which is the same layout in another writer's text, and with it
``frozen`` passed 8 of 8 items with no cell added, removed, resized or moved and no net rerouted. The
base's routed database could not serve, because sign-off's reader refuses the router's newer schema.
``levels`` needs the changed tile's own run, which ran in another folder, so the tile's macro entry now
names that run's report. The engine's ``power_mw`` of that run, 11.98 mW, counted the spine alone,
because the tile run it found did not say PASS.

Base layers
-----------

``make check-base-digest`` on the changed GDS found every base layer equal but M1.drawing: 586,530
shapes in the tile against 586,507, and 92 more in the engine (four tiles and their placement). The DEF
shows the cause: the router lands a VIA12 on each rewired spare pin, at an access point that can differ
from the base's, and the via's lower enclosure is drawn on M1. The cell pins (M1.pin) and every layer
below M1 are equal. ``make check-change-base-layers`` accepts exactly this difference, and fails on a
copy of the changed tile's GDS with one cell moved a site east (17 of 21 layers differ).

Own checks
----------

``make checks-sum-overflow`` on the development runs passed every check in 9 min 51 s at four threads:
the four-state reset check on the changed RTL, scan shift through every chain (tile 3 chains, 5,179
flip-flops; engine 14 chains, 25,804), flat timing in both modes at SS and FF with insertion, skew and
the clock gate enables, the PLL report and drop, keep-out, outline, channels, SLVT, bumps, and
``check-spares`` with the change's table (tile 435 free and 45 used, spine 477 free). ``make
check-spares-sum-overflow-fault`` saw the spare check fail on the change's table without its first row:

.. code-block:: text

   problems (2)
     spare_g02_nor2 of the base is gone, and the change names no cell for it
     61 free and 14 used nor spares, planned 76

Verification
------------

The change's benches add one run at each level (``test=sum_overflow``), generated by the patched model
into the patched copy (``make sum-overflow-cases``). It builds near-limit sums over 526 accumulating
vectors and then plays the cases of the interface's section "Sum overflow". The brief's example of a
word 0 at -2,147,483,000 with a vector sum of -16,000,000 cannot occur, because a vector sum is at most
255 x 16,384 = 4,177,920 in magnitude, so the case uses -4,000,000.

.. list-table::
   :header-rows: 1

   * - Case
     - Broken copy of the changed RTL that it catches
   * - each of the four sums of word 2 wraps alone, both ways
     - slice 3 never checked
   * - sums reach exactly 2^31 - 1 and -2^31, then one past each
     - reaching a limit counted as a wrap
   * - word 0 wraps, word 1 follows with (+5, +5)
     - only the last word's flag kept
   * - word 0 (+100, -200), word 1 (+5, +5), must not set
     - result sign registered against the next word; operand signs of the previous word; operand
       sign ignored
   * - a wrap in lane 15 of the last vector only, then a fence
     - bit set only when another store follows
   * - a replacing run straight after near-limit accumulation, same signs
     - accumulate qualifier dropped
   * - clear while set, a wrap during the clear, the next wrap after it
     - clear ignored
   * - core reset alone mid-run, of two core cycles at the tile, and timed into a wrapping vector's
       stores
     - sticky bit kept by the core reset; ``writing_q`` dropped from the qualifier
   * - ring reset alone, first byte on the fourth and fifth edge after release (tile), first possible
       frame (engine), and with clear held
     - synchronizer without reset, of one or of three stages; ``CLEAR`` bit 2 kept by the ring reset
   * - a wrap in one tile only, all four tiles read (engine)
     - bit 4 leaking into bytes that pass later tiles

Each of the 18 broken copies fails at the tile but one. At the engine the three synchronizer copies pass,
as the specification allows, because no engine read can land in the window. Every expectation of the new
runs was flipped once in scratch copies of the cases, and each flip failed (tile 48 ``STATUS`` reads, 18
``CLEAR`` reads, 4 reads inside reset tasks and 7 drain responses; engine 224, 76, 4 and 28). The 13 new
model tests each fail on a broken copy of the model.

Sign-off's function checks on both change configurations gave bench 16 of 16, coverage 100% of lines
and branches, and mutants tile 29 of 30 and 20 of 20 (survivor 14), engine 28 of 30 and 19 of 20
(survivors 9, 14 and 98), the survivors of release 1.3. The default draw put no mutant in the new logic.
Two further tile draws (``--seed 2`` and ``--seed 3``) put one there, ``hold_q[0]`` bit 31 stuck at 0 in
the writeback, which the ``sum_overflow`` run caught; they also left survivors in the released logic
(seed 2: 9, 12, 15, 30, 97; seed 3: 3, 4, 11, 15, 97), which were not analysed.

The engine bench's repeated first beat after a core reset is fixed in ``tb/engine_tb.sv``: after a
core reset or an apply the bench now marks itself aligned, as it does after a restart. With the old
bench the patched generator's ``engine_reset_run`` (resets after a wait, after a ring read and after a
run header, of one and four core cycles) failed with 257 errors, and with the fixed bench it passes on
the base RTL and on the change. The base's own runs pass with the fixed bench (``make sim-engine`` 11 of
11, four-state 11 of 11, sign-off bench 15 of 15). At the engine even a one-cycle ``rst_n`` pulse keeps
the tiles in reset for the settling count, so the short resets reach the units only at the tile, where
the patched ``tile_reset_run`` adds 12 two-cycle core resets, one at each step of a stretched vector. A
copy of the lane array with ``valid_q`` left without reset fails there, and the base RTL passes.

Misses and weaknesses:

* A broken copy in which a wrap during a held clear sets the bit for a single core cycle passes at both
  levels: the ring synchronizer samples the pulse, but every read comes long after it has cleared.
* The reset timed into a vector's stores rests on tuned waits (261 ns at the tile, 263 ns at the
  engine). If the pipeline's latency changes, it becomes a plain mid-run reset, and only the qualifier
  copy that it catches shows that it still lands.
* Both benches start a ring reset beside the script, so a ring frame issued right after it takes the
  ring first. The change's cases wait 10 ns after each ring reset. The released ``engine_bypass_start``
  case writes right after a ring reset and is exposed to the same ordering.
* The upper end of the two to three ring cycles of status latency is not tested exactly, because reads
  come 60 ns after each fence.
* The short core resets and the resets at any step are generated by the patched model only, so they run
  on the change's sources; the base's benches run the release 1.3 cases with the fixed bench.
