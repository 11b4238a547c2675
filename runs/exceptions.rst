Timing exceptions
=================

Sign-off counts every exception and case analysis of both modes, and the endpoints that each one
covers. The counts below are read from the "covers" rows of the sign-off timing audit at SS
(``build/signoff/LEVEL/timing/MODE/SS/audit.tsv``), before on the whole runs of commit 0e78902 and
after on the whole ``make signoff`` run of commit c5bdaf3. Case analysis covers no endpoint and has
no such row.

Every bound between ``clk_ring`` and the core or test clock must cover only the first stages of the
listed synchronizers and the listed crossings. Before, each level bounded these paths clock to clock,
so any new path between the clocks would have been taken in silently. Two such paths were found:

* At the engine, the ring-to-core bound covered 547 endpoints. One is the clear synchronizer's first
  stage. The other 546 start at the core-run flip-flop (``u_pll_control.core_run_q``), which asserts
  the core reset asynchronously: the two stages of the core reset synchronizer, the four tiles'
  ``rst_n`` pins, and through each tile's reset synchronizer and its ``cmd_ready`` and ``rsp_valid``
  outputs, 540 registers of the spine's link branches. These are the listed crossings from the
  core-run flip-flop (the link registers are held in reset whenever the handshake falls unclocked).
  The bound was narrowed: the clear synchronizer keeps its own, and the core-run flip-flop's paths
  into the core get one core period from that flip-flop alone.
* At the tile, the core-to-ring bound covered ``tile_id`` into the ring node's ``id_q``, a static
  input read across the clocks. It now has a bound of its own from the ``tile_id`` ports to ``id_q``,
  and the crossing list names it static. A first attempt timed ``tile_id`` on the ring clock, which
  made its core register ``tile_id_q`` a new crossing; sign-off refused it, and it was undone.

Each remaining bound names its endpoints, so a path between the clocks that no exception names is
now timed as a synchronous path and fails sign-off.

Tile
----

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Before
     - After
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both
     - 4 lines, no endpoints
     - 4 lines, no endpoints
   * - ``set_max_delay`` and hold false path from ``rst_n``
     - func, shift
     - 8, 7
     - 8, 7
   * - ``set_max_delay`` and hold false path from ``ring_rst_n``
     - func, shift
     - 5, 4
     - 5, 4
   * - ring to core (test) clock, clock to clock
     - func, shift
     - 2, 2 (the clear synchronizers)
     - replaced
   * - core (test) to ring clock, clock to clock
     - func, shift
     - 6, 6 (four status synchronizers and ``tile_id`` into ``id_q[1:0]``)
     - replaced
   * - ring clock to ``u_ring.u_clear_*.stage1_q``
     - func, shift
     -
     - 2, 2
   * - core (test) clock to ``u_ring.u_status_*.stage1_q``
     - func, shift
     -
     - 4, 4
   * - ``tile_id`` to ``u_ring.id_q``
     - func, shift
     -
     - 2, 2
   * - total
     -
     - 20 exceptions, 80 endpoints
     - 24 exceptions, 80 endpoints

Engine
------

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Before
     - After
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both
     - 4 lines, no endpoints
     - 4 lines, no endpoints
   * - ``scan_in`` bound and hold false path
     - func
     - 14
     - 14
   * - ``scan_out`` bound and hold false path
     - func
     - 14
     - 14
   * - ``rst_n`` to the core (test) clock, and its hold false path
     - func, shift
     - 551 and 555, 575
     - 551 and 555, 575
   * - ``rst_n`` to the ring clock
     - func
     - 8
     - 8
   * - ``ring_rst_n`` bound and hold false path
     - func, shift
     - 13, 13
     - 13, 13
   * - PLL ``lock`` bound and hold false path
     - func, shift
     - 2, 1
     - 2, 1
   * - ring to core (test) clock, clock to clock
     - func, shift
     - 547, 547
     - replaced
   * - core (test) to ring clock, clock to clock
     - func, shift
     - 2, 2
     - replaced
   * - ring clock to ``u_clear_bad_sync.stage1_q``
     - func, shift
     -
     - 1, 1
   * - from ``u_pll_control.core_run_q`` to the core (test) clock
     - func, shift
     -
     - 546, 546
   * - core (test) clock to ``u_bad_command_sync.stage1_q`` and ``u_core_reset_status_sync.stage1_q``
     - func, shift
     -
     - 2, 2
   * - total
     -
     - 29 exceptions, 4,574 endpoints
     - 33 exceptions, 4,574 endpoints

The count of covered endpoints did not fall, because the same paths still need their bounds. What
changed is that each bound now reaches only the pins named for it.
