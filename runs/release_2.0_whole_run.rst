Release 2.0 whole run
=====================

``make signoff THREADS=10 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` from an empty build folder on a
clean clone of commit cc0e20d, 09:36:43 to 10:21:57 UTC (45 min 14 s), exit status 2. It is the first
whole run of release 2.0 to reach every sign-off verdict and every own check. Release 2.0 is not signed
off by it: two of the four configurations fail, and one own check fails.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: drc, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL engine_1200mhz (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Figures from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile
     - tile_1200mhz
     - engine
     - engine_1200mhz
   * - worst setup slack
     - +154.1 ps
     - +35.2 ps
     - +194.8 ps
     - +27.8 ps
   * - worst hold slack
     - +9.6 ps
     - +9.6 ps
     - +8.0 ps
     - +8.0 ps
   * - power at TT
     - 44.07 mW
     - 52.77 mW
     - 223.27 mW (see below; not valid)
     - 228.21 mW
   * - static drop, worst rail
     - 0.198%
     - 0.238%
     - 1.144%
     - 1.144%

Failures
--------

**drc, both engine configurations.** The deck reports 14 markers of ``M4.S.2`` (minimum horizontal
spacing between M4 shapes, 40 nm), all inside the tile copies, at tile x = 125.75 um: at the west
edge of the position SRAMs (``fakeram_256x64``, placed at x = 125.712 um). There, the SRAM grid's
VIA45 at x = 125.796 um, which drops a core M5 strap onto the SRAM's M4 supply bar, has an M4 landing
from 125.773 to 125.819 um, and the router's wire into the SRAM pin on the same track ends at 125.736
um: 37 nm apart. The straps moved to a 2.16 um pitch in this revision (record "Supply drop at 1.2 GHz"), which puts one pair over the SRAMs' pin edge. The tile's own deck run
samples windows and drew none of these spots; the engine's windows drew four tile copies. The deck
itself was not run on the whole tile. Fix not yet made: a scripted stage on the routed tile that
removes the SRAM grid's vias whose M4 landing lies within 40 nm of an SRAM signal pin edge, keeping at
least one via on each supply bar, then a new whole run.

**goals, engine at 1.0 GHz.** ``power_mw`` 223.27 against the goal of at most 210. The macro share
(214.07 mW) is four tiles at 52.77 mW plus the PLL's 3.0 mW: the engine's run took each tile copy's
power from the tile run at the speed grade, which sign-off finds under ``build/signoff`` on the same
GDS, since ``signoff/engine.toml`` names no ``report`` for the tile, whereas ``engine_1200mhz`` names
``build/signoff/tile_1200mhz/report.json``. At the tile's 1.0 GHz figure (44.07 mW) the same sum would
be about 188 mW; that figure is reasoned from the tile run and was not measured by sign-off. Fix not
yet made: ``report = "build/signoff/tile/report.json"`` under the tile macro of ``signoff/engine.toml``.

**own check, engine scan chains.** ``SCAN FAIL engine: 14 chains, 25829 scan flops, 25829 shifts``:
chains 9 and 10 hold 2,852 flip-flops each against the bound of 2,850 on ``clk_ref``. Every chain
shifted. The 25 flip-flops more than release 1.4 (25,804) include the settle counter's; the chain
balance of the engine's flow was not revisited for them. Not yet fixed.

Own checks that passed
----------------------

At 1.0 GHz (``make checks``) and at the speed grade (``make checks-speed``), as printed by this run:
``SCAN PASS tile`` (3 chains, 5,185 scan flops), ``FLAT TIMING PASS`` (4 sessions each period),
``CLOCK INSERTION PASS``, ``CLOCK GATING PASS``, ``PLL INTERFACE PASS``, ``PLL REPORT PASS`` (each
period), ``TILE OUTLINE PASS`` (53.78%, 1.299:1), ``CHANNELS PASS`` (5.4 um), ``SLVT PASS`` (4.3% of
128,704 cells), ``PLL IR PASS``, ``PLL KEEPOUT PASS``, ``BUMPS PASS``, ``SPARES PASS`` (tile 480 in
30 groups, worst reach 22.41 um; engine 477 in 33 groups, 23.74 um), ``BASE NETLIST PASS`` and
``BASE DIGEST PASS`` at both levels.

Not run on this build: the own checks' faults (``checks-faults``, ``checks-faults-speed``), ``make
handoff``, the ``--release`` runs of the four configurations, and the layout pictures. ``runs/signoff.csv``
was not renewed, since the run failed. The build folder was on a machine cache and is not kept.
