PLL interface
=============

The PLL is placed fixed at (5.022, 6.480) um in orientation N, in the south-west corner of the
325.458 x 426.870 um engine, with its signal pins on its east edge. Its output drives one inverter,
``clock_trunk_0``, which starts the core clock trunk to the four tile branches. The lock, bypass and
divider pins connect to the PLL control block, around x = 150 um.

The figures below come from the layouts of commit 0e78902: the engine's final layout, its sign-off
netlist, parasitics and drop maps, and the tile views from the same build. That layout was built and
signed off with the earlier PLL views, which gave the bypass arc 218 ps at every corner. The timing
here reads the views scaled by corner, as the section "PLL views" of the Sparse engine plan gives them.
Every figure is to be renewed after the final whole run. ``make pll-report`` writes them all into one
summary, in the order of the tables below, and ends it with ``PLL REPORT PASS`` or ``PLL REPORT FAIL``.

Method
------

The engine is timed with the tile views, once for each mode (func, shift) and corner (SS, FF), so that
no generated clock mixes corners. The tile clock pins are then macro pins, and their arrival includes
the top's wire up to them. Paths inside the tiles are covered by the tile's sign-off and by the flat
timing check. Lock is bounded by the constraints at one ring period (10,000 ps, with no hold check)
in both modes. The view has no check on ``bypass`` and ``divider``, so their slack is taken here as
one ring period less the arrival at the pin, counted from the launch edge. In shift mode the
bypass, which test mode forces, masks lock at the core-run clear, so that endpoint is timed only in
functional mode.

Keep-out and supply drop
------------------------

.. code-block:: text

   keep-out 0.022 1.48 40.022 41.48 um round u_pll
   546319 wire shapes read, 10 of the PLL's own nets on M4 in the keep-out
   PLL KEEPOUT PASS: no cell and no shape below M8 within 5.0 um of the PLL but its own nets on M4

The drop is read from the engine's sign-off drop maps at TT (0.7 V). They hold one node for the PLL,
near its centre, so the figure is the drop at that node rather than at each M8 supply pin.

.. list-table::
   :header-rows: 1

   * - Rail
     - Voltage (V)
     - Drop (% of 0.7 V)
     - Limit (%)
   * - VDD
     - 0.698697
     - 0.186
     - 1.0
   * - VSS
     - 0.002087
     - 0.298
     - 1.0

Interface timing
----------------

Clock arrival is taken on the rising edge. In functional mode the core clock is defined at
``u_pll/clk_out``, and in shift mode the test clock enters at the ``clk_ref`` port and passes the
bypass arc, whose figures carry the view's 10% late derate.

.. list-table:: Clock arrival (ps)
   :header-rows: 1

   * - Pin
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``u_pll/clk_ref``
     -
     -
     - 11.1
     - 5.3
   * - bypass arc, rise and fall
     -
     -
     - 365.4, 362.9
     - 171.1, 170.8
   * - ``u_pll/clk_out``
     - 0.0
     - 0.0
     - 376.4
     - 176.4
   * - ``clock_trunk_0/A``
     - 1.0
     - 1.2
     - 377.5
     - 177.6
   * - ``u_tile0/clk``
     - 176.0
     - 129.7
     - 552.4
     - 306.1
   * - ``u_tile1/clk``
     - 175.5
     - 129.3
     - 552.0
     - 305.7
   * - ``u_tile2/clk``
     - 176.2
     - 130.0
     - 552.6
     - 306.4
   * - ``u_tile3/clk``
     - 175.7
     - 129.5
     - 552.1
     - 305.9
   * - spread over the tiles
     - 0.6
     - 0.6
     - 0.6
     - 0.6

.. list-table:: Lock, bound 10,000 ps (ps)
   :header-rows: 1

   * - Endpoint
     - Mode and corner
     - Arrival
     - Required
     - Slack
   * - ``u_lock_sync.stage1_q`` D
     - func SS
     - 507.7
     - 9985.1
     - 9477.4
   * - ``core_run_q`` clear
     - func SS
     - 364.0
     - 10029.6
     - 9665.6
   * - ``u_lock_sync.stage1_q`` D
     - func FF
     - 259.4
     - 9999.9
     - 9740.5
   * - ``core_run_q`` clear
     - func FF
     - 184.4
     - 10013.0
     - 9828.6
   * - ``u_lock_sync.stage1_q`` D
     - shift SS
     - 507.7
     - 9985.1
     - 9477.4
   * - ``u_lock_sync.stage1_q`` D
     - shift FF
     - 259.4
     - 9999.9
     - 9740.5

.. list-table:: Drive registers to the PLL pins, functional mode (ps)
   :header-rows: 1

   * - Pin
     - Arrival, SS
     - Arrival, FF
   * - ``bypass``
     - 1017.0
     - 555.9
   * - ``divider[5]``
     - 1035.0
     - 543.3
   * - ``divider[4]``
     - 1049.9
     - 554.5
   * - ``divider[3]``
     - 940.6
     - 508.5
   * - ``divider[2]``
     - 926.1
     - 500.8
   * - ``divider[1]``
     - 999.9
     - 527.0
   * - ``divider[0]``
     - 988.9
     - 527.4
   * - worst slack on the ring clock
     - 8950.1
     - 9444.1

.. list-table:: Shift paths on the test clock (ps)
   :header-rows: 1

   * - Slack
     - shift SS
     - shift FF
   * - setup
     - 9726.5
     - 9848.9
   * - hold
     - 80.5
     - 31.4

Lock reaches the control block through eleven buffers (nine to the core-run clear), which account
for most of its 507.7 ps at SS. Every figure meets its bound. The report was seen to fail on a
copy of the constraints with the lock bound cut to 10 ps (``make pll-report-fault``):

.. code-block:: text

   func ss: lock into stage1_q misses its 10 ps bound by 512.6 ps
   PLL REPORT FAIL: func ss: lock into stage1_q misses its 10 ps bound by 512.6 ps

Not checked
-----------

TT is not timed here. The bypass arc's figures are estimates scaled from the kit's buffers, and the
layout has not yet been rebuilt or signed off with them, so the shift-mode hold figures at FF in
particular must be taken again after the final whole run.
