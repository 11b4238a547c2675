Release 1.0
===========

Release 1.0 stands on commit 5067ba6. Its design inputs (RTL, constraints, flow, views, sign-off
configuration) are those of c5bdaf3, whose whole ``make signoff`` run made the build that the
release judges (record "Whole sign-off run"); the commits between them change the hand-off scripts,
the own checks' fault copies, the records and the documents. ``signoff run --release`` ran on each
level from a checkout of 5067ba6 on that build, each with an output folder of its own:

.. code-block:: text

   signoff run signoff/tile.toml --release --out build/signoff/tile_release -j 3
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/engine.toml --release --out build/signoff/engine_release1 -j 4
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs include ``record``, which found every main figure within 2% of ``runs/signoff.csv``, and
the engine's ``levels``, which found the tile's own whole run on the same GDS and RTL. The release
bars left nothing open, and the pending list is empty.

.. code-block:: text

   tile:   setup_slack_ns=0.050653 hold_slack_ns=0.009651 power_mw=60.333 synth_cells=20285
           die_area_um2=27196 exceptions=24 excepted_endpoints=80
   engine: setup_slack_ns=0.039736 hold_slack_ns=0.028647 power_mw=253.26 synth_cells=15665
           die_area_um2=1.3893e+05 exceptions=33 excepted_endpoints=4574

Clean build of the release commit
---------------------------------

``make signoff`` also ran whole on a clean checkout of 5067ba6 with an empty build folder, at
``THREADS=10`` as before and without ``--record``. It took 43 min 19 s of wall time beside the two
release runs and gave SIGNOFF PASS at both levels (the engine's ``record`` check included) and every
own check passing. Its final DEF files of both levels are byte for byte those of the c5bdaf3 run, and
every sign-off figure of the engine is the same but the simulator's run time. The GDS files differ
in their bytes, which were not compared further.

What is signed off
------------------

The tile and the engine, each by the sign-off command's whole run and its release bars, and the two
levels together by the project's own checks: flat timing over both levels in both modes at SS and FF,
clock insertion and skew, the tile outline, the channels, the SLVT share, the PLL keep-out, the
drop at the PLL's supply pins and the PLL report, and a shift through every scan chain. The hand-off
(``make handoff``) was written from the same build, and its read-backs of the stand-alone
constraints and of the engine's models passed.

What is open or estimated
-------------------------

The sign-off runs say plainly what they left out or estimated. From their notes:

* The SRAMs have typical timing views only, and the PLL's views are written from the requirements'
  figures and scaled by corner, so every figure on a path through them is an estimate. Their power is
  what the limits state.
* The design rule deck ran on a sample of windows: 57 of the tile's 285 and 284 of the engine's 1,419.
  Markers in rules that the kit's own cells break (20,646 in the tile, 389,140 in the engine) are not
  judged. Further draws of the sample on the same build (``signoff run --only drc --seed N``, seeds 1
  to 4 for the tile and 1 to 3 for the engine, each with its own output folder) all passed; how far
  the draws overlap was not counted, so part of each die is still unchecked.
* The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device
  was extracted. The PLL and, at the tile, the SRAMs are black boxes taken as their LEF pins.
* The tile's RTL check rests on 20,000 random cycles for 206 of its 16,589 compare points; the rest
  is proved. Equivalence and RTL checks compare in the functional mode only (scan held off).
* Crossings are checked for structure only; static and "other" crossings are taken on their reasons.
* Three engine mutants survive (record "Engine mutant survivors").
* The engine's timing models read the stream inputs with the longest port wires up to 6.5 ps
  optimistic at hold against sign-off, and the hand-off asks the chip for 8 ps of margin there.
