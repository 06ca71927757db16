Slice routing runs
==================

Both outlines were taken from their placed databases (COUNTERS = 12)
through the clock tree, global and detailed routing, a routed ECO and fill,
with 4 threads a run and the two outlines side by side. Global routing
stayed on M2 to M5 with no overflow in any run, and detailed routing ended
with no violation each time, in about 31 minutes. The tree and its table
are described in Slice clock tree trials.

First pass
----------

The south outline met timing after routing (setup +10.0 ps at SS, hold
+2.8 ps at FF). The west outline missed setup on 25 endpoints, all of them
``staged_value`` registers of the feed behind ``rec_ready``::

  104   88.4   86.8   40.1  895.1 v place2605/Y (BUFx10_ASAP7_75t_L)
    1    0.6   65.0  159.7 1054.8 ^ _30628_/Y (NAND2x1_ASAP7_75t_R)
                             -22.4   slack (VIOLATED)

Placement had left the load enable of the 64-bit record register on one
buffer with 104 loads, and repair at global route did not split it. A
fanout limit of 32 in the repair session after the tree, which holds in
that session alone, split it with 233 other nets (369 buffers).

A routed ECO that extracted the wires and wrote the database from the same
session broke the layout: extraction drops the router's patches, and the
rerouted database then held 855,755 violations on the south outline and
stopped the router on the west one (``checkConnectivity break, net
events[89]``). The ECO now extracts in a session of its own.

Sign-off of the first south layout also found hold misses in the shift
mode, where ``scan_clk`` drives both trees and the crossings between them
become paths of one clock::

  fail hold/shift/SS: -0.059949 ns (at least 0), u_slice.u_feed.tick_gray[14]_reg/QN to u_slice.u_sampler.u_tick_sync.stage1[14]_reg/D; 67 of 8317 endpoints miss

The repair stage after the tree now runs a second session on the shift
constraints for hold alone. In that session the clock gates' test enable
is freed, since OpenSTA passes no rising edge through an ICG whose SE is
held at 1. The first version of the session held it, repaired only the
ungated registers, and sign-off of the second pass still read -53.5 ps at
SS on ``read_gray[2]`` to ``u_read_sync.stage1[2]`` (47 endpoints).

Second pass
-----------

The shift-mode hold repair put 380 (south) and 589 (west) buffers on the
crossings and the event inputs. Global routing then read setup at -51 and
-57 ps before its repair and -2.4 and -2.2 ps after it. Detailed routing
left the west outline at hold -1.1 ps at FF, which the routed ECO repaired
with 66 cells on 131 rerouted nets.

The event inputs still miss hold by a few ps in the shift mode. A routed
ECO for them (333 hold buffers on the south outline) broke their setup in
the functional mode by 35 ps. The shift mode counts their input delay from
the mean arrival of all registers on ``scan_clk``, which takes in the 309
registers of the ``prof_clk`` tree, about 90 ps earlier than those of
``ev_clk``. That mean lies about 7 ps before the functional one, and the
same inputs cannot meet hold in one mode and setup in the other. That ECO was dropped, and the miss is
left to the constraints.

A routed ECO that also ran ``repair_design`` with the fanout limit added 7
more fanout buffers on the west outline, timed on estimated wires, and
read -44.8 ps at SS once extracted. The ECO now repairs timing alone.

Third pass
----------

With the gates freed, the shift-mode session put 676 (south) and 763
(west) hold buffers in, and the crossings met hold in that mode. Global
routing then read -15.0 ps (south) and -2.2 ps (west) after repair. The
south misses are in the register address decode, behind buffers that the
fanout limit had added with 32 loads each::

    32   33.8  218.5  106.1  655.8 ^ fanout5449/Y (BUFx2_ASAP7_75t_L)

The west outline routed to +4.1 ps and hold -0.0 ps, and its ECO (59
cells, 118 nets) left +2.4 ps at SS and +2.8 ps at FF. Sign-off of it is
open only on shift-mode hold of the event inputs, by 1.0 ps at SS.
Sign-off of the south outline reads setup -16.3 ps at SS on 16 endpoints
and shift-mode hold -2.6 ps at FF on 34 event and context inputs.

The south outline routed to -16.3 ps at SS (TNS -85 ps). Its ECO resized
or added 18 cells and then stopped the router with DRT-1231 on scan pins
beside them (``threshold[12]_reg/SI``, ``threshold[8]_reg/SE``,
``issue_tag_q[3]_reg/SE``). Rerouting the nets of every cell within a
micron of a changed one (1,044 nets) let the router run, but it ended with
1,725 markers (613 shorts, 522 end-of-line keep-outs), so that database was
dropped. The south outline is handed over from its detailed route with the
ECO limited to hold, which had nothing to repair, and hold alone is now the
ECO's default. The west outline was built with the setup ECO.

.. list-table:: Routed results, functional mode, extracted
   :header-rows: 1

   * - Run
     - Outline
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, FF
     - Shift hold WNS
     - Router violations
   * - first pass
     - south
     - +10.0 ps
     - 0
     - +2.8 ps
     - -60 ps (SS)
     - 0
   * - first pass
     - west
     - -22.4 ps
     - -339 ps
     - +2.0 ps
     - not run
     - 0
   * - second pass
     - south
     - +1.2 ps
     - 0
     - +1.5 ps
     - -4.7 ps (FF)
     - 0
   * - second pass with ECO
     - west
     - +1.4 ps
     - 0
     - +1.0 ps
     - -8.3 ps (FF)
     - 0

Fourth pass
-----------

Two changes went into this pass, both ahead of detailed routing. Every
repair after the tree and at global route now aims at a setup margin of
20 ps, and global routing repairs in up to three rounds, each followed by
legalization and an incremental route, because the earlier single round
ended at +56 ps in its own estimate and lost about 70 ps once the repaired
cells were legalized and routed again. The event-edge inputs also get
their earliest change 20 ps after the mean ``scan_clk`` arrival in the mode
shift, which is the slice's own budget for those pins. The top delivers
them through its hold delay cells and times them into the slice's Liberty
hold arcs.

::

  route: repair round 0 leaves setup 0.6 ps at the slow corner        (west)
  route: repair round 2 leaves setup -2.4 ps at the slow corner       (south)
  eco: setup 3.6 ps and hold 0.3 ps need no hold repair               (west)
  eco: setup 6.5 ps, hold -5.5 ps, repairing hold                     (south)
  SIGNOFF PASS paros_slice_west: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The south outline's worst path at global route was an event input behind
three hold buffers, and its ECO added or resized 160 cells on 2,803
rerouted nets with no router marker. Its sign-off passed every check, with
only its pending rows left to remove, at setup +0.18 ps and hold +0.17 ps.

.. list-table:: Fourth pass, sign-off figures
   :header-rows: 1

   * - Outline
     - Setup WNS
     - Hold WNS
     - Power
     - Cell area
     - Verdict
   * - south
     - +0.18 ps
     - +0.17 ps
     - 10.33 mW
     - 3,909 um2
     - every check passed (run at commit 827d2ba with --record); the run at 02b4f23 decides
   * - west
     - +4.53 ps
     - +0.78 ps
     - 9.85 mW
     - 3,869 um2
     - SIGNOFF PASS (run at commit fafa7a9 with --record)

Not checked here: flat timing with the top, and the views against a flat
run. The SPEF of each corner is one extraction, since ASAP7 has one set of
RC rules.
