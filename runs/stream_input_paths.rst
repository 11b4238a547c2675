Stream input paths
==================

Each of the 131 stream inputs drives one BUFx4 in the row under its pin, and the wire to the
registers runs from that buffer (87 um for ``s_axis_tdata[37]``). This record covers two findings on
these paths, both on the build of the whole ``make signoff`` run of commit 800dc32. The read-back
ran as ``make handoff THREADS=3`` on commit 97789f5 on that build (12 min 37 s, the constraint files
and the flat sessions included). The path analysis used sessions of the router's timer, which saved
nothing, on the routed engine (``build/engine/final.odb``) and on the saved stage databases, with
sign-off's parasitics or the flow's own. No layout was changed.

Input hold in the model read-back
---------------------------------

Sign-off keeps only each endpoint's worst path. At many inputs it therefore has no hold figure of the
port's own, and where it has one, the figure can belong to a path other than the port's worst. The
read-back held input hold to the optimistic limit alone and put up to 26.9 ps of pessimism down to
this. A session on the routed engine now times the worst hold path of each stream and ring input,
with sign-off's parasitics and the read-back's own constraints (the core clock at ``clk_ref``, the
locked PLL at zero delay, each budget counted from its reference register's latency), and the
read-back holds the model to 3 ps of it in both directions. That session must not read a port more
than 3 ps above sign-off's figure for the same port, because a port's worst path can be no better
than another path from it. Every input passed at every corner:

.. code-block:: text

   stream_in  hold   own       131 of 131      154.5      154.6       +0.2 s_axis_tdata[68]         -0.0 s_axis_tdata[43]
   ring_in    hold   own         9 of  9       92.5       92.6       +0.1 ring_in_data[3]          -0.0 ring_in_data[2]
   ENGINE VIEWS SS PASS: every compared port within 3 ps both ways

.. list-table:: Input hold, model minus each port's own worst path (ps)
   :header-rows: 1

   * - Corner
     - Stream inputs
     - Ring inputs
     - Stream inputs with a sign-off figure
     - Sign-off figure above the own path, at most
   * - SS
     - +0.2 to -0.0
     - +0.1 to -0.0
     - 68 of 131
     - 27.0 (``s_axis_tvalid``)
   * - TT
     - +0.1 to -0.0
     - +0.0 to -0.1
     - 72 of 131
     - 14.6 (``s_axis_tdata[10]``)
   * - FF
     - +0.1 to -0.0
     - +0.0 to -0.1
     - 80 of 131
     - 8.5 (``s_axis_tdata[10]``)

The pessimism lay in the comparison, not in the models. No own path read more than 0.2 ps above
sign-off's figure for its port. The own paths also lower the worst stream input hold slack in the
functional mode, which sign-off's kept paths put at +157.7 ps (SS) and +108.3 ps (TT) and the own
paths at +154.5 and +101.2 ps, both at ``m_axis_tready``. At FF both read +63.1 ps.

``make handoff-views-hold-fault`` adds 5 ps to the hold arc of ``s_axis_tvalid`` in a copy of the SS
model, and the read-back fails with ``pessimistic hold s_axis_tvalid -4.9``. The former comparison
passed the same copy, reading -31.9 ps against sign-off's figure with no pessimistic limit. A copy of
the SS own paths with 5 ps more at ``s_axis_tdata[65]``, where sign-off's figure is the port's own
path, fails with ``own path above sign-off s_axis_tdata[65] +5.1``. The port-by-port table of the
stream inputs (``make readback-table``) now carries the own path beside sign-off's figure.

Hold padding on the worst setup path
------------------------------------

The engine's worst setup path runs from ``s_axis_tdata[37]`` to ``main_data_q[37]`` of the stream
input buffer, +25.8 ps at SS in the functional mode. Six hold buffers lie between the pin buffer and
the register, 253.5 ps of the path at SS together with the 87 um port wire ahead of the first of
them (sign-off's report, ns):

.. code-block:: text

     1   15.6166    0.0589    0.0594    0.9469 v input1519/Y (BUFx4_ASAP7_75t_R)
     1    0.6234    0.0132    0.0601    1.0070 v hold5612/Y (BUFx2_ASAP7_75t_R)
     1    0.5323    0.0105    0.0290    1.0361 v hold5714/Y (BUFx2_ASAP7_75t_R)
     3    3.1171    0.0367    0.0480    1.0840 v _19561_/Y (AO32x1_ASAP7_75t_L)
     1    0.6832    0.0183    0.0563    1.1403 v _19562_/Y (AO32x1_ASAP7_75t_R)
     1    0.6076    0.0151    0.0419    1.1822 v hold2169/Y (BUFx4_ASAP7_75t_R)
     1    0.6297    0.0151    0.0407    1.2230 v hold2170/Y (BUFx4_ASAP7_75t_R)
     1    0.6363    0.0151    0.0408    1.2638 v hold2171/Y (BUFx4_ASAP7_75t_R)
     1    0.7109    0.0153    0.0410    1.3048 v hold5565/Y (BUFx4_ASAP7_75t_R)
                                        0.0258   slack (MET)

The router's timer reads the path at +25.9 ps, and at +254.1 ps with the six buffers taken out, so
they cost 228.2 ps of setup.
``_19561_`` is the skid register's input mux and feeds ``skid_data_q[37]`` directly and
``main_data_q[37]`` through ``_19562_``.

Hold on this path binds at FF in the shift mode. The input's minimum delay of 0 counts from the
reference register's early clock arrival, hold is checked at the capture register's late arrival,
and a port's input delay takes no reconvergence credit. The whole early-to-late spread of both clock
paths therefore counts, on top of the real skew between the two registers. In the shift mode the
clock comes through the PLL's bypass arc, which carries twice the derate and adds 32.8 ps of spread
(143.3 to 176.1 ps at its output). The library gives the flip-flop's D pin hold arcs conditioned on
``SE`` low and a default arc without a condition, and the check at D stays in the shift mode with
``SE`` held high. The constraints have no mode for the capture cycles of scan test, so this is the
only hold check on D under the bypass clock.

.. list-table:: Hold at FF, ``s_axis_tdata[37]`` to ``main_data_q[37]`` (ps, router's timer, sign-off's parasitics)
   :header-rows: 1

   * - Term
     - Functional
     - Shift
   * - reference register, early arrival
     - 234.1
     - 377.4
   * - capture register, late arrival
     - 295.9
     - 472.0
   * - of the difference, derate spread at both registers
     - 47.6
     - 80.5
   * - of the difference, skew at nominal delays
     - 14.2
     - 14.1
   * - uncertainty and hold time
     - 16.7
     - 16.7
   * - data delay needed from the port
     - 78.5
     - 111.3
   * - data delay without the six hold buffers
     - 75.3
     - 75.3
   * - hold slack without the six hold buffers
     - -3.2
     - -36.0
   * - hold slack as built
     - +89.8
     - +57.0

The six buffers give 93.0 ps at FF where 36.0 ps would do, and 32.8 ps of those 36.0 come from the
bypass arc in the shift mode. The other 57.0 ps are left over from the repair rounds. The figures
below are the flow's own timer on each saved database, in the flow's four scenes, as each round saw
the path:

.. list-table:: Shift mode hold at FF, ``s_axis_tdata[37]`` to ``main_data_q[37]`` (ps)
   :header-rows: 1

   * - After
     - Parasitics
     - Margin asked
     - Buffers added on the path
     - Slack
   * - clock tree repair
     - placement estimate
     - 20
     - ``hold2169``, ``hold2170``, ``hold2171``
     - +21.1
   * - global route repair
     - global route estimate
     - 15
     - ``hold5612`` (ahead of the mux), ``hold5565``
     - +38.8
   * - detailed route
     - the flow's extraction
     -
     -
     - +31.1
   * - routed repair round
     - the flow's extraction
     - 30
     - ``hold5714`` (ahead of the mux)
     - +42.6
   * - sign-off
     - sign-off's extraction
     -
     -
     - +57.0

The global route round padded two drivers of the same path in one pass and left it 24 ps above its
margin, of which detailed routing took back 7.7 ps. The routed round asks for 30 ps, resized 1,282
cells and stopped at its limit of 5,174 buffers. It added ``hold5714`` although a session that loads
its database and extraction as it does reads this path at +31.1 ps and the skid register's at
+33.5 ps, both above its margin. The round logs no figure by path, so why it padded this one is open.
Sign-off's extraction then puts 14.4 ps more delay on the data path than the flow's does
(``hold5612`` with the port wire 31.7 against 25.7 ps at FF, ``_19562_`` 18.6 against 12.3 ps). Of
the 57.0 ps, 31.1 ps were left by the
earlier rounds, 11.5 ps by ``hold5714`` and 14.4 ps by the extraction.

All eleven hold buffers of this port sit by its registers, at the far end of the port wire (the pin
buffer at y = 426.3 um, ``hold5612`` at 338.9 um, ``main_data_q[37]`` at 322.1 um). Only
``hold5612`` and ``hold5714`` come ahead of the mux, so the other nine pad each branch on its own,
four on the main branch and five on the skid branch. At FF in the shift mode the main register needs
36.0 ps and the skid register 51.4 ps. Padding of 36.0 ps ahead of ``_19561_``, anywhere between the
pin buffer and the mux, with 15.4 ps more on the skid branch, would meet both with the fewest
buffers. Where the shared padding sits along the wire changes its delay little. What sets the setup
slack is how much padding lies on the path to ``main_data_q[37]``.

Taking ``hold2170``, ``hold2171`` and ``hold5565`` out in the timer leaves ``hold5612``, ``hold5714``
and ``hold2169`` on the path. It then has +7.3 ps of hold at FF in the shift mode, +40.1 ps in the
functional mode and +148.8 ps of setup at SS, and the skid register's paths are unchanged. Padding
of exactly 36.0 ps at FF would cost about 88 ps at SS, at the ratio the six buffers show (228.2 ps at
SS for 93.0 ps at FF), which would give about +166 ps. The engine's worst setup would then be the next
stream input, ``s_axis_tdata[1]`` at +28.3 ps. The eight worst setup endpoints of the engine at SS are
stream inputs between +25.8 and +32.5 ps, and 48 stream input endpoints lie under +40 ps. In the
shift mode at FF, sign-off's 319 kept hold paths from the stream inputs read +30.2 to +68.7 ps
(median +48.7 ps), so padding beyond need is common to these inputs. How it is made up varies by port
(``s_axis_tdata[34]`` has no hold buffer and takes its delay from three slew buffers on its wire).

Not checked
-----------

The removals are timer estimates on the signed-off layout. Nothing was placed or routed again, each
merged net keeps the parasitics of the piece that remains (the removed buffers lie within 2 um of the
register), and the shared arrangement was not timed. The clock tree and global route figures are
the router's estimates on the saved databases after each round, not the rounds' own figures. Only
``s_axis_tdata[37]`` was traced round by round.
