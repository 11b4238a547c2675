PLL interface
=============

The PLL is placed fixed at (5.022, 6.480) um in orientation N, in the south-west corner of the
325.458 x 426.870 um engine, with its signal pins on its east edge. Its output drives one inverter,
``clock_trunk_0``, which starts the core clock trunk to the four tile branches. The lock, bypass and
divider pins connect to the PLL control block, around x = 150 um.

The figures below come from the whole ``make signoff`` run of commit c5bdaf3 (record "Whole sign-off
run"), which ran ``make pll-report`` among its own checks: the engine's final layout, its sign-off
netlist, parasitics and drop maps, and the tile views of the same build, with the PLL views scaled by
corner as the section "PLL views" of the Sparse engine plan gives them. The report writes every
figure into one summary and ends it with ``PLL REPORT PASS`` or ``PLL REPORT FAIL``.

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

Results
-------

The keep-out check found no cell and no wire below M8 within 5 um of the PLL other than its own ten
nets on M4. The drop is read from the engine's sign-off drop maps at TT (0.7 V), which hold one node
for the PLL near its centre, so the figure is the drop at that node rather than at each M8 supply pin.
In shift mode the test clock enters at the ``clk_ref`` port and passes the bypass arc, whose figures
carry the view's 10% late derate. The summary of the run:

.. code-block:: text

   pll interface, figures in build/checks/pll_report, constraints in constraints

   clock arrival, rising edge (ps)
                                  func SS   func FF  shift SS  shift FF
   clk_ref                              -         -      10.5       5.1
   bypass arc, rise                     -         -     364.9     171.0
   bypass arc, fall                     -         -     362.5     170.7
   clk_out                            0.0       0.0     375.4     176.1
   trunk (clock_trunk_0/A)            1.0       1.2     376.5     177.3
   u_tile0/clk                      174.8     128.8     550.3     304.9
   u_tile1/clk                      174.3     128.4     549.8     304.4
   u_tile2/clk                      175.0     129.0     550.4     305.1
   u_tile3/clk                      174.3     128.4     549.8     304.5
   spread over the tiles              0.7       0.7       0.7       0.7

   lock, max delay from u_pll/lock (ps)
                                    bound   arrival  required     slack
   func SS stage1_q                 10000     555.2    9982.5    9427.3
   func SS core_run_q clear         10000     393.8   10026.2    9632.3
   func FF stage1_q                 10000     279.5    9996.2    9716.7
   func FF core_run_q clear         10000     198.1   10011.7    9813.6
   shift SS stage1_q                10000     555.2    9982.5    9427.3
   shift FF stage1_q                10000     279.5    9996.2    9716.7

   drive registers to the PLL pins, functional mode (ps)
                                  func SS   func FF
   bypass arrival                  1007.9     550.9
   divider[5] arrival               946.2     522.6
   divider[4] arrival              1038.5     554.5
   divider[3] arrival              1043.1     548.6
   divider[2] arrival              1023.6     546.0
   divider[1] arrival               984.6     529.1
   divider[0] arrival               933.3     505.7
   ring period                    10000.0   10000.0
   worst slack                     8956.9    9445.5

   shift paths on clk_test (ps)
                                 shift SS  shift FF
   setup slack                     9728.4    9838.5
   hold slack                        58.9      25.4

   keep-out 0.022 1.48 40.022 41.48 um round u_pll, 10 of its own nets on M4: pass
   VDD drop at u_pll: 0.186 % (0.698697 V, worst of 1 nodes, at 20.0 20.6 um on M1)
   VSS drop at u_pll: 0.298 % (0.002087 V, worst of 1 nodes, at 20.0 23.1 um on M1)
   supply drop check (limit 1.0 % of 0.7 V): pass
   PLL REPORT PASS: lock, drive and shift paths meet their bounds at SS and FF, keep-out and supply drop pass

Every figure meets its bound, the lock and drive paths with more than 8.9 ns to spare, and the four
tile clock pins lie within 0.7 ps of each other in both modes. The report was seen to fail on a copy of the constraints with the lock bound cut to
10 ps (``make pll-report-fault``, on the layouts of 0e78902):

.. code-block:: text

   func ss: lock into stage1_q misses its 10 ps bound by 512.6 ps
   PLL REPORT FAIL: func ss: lock into stage1_q misses its 10 ps bound by 512.6 ps

Not checked
-----------

TT is not timed here. The bypass arc, slews and pin capacitances of the PLL views are estimates
scaled from the kit's buffers, and the supply drop is read at one node of the PLL, not at its pins.
The drive registers' slack is one ring period less the arrival at the PLL pin, because the views have
no check on ``bypass`` and ``divider``.
