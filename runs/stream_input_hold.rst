Stream input hold
=================

Each of the 131 stream inputs (``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` and
``m_axis_tready``) drives a pin buffer in the row under its pin, and a long wire runs from there to
the registers. Hold on these paths binds at FF in the shift mode, where the clock passes the PLL's
bypass arc (record "Stream input paths"). Until now the stream inputs were padded by the generic hold
repair along with every other path: to 20 ps after the clock tree, to 15 ps after global route and to
30 ps in the routed round, each time on whichever net the repair chose. On release 1.2 the cones from
the stream pin buffers to their registers held 854 of the engine's 7,478 hold buffers, sign-off read
their hold at +24.5 ps and more in the shift mode at FF, and the worst setup path of the engine was a
stream input (``s_axis_tdata[30]`` to ``main_data_q[30]``, +39.5 ps at SS). A stream input at
+4.9 ps (``skid_data_q[60]``) also started the routed round.

The figures below come from the build of commit 1c91d82, made from release 1.2's build by
``make engine THREADS=4``, which ran the engine again from the clock tree on, and from sign-off's
timing check on it (``signoff run signoff/engine.toml --only timing --out build/so_timing -j 4``).
The figures of the routed round alone come from commit 4c857d3 on release 1.2's route, where only the
routed round ran again. Release 1.2's figures are those of its whole run.

Shared and branch padding
-------------------------

The first fork behind a data input's pin buffer is the skid mux, which feeds the skid register
directly and the main register through a second mux. The skid register stands by the skid mux, while
the main register can lie 74 um away (on ``s_axis_tdata[45]`` the mux and the skid register stand at
y = 355 um and the main register at 281 um). After the tree that input's skid register read -73.8 ps
of hold, while its main register met the margin unpadded. On the placement estimate, the four BUFx4
that the skid register takes would add about 165 ps at SS to the main path if they stood ahead of the
fork, against 132 ps of setup slack there. The shared padding ahead of the fork is therefore sized to
the need of the port's least needy register, and each register that still falls short gets the rest
on its own branch, just ahead of its data pin. The same holds for the valid and ready inputs, whose
first fork is a gate of their handshake logic.

``flow/engine/stream_hold.tcl`` does this after the setup repair that follows the tree, before the
generic hold repair. It takes each register's worst hold slack from the port over the four scenes,
adds one BUFx4 (RVT) a pass at each site under the margin, and then swaps each site's last buffer for
the quickest of BUFx2 in RVT, LVT and SLVT that still meets it. Every cell from the pin buffer to the
registers' data pins, and the nets that these cells drive, is then set dont_touch, so that the
generic repairs after the tree, at global route and in the routed round neither pad nor resize them.
The generic repairs now warn that they cannot bring the stream registers to their own margins, as
expected. Every other path keeps its margins of 20, 15 and 30 ps.

The routed round starts as before when setup or any other path's hold reads under 15 ps, and also when
a stream input reads under its own margin. It then pads those stream inputs in the same way on the
extracted wires, and runs the generic repairs only when the other paths call for them.

Margin
------

The stream inputs are padded to 10 ps of hold, after the tree on the placement estimate and in the
routed round on the flow's extraction. The placement estimate reads the long port wires' capacitance
high (16.5 fF on the pin buffer's net of ``s_axis_tdata[17]`` against 10.9 fF extracted), so on this
build it read the stream inputs' hold 1 to 37 ps higher than the routed extraction (median 13 ps), and
the routed round topped up 98 of the 131 inputs. Until then the stage reports read the stream inputs
under zero (-5.8 ps after global route, -6.5 ps after detailed route). Sign-off's re-extraction then
reads the worst stream input 0.5 ps below the flow's extraction (+9.3 against +9.8 ps). Port by port,
a session with sign-off's parasitics, which itself reads about 1.5 ps below sign-off, put the stream
inputs between 3.4 ps below and 15.1 ps above the flow's extraction.

Results
-------

.. list-table:: Engine timing by sign-off's timing check and the flat check (ps)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Routed round alone (4c857d3)
     - Both steps (1c91d82)
   * - setup at SS, worst path
     - +39.5 (``s_axis_tdata[30]``)
     - +43.3 (``s_axis_tdata[56]``)
     - +66.1 (result collector)
   * - setup at SS, worst stream input
     - +39.5
     - +43.3
     - +87.6 (``s_axis_tdata[65]``)
   * - hold, functional, FF
     - +30.4
     - +31.8
     - +30.4
   * - hold, shift, FF
     - +24.5
     - +15.2
     - +9.3
   * - hold, shift, TT
     - +49.6
     - +25.1
     - +18.0
   * - hold, shift, SS
     - +81.0
     - +34.9
     - +19.9
   * - flat setup at SS
     - +25.4
     - not run
     - +53.4
   * - flat hold at FF
     - +9.9
     - not run
     - +9.9

The functional hold at SS and TT (+81.8 and +50.2 ps) is set by other paths and moved by under 1 ps.
Every item of the timing check passed (parasitics, electrical, slack, corners, clocks, constrained,
exceptions, sdc). The worst setup path is now ``u_result_collector.head_q[16]`` to
``u_result_collector.u_output.main_data_q[27]``, which a session with sign-off's parasitics read at
+61.0 ps on release 1.2. The worst stream input of the last column is read in such a session too,
since sign-off keeps only the worst path of each group. The flat check's worst setup and hold now both
lie inside the tile.

.. list-table:: Hold buffers in the engine (generic and stream input)
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Routed round alone
     - Both steps
   * - after the tree
     - 2,194
     - 2,194
     - 1,750 and 218
   * - after global route
     - 2,391
     - 2,391
     - 1,771 and 218
   * - after the routed round
     - 7,478
     - 7,478 and 5
     - 6,784 and 357
   * - in the stream input cones
     - 854
     - 573
     - 369

Most hold buffers come from the routed round, which other paths start (``ring_in_valid`` to
``first_valid_q`` at +14.3 ps) and which stops at its buffer limit (5,013 buffers), so the
engine's count moves little. The 12 generic buffers left in the stream cones were put in by the setup
repair after the tree, ahead of the stream step.

The worst stream input setup path, ``s_axis_tdata[65]`` to ``main_data_q[65]`` at +87.6 ps, has no
hold padding. Its registers read +32.1 ps (skid) and +57.6 ps (main) in the shift mode at FF, and its
delay lies in the skid mux (AO32x2), which drives the 15 fF wire to the main register in 143.5 ps at
SS. On release 1.2 the worst stream path (``s_axis_tdata[30]``, +39.5 ps) carried one hold buffer on
the main branch (``hold9394``, 32.1 ps at SS) behind two slew buffers, and its registers read +63.8 ps
in the shift mode at FF. The worst stream hold path is now ``s_axis_tdata[105]`` to
``skid_data_q[105]`` (+9.3 ps), with three buffers on the skid branch from the tree and one from the
routed round, 61.3 ps at FF. These path figures also come from the session with sign-off's
parasitics.

Report lines
------------

.. code-block:: text

   5_cts.stream_hold.rpt
   port                before_ps   after_ps  shared  branch
   s_axis_tdata[45]        -73.8       11.0       0       4
   s_axis_tdata[105]       -37.6       10.8       0       3
   s_axis_tvalid           -31.6       10.1       2       1
   stream input hold: 131 inputs padded to 10.0 ps, 72 buffers ahead of the first fork, 146 on branches

   8_eco.stream_hold.rpt
   s_axis_tdata[45]          0.3       12.4       1       1
   s_axis_tdata[105]         0.9       10.9       0       1
   stream input hold: 131 inputs padded to 10.0 ps, 54 buffers ahead of the first fork, 85 on branches

   8_eco.rpt
   routed: setup 53.5 ps, hold 14.3 ps, stream inputs hold -10.3 ps
   after the round: setup 51.3 ps, hold 31.7 ps, stream inputs hold 9.8 ps

   signoff, timing only
   figures: period_ns=1 setup_slack_ns=0.066133 hold_slack_ns=0.009317 timed_endpoints=21850 exceptions=33 excepted_endpoints=4574 max_delays_ns=11

The engine's layout stages from the tree on took 3 min 15 s at 4 threads, the routed round alone
1 min 31 s, and each timing check about 5 min. ``make check-flat-timing`` took 26 s with the tile's
netlist and parasitics of release 1.2's sign-off run.

Not checked
-----------

Only sign-off's timing check and the flat check ran. The hand-off views and their read-back were not
written again, and the integration notes still give release 1.2's stream input slack. The design rule
sample, power and drop were not run on the new layout. The hold cones also keep the later setup and
electrical repair off these cells, so the skid mux of ``s_axis_tdata[65]`` keeps its 97.5 ps slew at
SS. The spread between the placement estimate and the extraction was traced on one input only. The
margin of 10 ps rests on this build and release 1.2, and a larger spread between the flow's extraction
and sign-off's would reach into it.
