Closure at 1.2 GHz
==================

Both levels are synthesized and laid out against the 833 ps func constraints
(``constraints/tile_func_1200mhz.sdc``, ``constraints/engine_func_1200mhz.sdc``), with ``THREADS=8``.
The tile is taken through the tree stage, its views are written from
that stage (``TILE_VIEW_STAGE=5_cts``), and the engine is taken through its own tree stage on those
views. No attempt was routed. The figures below come from builds in empty folders.

Slack is read at SS with the constraints' derates and 30 ps setup uncertainty by ``make tile-report``,
``tile-report-cts``, ``engine-report`` and ``engine-report-cts``, which write the worst path, total
negative slack and failing endpoints of each class of path to ``classes.rpt``. Placed figures use ideal
clocks and placement parasitics. The tile's placement stage has no setup repair and the engine's has.
Post-tree figures are taken on the tree stage's database, after its setup and hold repair (and at the
engine the stream input hold padding), with propagated clocks, scan flip-flops, clock gates and
estimated parasitics. Each attempt was built twice and gave the same reports line for line, attempt 0
twice at its commit, attempt 1 once at four threads and once at eight.

Before attempt 0
----------------

The tile's floorplan sized its core from the synthesized cell area, and the 833 ps netlist gave a core
0.43 um wider than release 1.4's, which would move the tile outline and the engine's die. The core is
now fixed at 140.40 x 183.60 um, and the floorplan prints the planned utilization (52.9% for the 833 ps
netlist). The floorplan also stopped with "the plan counts 30 spare groups at this level, the floorplan
holds 29", at 1.0 GHz as well. With the RTL of release 2.0 the ring pins are placed elsewhere, and the
ring group's site falls within half a pitch of one writeback lattice point, which is dropped. The
attempts below were built with the plan counting 29 groups, 9 of them writeback groups. Main keeps the
plan's 30 groups instead: a writeback lattice point now stays clear of the ring group by a group's
width only, and the floorplan holds 30 groups again, 10 of them writeback groups.

Attempt 0: the measurement
--------------------------

Attempt 0 is commit 66195da. Synthesis at 833 ps gave 20,303 tile cells (8.8% SLVT) and 15,668 spine
cells (0.9% SLVT).

.. list-table:: Tile, worst setup slack by class at SS (ps)
   :header-rows: 1

   * - Class
     - Placed
     - After the tree
     - Worst path after the tree
   * - skip loop (``remaining_q`` to activation ``addr_in``)
     - +95.2
     - +34.5
     - ``u_skip.remaining_q[12]`` to ``u_activation.u_ram/addr_in[2]``
   * - skip controller registers
     - +48.1
     - +33.5
     - ``u_skip.remaining_q[0]`` to ``u_skip.remaining_q[63]``
   * - SRAM read
     - +215.6
     - +196.9
     - accumulator ``rd_out[15]`` to ``u_link.u_response.main_data_q[15]``
   * - SRAM inputs (address, data, enables)
     - +95.2
     - +34.5
     - the skip loop
   * - activation read to block register
     - +273.5
     - +263.7
     -
   * - lane selectors (block register to operand)
     - +259.4
     - +224.4
     -
   * - multipliers (operands to ``product_q``)
     - -21.5 (1 endpoint)
     - +25.9
     - ``g_lane[12].activation_q[1]`` to ``product_q[14]``
   * - accumulate (``sum_q``)
     - +15.6
     - +38.8
     - ``u_lanes.first_q[4]`` to ``g_lane[4].sum_q[31]``
   * - writeback
     - +48.2
     - +74.7
     - ``hold_q[0][1]`` to ``wrapped_q[0]``
   * - link
     - +105.9
     - +49.6
     - ``rsp_ready`` to ``u_link.u_response.main_data_q[114]``
   * - link ports, in and out
     - +129.5, +106.3
     - +99.8, +69.0
     - ``u_core_reset.stage2_q`` to ``rsp_last``
   * - ring to core synchronizers
     - +565.4
     - +566.8
     -
   * - clock gate enables
     - +154.7
     - +41.2
     - ``u_drain.state_q[1]`` to the accumulator bank's ``u_ram_gate``

