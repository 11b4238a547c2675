Engine shift mode hold
======================

The first routed engine was repaired in the functional mode alone, at SS and FF. A sign-off run of
the timing checks on it (slack, clocks, electrical, sdc, constrained, exceptions) passed every item
but two:

.. code-block:: text

   FAIL  slack        43 of 45 items passed
         fail hold/shift/TT: -0.010576 ns, scan_in[12] to g_tile[2].u_command_branch.u_last.main_data_q[29]$_DFFE_PP_/SI; 10 of 10749 endpoints miss
         fail hold/shift/FF: -0.024086 ns, scan_in[12] to g_tile[2].u_command_branch.u_last.main_data_q[29]$_DFFE_PP_/SI; 173 of 10749 endpoints miss, by 1.623 ns in all

Every failing path started at a port: ``scan_in``, ``s_axis_*`` and ``m_axis_tready``, and the
engine ports of the tile chains that go straight to a tile's ``scan_in`` pin. In the shift mode the
test clock enters at ``clk_ref`` and passes the PLL's bypass arc, which carries the 10% derate of a
hand-written view (196 ps early against 240 ps late at FF). The input delay counts from the early
arrival at the reference register and the capture register sees the late one, and no common path
is credited between them. A port path therefore needs about 75 ps of its own at FF in the shift
mode, against about 25 ps in the functional mode, where the clock starts behind the PLL.

A hold repair in a session of its own with the shift constraints cured those paths, but its buffers
sat on the stream input paths and cost the functional mode 86 ps of setup at SS (``m_axis_tready``
to the output skid registers, -7.9 ns TNS). The ECO round won that back by taking the buffers out
again.

The flow now loads both modes in every session from the clock tree on, each at SS and FF, as four
scenes (``ss``, ``ff``, ``shift_ss``, ``shift_ff``), so one repair pads the shift paths and keeps the
functional setup in view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional mode repaired alone
     - Both modes as scenes
   * - sign-off hold, shift, FF
     - -24.1 ps, 173 endpoints
     - met (45 of 45 slack items)
   * - sign-off hold, shift, TT
     - -10.6 ps, 10 endpoints
     - met
   * - sign-off setup, worst mode and corner
     - +131.9 ps
     - met
   * - flow setup after the ECO round, all scenes
     - +107.6 ps
     - +11.3 ps
   * - flow hold after the ECO round, all scenes
     - +15.9 ps
     - +13.9 ps

The same runs showed that the placement stages, when make reached them on the way to a later stage,
inherited that stage's exported settings: both corners and a propagated clock on the unbuffered clock
nets, which put the placed design at -13.7 ns and filled the spine with repair buffers. The settings of
the later stages are now private to them. The placed design is back at +115.6 ps with ideal clocks.
