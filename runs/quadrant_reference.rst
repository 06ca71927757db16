Quadrant budget from the slices' register mean
==============================================

The top's constraints count the quadrant inputs' 50% budget from the
``ev_clk{q}`` edge at the top's pin, and the top's hold repair delays every
quadrant input so that data changing at that edge meets hold at the
slices' capture flops. This run times the other balance that a chip's
clock tree could pick, with the quadrant's launching registers balanced
against the slices' registers. The quadrant then launches at the mean
arrival of ``ev_clk{q}`` at those registers, not at the pin's edge.

``make flat-timing-quadrant-mean`` runs flat timing of the mode func at SS
and FF with ``FLAT_QUADRANT_REFERENCE=mean``. Each quadrant's input delays
(454.5 ps and 0 ps) are moved later by the mean arrival of its clock at the
3,905 registers of slice q, measured in the same session on the propagated
tree, midway between the early and late arrival of each register, as the
constraints' own reference pins are. The quadrant inputs' slack is reported
before and after the move. The target exits 0 once both corners have
reported, and fails only when a session cannot run or measure the mean.

The databases are those of the release 1.1 rebuild, ``make signoff`` in a
clean clone at commit 3b90b49, started at 08:14 UTC on 2026-12-26. Its
flat timing with the budget from the pin gives the release run's figures
(func setup +12.7 ps at SS, hold +0.9 ps at FF). The command, with the
build folder linked to that rebuild's levels::

  make flat-timing-quadrant-mean FLAT_REPORTS=DIR/flat

It took 3 min 12 s and exited 0. The worst line of each corner::

  flat_timing: func   SS  q1 mean arrival of ev_clk1 at the registers 291.0 ps
  flat_timing: func   SS  q1 from the mean     setup wns   -143.8 tns   -34725.7 ps (276 of 276 negative)  hold  wns    306.1 tns        0.0 ps (0 of 276 negative)
  flat_timing: func   FF  q0 mean arrival of ev_clk0 at the registers 172.9 ps
  flat_timing: func   FF  q0 from the mean     setup wns    111.7 tns        0.0 ps (0 of 276 negative)  hold  wns    191.5 tns        0.0 ps (0 of 276 negative)

.. list-table:: Quadrant inputs, worst slack (ps), budget from the pin and from the mean
   :header-rows: 1

   * - Corner
     - Quadrant
     - Mean arrival
     - Setup, pin
     - Setup, mean
     - Hold, pin
     - Hold, mean
   * - SS
     - q0
     - 291.2
     - +148.9
     - -142.3
     - +15.8
     - +307.0
   * - SS
     - q1
     - 291.0
     - +147.2
     - -143.8
     - +15.1
     - +306.1
   * - SS
     - q2
     - 276.5
     - +144.5
     - -132.0
     - +19.2
     - +295.6
   * - SS
     - q3
     - 277.2
     - +147.6
     - -129.6
     - +19.1
     - +296.3
   * - FF
     - q0
     - 172.9
     - +284.6
     - +111.7
     - +18.5
     - +191.5
   * - FF
     - q1
     - 172.8
     - +285.2
     - +112.4
     - +17.6
     - +190.5
   * - FF
     - q2
     - 163.6
     - +284.1
     - +120.5
     - +18.3
     - +181.9
   * - FF
     - q3
     - 164.0
     - +286.2
     - +122.2
     - +17.9
     - +181.9

Every one of the 1,104 quadrant inputs misses setup at SS, and each
quadrant's slack moves by exactly its mean arrival. The worst path runs
from ``q0_event[182]`` through six SLVT ``HB4`` delay cells and the port
buffer at the top (427 ps at SS), then three hold buffers and the input
buffer inside the slice (107 ps), into a capture flop that sees the edge
276.7 ps after the pin::

  745.7  745.7 v input external delay
  62.8  809.8 v hold11758/Y (HB4xp67_ASAP7_75t_SL)
  72.5 1174.2 v hold11761/Y (HB4xp67_ASAP7_75t_SL)
  27.9 1281.2 v u_slice0/hold4267/Y (BUFx2_ASAP7_75t_R)
        1281.3   data arrival time
   0.5 1185.7 ^ u_slice0/u_slice.u_capture.events_q[182]_reg/CLK (SDFHx1_ASAP7_75t_L)
        1139.0   data required time
        -142.3   slack (VIOLATED)

The delay cells that hold needs with the budget from the pin are what the
later launch cannot absorb. Nothing in the block was changed. The
integration notes state that the quadrant budget holds only with the
``ev_clk{q}`` pin balanced as a plain sink against the quadrant's launching
registers, and that the clock table's ``ev_clk`` latencies must not be
allowed for on that interface.

The mean is taken midway between the early and late arrival. The clock
table's mean at SS is the late arrival (314.4 ps for ``ev_clk0``), and with
it setup would read about 23 ps worse. In a separate session the 276
capture flops of each quadrant averaged within 5 ps of the mean over all
the slice's registers at SS and within 7 ps at FF, which changes no sign in
the table. Not run in this mode: the TT corner, and the mode shift, where
the quadrant inputs are tester ports timed from the mean arrival of
``scan_clk`` already.