.. list-table:: Engine, worst setup slack by class at SS (ps)
   :header-rows: 1

   * - Class
     - Placed
     - After the tree
     - Worst path after the tree
   * - stream inputs (``s_axis_t*``, ``m_axis_tready``)
     - +38.8
     - -64.5 (154 endpoints, TNS -4,049.0)
     - ``s_axis_tdata[18]`` to ``u_stream_input.u_buffer.main_data_q[18]``
   * - result collector (``m_axis_tready`` into the output skid buffer)
     - +56.5
     - -37.1 (79 endpoints, TNS -1,326.6)
     - ``m_axis_tready`` to ``u_result_collector.u_output.main_data_q[128]``
   * - stream outputs
     - +2.0
     - +3.1
     - ``rst_n`` to ``m_axis_tlast``, through the core reset synchronizer
   * - issue register
     - +115.2
     - +136.7
     -
   * - from the issue register
     - +208.5
     - +167.8
     -
   * - command and response links
     - +49.0, +49.4
     - +44.0, +47.3
     - ``rst_n`` through a tile's ``cmd_ready`` to ``g_tile[3].u_command_branch.u_last``
   * - into and out of the tiles
     - +196.0, +354.6
     - +238.4, +309.3
     -
   * - ring to core synchronizer
     - +501.9
     - +553.1
     -
   * - core-run flip-flop into the core
     - +154.5
     - +151.0
     -

The tile's one placed miss is a multiplier, an array of ``FAx1`` cells 700 ps deep behind an operand
register whose output drives eight partial-product rows through one buffer:

.. code-block:: text

   86.3  g_lane[8].activation_q[3]/QN (SDFHx1_L)
   56.6  rebuffer1016/Y (BUFx2_L), fanout 8
   ...   twelve FAx1 and MAJx2 stages
   782.2 product_q[14]/D, required 760.8, slack -21.5

The tree stage's setup repair clears it, and after the tree the tile meets 833 ps with +25.9 ps. The
engine misses after the tree on its stream inputs. Every stream input is padded at the tree stage for
shift-mode hold at FF, and that padding costs setup at SS in func:

.. code-block:: text

   512.5  clock network delay (reference register, late)
   962.5  input external delay (450)
    57.0  input1491/Y (BUFx4_R), the pin buffer, 13.0 fF of wire to the registers
   133.8  stream_hold3393, 3431, 3458 (hold padding)
   137.3  _19513_, _19514_ (AO32x1, AO32x1), the skid buffer's data select
   1292.9 data arrival; capture clock 445.2 (early), setup 19.8, slack -64.5

In shift mode the capture clock arrives 86 ps after the reference register's at FF (509.4 against 423.2,
through the PLL bypass arc with its 10% derate), so each stream input needs about 104 ps at FF before
any margin. The input delays count from a reference register's clock, and the timer gives no
reconvergence credit between that register and the stream registers (0.0 in the path), so in func at
SS the reference's late arrival and the stream register's early one lie 67 ps apart. On
``s_axis_tdata[18]`` the three padding buffers give 73 ps at FF in func and cost 134 ps at SS.

The stream input registers also lay 70 to 235 um south of their pins (``main_data_q`` between y = 191
and 360 um, the pins at 427 um), between the pins and the command sequencer at the die centre,
where the plan puts the input registers at the north edge.

Attempt 1: the fixes
--------------------

Attempt 1 is commit da12429, with three changes, in the plan's order.

RTL (commit 117c4d7). The skid buffer's main register took its next word through two select levels,
two AO32 cells of 137 ps at SS between the pin and ``main_data_q``. Its next word is now a one-hot
choice of the incoming word, the skid word and its own, with selects from registers and ``out_ready``,
so the incoming word passes one level. Ports, registers and transfers are unchanged. The tile and
engine benches passed 12 of 12 runs each, with lane utilization 98.23% and 97.76% on the workload.

Floorplan (commit da12429). The input skid buffer's registers are placed in the spine's top 20 um,
under their pins, so the pin buffer no longer drives a long wire.

