Stream input buffers at the pins
================================

The engine's timing models read the stream inputs up to 6.5 ps optimistic at hold and 7.4 ps
pessimistic at setup against sign-off on the release 1.0 build, both at ``s_axis_tdata[24]`` at TT.
The read-back held input hold to a limit of 8 ps, and the integration notes asked the chip for 8 ps
of hold margin there. The cause was the port wire. The placement had buffered every input at its pin,
but setup and hold repair then replaced or moved those buffers towards the registers, so at least 40 of
the 131 stream inputs drove 60 to 78 um of wire before their first cell. At sign-off the chip's driving cell
(BUFx2, from the constraints) drives that routed wire, while a timing model gives the port one lumped
pin capacitance, and the two disagree by a few ps in both directions.

Each stream input (``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` and ``m_axis_tready``) now
drives one BUFx4 that the placement puts in the row under its pin. The buffer is legalized once and
then held (placement status FIRM), and the port net and the buffer are kept out of repair, so hold
buffers and resizing act after the buffer. The longest port wire is now 2.0 um (``s_axis_tdata[120]``),
and the wire to the registers is part of the model's arc. The read-back limit is 3 ps in both
directions at every compared arc. RTL, constraints and ports are unchanged.

Runs
----

Before: the hand-off read-back of the release 1.0 build (the whole run of c5bdaf3). After: the whole
``make signoff`` run of commit 800dc32 at 10 threads, then ``make handoff THREADS=10`` on the same
build. The port-by-port table, with sign-off's slack, the model's slack and their difference for each
stream input at SS, TT and FF, setup and hold, is ``stream_input_readback.csv``, written by

.. code-block:: text

   python3 scripts/readback_table.py --before BEFORE/handoff/work/readback --after build/handoff/work/readback \
     --before-label ... --after-label ... --out runs/stream_input_readback.csv

Model minus sign-off over the stream inputs, in ps (positive where the model is optimistic):

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Release 1.0
     - 800dc32
   * - SS
     - setup
     - -0.0 to -6.8
     - +0.1 to -0.3
   * - SS
     - hold
     - +6.0 to -26.7
     - +0.2 to -26.9
   * - TT
     - setup
     - -0.0 to -7.4
     - +0.0 to -0.3
   * - TT
     - hold
     - +6.5 to -9.0
     - +0.2 to -14.6
   * - FF
     - setup
     - -0.1 to -6.2
     - -0.1 to -0.3
   * - FF
     - hold
     - +5.2 to -4.2
     - +0.2 to -8.5

The large negative hold figures are not model errors. Sign-off keeps only each endpoint's worst path,
so a port whose hold path ends on a register that another port reaches with less slack has a sign-off
figure above its own worst path, and the model reads lower. The read-back therefore bounds input hold
by the optimistic limit alone, and compares hold at the ports for which sign-off has a figure (68, 72
and 80 of 131 at SS, TT and FF after the change). Every other group (stream outputs, ring inputs and
outputs) reads within 0.9 ps both ways, as before.
The read-back has since compared input hold with each port's own worst hold path, both ways, and
the table carries that figure (record "Stream input paths").

Engine slack on the stream inputs
---------------------------------

Worst sign-off slack over the 131 stream inputs, in ps, from each run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.0
     - Setup, 800dc32
     - Hold, release 1.0
     - Hold, 800dc32
   * - func
     - SS
     - +39.7
     - +25.8
     - +130.1
     - +157.7
   * - func
     - TT
     - +182.3
     - +178.9
     - +89.2
     - +108.3
   * - func
     - FF
     - +264.0
     - +257.1
     - +61.5
     - +63.1
   * - shift
     - SS
     - +8,969.6
     - +8,955.7
     - +60.0
     - +84.3
   * - shift
     - FF
     - +9,231.2
     - +9,224.2
     - +28.6
     - +30.2

The engine's worst setup path is now a stream input (``s_axis_tdata[37]`` at SS, +25.8 ps), where
release 1.0 had +39.7 ps at ``s_axis_tdata[9]``. The pin buffer now drives the 70 um wire, and hold
repair at FF puts its delay (six buffers, about 250 ps at SS on that path) after the pin buffer. The
AXI4-Stream budget of 450 ps is unchanged. Flat timing over both levels reads the same path at
+12.0 ps, 13.8 ps below sign-off, because the flat check's budget reference register differs from
sign-off's. Both meet.

Not done
--------

The buffer is one fixed size (BUFx4) for every input, chosen for the 60 to 80 um of wire to the
registers. No other size was tried, and the input capacitance the chip's driver sees is the BUFx4's
pin and about 2 um of wire.