SLVT (commit da12429). The stream pin buffers and the hold padding are SLVT. Their delay at SS is 1.6
times that at FF, against 1.9 for RVT (BUFx4 at 10 ps input slew and 5.76 fF, in the kit's Liberty), so each
picosecond of hold costs less setup.

Results
-------

The placed engine of attempt 0 and of attempt 1, and the placed tile of attempt 1, drawn by
``make engine-image`` and ``make tile-image``. In attempt 1 the input skid buffer is the dense band
at the top of the spine.

.. image:: ../doc/images/engine_placed_833ps_attempt0.png
   :width: 32%

.. image:: ../doc/images/engine_placed_833ps.png
   :width: 32%

.. image:: ../doc/images/tile_placed_833ps.png
   :width: 32%

.. list-table:: Tile (ps)
   :header-rows: 1

   * - Figure
     - Attempt 0, placed
     - Attempt 0, tree
     - Attempt 1, placed
     - Attempt 1, tree
   * - worst setup slack
     - -21.5 (multiplier)
     - +25.9 (multiplier)
     - -3.7 (writeback)
     - +22.7 (skip controller)
   * - total negative slack
     - -21.5
     - 0
     - -3.7
     - 0
   * - skip loop, skip controller
     - +95.2, +48.1
     - +34.5, +33.5
     - +151.4, +64.1
     - +59.5, +22.7
   * - multiplier, accumulate
     - -21.5, +15.6
     - +25.9, +38.8
     - +17.5, +6.4
     - +25.3, +30.9
   * - writeback, link
     - +48.2, +105.9
     - +74.7, +49.6
     - -3.7, +109.3
     - +44.6, +47.6
   * - clock gate enables
     - +154.7
     - +41.2
     - +177.7
     - +66.7
   * - cells (taps aside), utilization
     - 22,537, 52.75%
     - 24,201, 53.43%
     - 22,758, 52.81%
     - 24,428, 53.49%
   * - insertion at SS, flip-flops and SRAM pins
     -
     - 313.4 to 330.6
     -
     - 290.7 to 309.0
   * - skew at SS
     -
     - 17.2
     -
     - 18.3

.. list-table:: Engine (ps)
   :header-rows: 1

   * - Figure
     - Attempt 0, placed
     - Attempt 0, tree
     - Attempt 1, placed
     - Attempt 1, tree
   * - worst setup slack
     - +2.0 (``rst_n`` to ``m_axis_tlast``)
     - -64.5 (stream input)
     - -5.0 (``rst_n`` to ``m_axis_tvalid``)
     - -46.8 (stream input)
   * - total negative slack
     - 0
     - -4,049.0
     - -13.1
     - -6,959.2
   * - stream inputs
     - +38.8
     - -64.5 (154 endpoints)
     - +46.6
     - -46.8 (291 endpoints)
   * - result collector
     - +56.5
     - -37.1 (79 endpoints)
     - +46.6
     - -14.5 (32 endpoints)
   * - command links
     - +49.0
     - +44.0
     - +6.7
     - +11.6
   * - tree stage's own report, both corners and modes
     -
     - -66.94, TNS -4,432.46, hold +9.97
     -
     - -45.36, TNS -6,535.69, hold +10.02
   * - stream input padding
     -
     - 222 shared, 228 branch buffers
     -
     - 960 shared, 107 branch buffers
   * - cells (taps included), utilization with the tiles as macros
     - 22,364, 81.2%
     -
     - 23,137, 81.3%
     -
   * - flat insertion and skew at SS
     -
     - 493.1, 31.6
     -
     - 479.5, 31.6
   * - cells, four tiles and the spine (taps aside)
     - 107,804
     - 117,581
     - 109,461
     - 118,281
   * - SLVT share (``make check-slvt`` on the stage's netlists)
     - 4.0%
     - 4.7%
     - 5.5%
     - 6.5%

The engine's figures come from the class report's session, which loads SS alone. The tree stage's own
report, with both corners and both modes loaded, is given beside them.

With the three changes together, the worst stream input after the tree went from -64.5 to -46.8 ps
and the collector from -37.1 to -14.5 ps, but the failing endpoints rose from 154 to 291 and the
total negative slack on the stream inputs from -4,049 to -6,959 ps. The one select level and the short
wire both shortened the paths at FF, so every stream input then needed padding (130 ports short before
it, the worst by -112.3 ps, against 46 ports and -93.0 ps in attempt 0). The changes were made at
once, so the share of each is not measured. The worst attempt 1 path is now mostly padding:

.. code-block:: text

   499.7  clock network delay (reference register, late)
    32.2  input2006/Y (BUFx4_SL), the pin buffer
   176.9  stream_hold3129 to stream_hold3888, seven SLVT buffers
    76.6  _19614_/Y (AO332x1_R), the one-hot select
   1249.3 data arrival; capture clock 422.6 (early), setup 23.1, slack -46.8

Placed, the engine's worst path is the reset's assertion from ``rst_n`` on the south edge to the
stream outputs on the north edge, which has 383 ps (833 less the 450 ps output budget), and it misses
by 5.0 ps in attempt 1.

Post-tree timing of the engine is 46.8 ps short, well outside the 17 ps at which detailed routing may
start, so neither attempt was routed. The tile alone meets 833 ps after the tree in both attempts.

Attempt 2
---------

Attempt 2 is commit f528a24, built from an empty folder at ``THREADS=10`` on main after the settle
counter and the verification additions had joined the sources (build of main, stages up to the tree).
Both changes answer a path report of attempt 1 on that build, where the engine read -61.7 ps after the
tree (stream inputs and the result collector) and -11.6 ps on ``rst_n`` to ``m_axis_tvalid``.

Reset select. The reset's path to the stream outputs ran through an inverter, an OA222 and a NOR2 that
synthesis had made of the core reset synchronizer's test select and the reset gating of PLL control
ahead of it. With ``test_mode`` at 0 the port does not depend on ``rst_n`` except through the
synchronizer, but those gates keep the pin's arc open under case analysis, so the timer saw a
combinational path from the south pin to the north outputs. The select in ``reset_sync`` is now one
kit cell (``AO22x1``), whose arc from ``rst_n`` case analysis cuts. The tile and engine benches, the
four-state reset check and the divider 12 runs passed with it.

Shift-mode hold on the stream inputs. In the shift mode the capturing register's clock arrives about
91 ps after the reference register's at FF (the bypass arc's 10% derate and the tree's 5%), which made
every stream input carry about 100 ps of hold padding at FF, 1.6 times that at SS in the functional
mode. Every register that a stream input reaches is a scan flip-flop that takes its scan input while
``scan_en`` is high, so in the shift mode the stream inputs are ignored. The shift constraints now ask
the chip to keep them 100 ps past the test clock at the engine's registers, and the configurations'
shift-mode entries follow (``input_ns = [0.1, 0.45]``). The functional budget (450 ps outside, minimum
0) is unchanged, and the functional hold at FF now sets the padding: four shared buffers on the worst
port instead of seven.

.. code-block:: text

   shift FF, s_axis_tdata[10], attempt 1 with its padding (ps)
   419.4  clock network delay (reference register, early)
   543.1  data arrival, seven SLVT buffers and the one-hot select
   510.9  capture clock (late), 10.0 uncertainty, 5.3 hold: slack +16.9
   func FF, the same path: reference 270.4, capture 328.4, slack +50.4

.. list-table:: Attempt 2 (ps, SS, class reports; routed figures from the flow's own extraction)
   :header-rows: 1

   * - Figure
     - Tile
     - Engine
   * - placed, worst class
     - +10.1 (multiplier); the stage's worst endpoint -11.4
     - +56.3 (core reset synchronizer to ``m_axis_tlast``)
   * - after the tree, worst
     - not kept (rebuilt in the grid change below)
     - +26.4; stream inputs +26.7, collector +47.6, stream outputs +26.4
   * - routed, before and after the routed round
     - +44.2, hold +9.4
     - -34.7 and +25.2, hold +27.7, stream inputs' hold +10.0

Post-tree timing met 833 ps at both levels, so both were routed.

The tile's grid
---------------

Sign-off's drop at 1.2 GHz on the tile of attempt 2 read 0.548% against the tile's 0.5% share, with the
workload run at 833 ps (``signoff run signoff/tile_1200mhz.toml --only power,ir``), more than release
1.4's layout had read with the same figures (0.484%, record "Supply drop at 1.2 GHz"). The peak lies where the
thin M1 and M2 rails run on past the last M5 pair to the row ends beside the SRAMs. The M5 pairs now
stand every 2.16 um (commit 81c951f), and the rebuilt tile reads 0.238% at 52.77 mW. Its timing after
the tree is +25.4 ps (skip controller) and routed +30.3 ps with hold +10.0 ps; the engine rebuilt on
its views reads +23.8 ps after the tree (stream inputs), and +26.5 ps routed, +20.1 ps after the
routed round, with hold +29.8 ps. The engine's tree: flat insertion 435.3 ps and flat skew 50.3 ps at
SS, ``axis_clk`` 3.2 ps before the mean of the stream registers.

Not checked
-----------

- For attempts 0 and 1: detailed routing, extraction, sign-off's slack at either period, flat timing
  over both levels, timing against the 1.0 GHz constraints, power, drop, spares' reach, scan chains
  and equivalence. Attempt 2 and the grid change were routed, and only the tile's power and drop at
  1.2 GHz were taken from sign-off; their sign-off at both periods is the release's whole run.
- The share of each of the three changes of attempt 1 is not measured, nor that of each of the two
  changes of attempt 2.
- Hold was repaired by the tree stages at SS and FF; the class reports above are setup at SS only.
- Sign-off's early runs passed on the tile's attempt 0 global placement
  (``signoff run signoff/tile_1200mhz.toml --early``, lock, placement, exceptions, constrained and sdc)
  and on the engine's attempt 1 placement (33 exceptions, 4,574 excepted endpoints).

Next
----

The layouts of commit 81c951f are the new base, which ``make signoff`` rebuilds from the sources and
signs off at both periods (record "Release 2.0").
