Top routing and first full sign-off
===================================

The top (``paros_pmu``) was taken from its placed database through scan
stitching, its planned clock trunks, repair in both modes, global and
detailed routing on M2 to M7, a routed ECO in each mode, fill, GDS and the
hand-off views, with 4 threads a run. Both slices were built first, and the
top read their routed Liberty views and latency. Global routing had no
overflow and detailed routing ended with no violation in every run.

.. image:: paros_pmu_route.png
   :width: 45%

First pass
----------

Hold repair after the tree stopped with RSZ-0060 (maximum buffer count)
after 4,501 buffers, at -161 ps. The slices' Liberty views hold each
quadrant pin about 216 ps after the edge at SS, because the capture flops
see ``ev_clk`` about 240 ps after the slice pin, and the platform bars the
HB delay cells, so plain buffers were stacked ten deep::

  slow  ev_clk0    setup wns   563.6 tns       0.0 ps (  276)  hold  wns  -216.0 tns  -57343.1 ps (  276)

The HB2 to HB4 delay cells are now free for the top's repairs, and the hold
repair may add buffers up to half the cell count. The quadrant inputs then
took 4,983 delay cells.

Flat timing of the earlier layout read setup -216.9 ps on every quadrant
clock, through those delay cells. There the quadrant budget counted from
the slices' register mean (308 ps), while the top's sign-off, which reads
the slices as Liberty views and finds no top register on ``ev_clk{q}``,
counts it from the edge at the top pin. The top's constraints now count it
from the pin in every view (review row S9), and flat timing at SS passed.

Sign-off of the first routed top (flow at commit 58381a0) failed on these
items::

  fail slew/func/SS: 3 pins over; worst _12808_/Y 0.3385 ns (at most 0.32)
  fail reset/ev_rst*_n: ev_rst0_n reaches u_slice0.ev_rst_n, which is no flip-flop
  fail slew/func/TT: 124.44 ps (at most 60), smp_ready[1]_reg/CLK; 9 of 2305 pins over
  fail drop/VSS: 3.7481 % (at most 2.5), 26.2 mV at u_histogram_region.u_gate.u_icg_banks (149.229, 119.34)
  fail rule/V7.AUX.1: 42 of 'V7 must be inside M7 and M8' at (92.21, 4.44) in paros_pmu

Its clock table read a ``prof_clk`` skew of 133 ps against 100, from
registers that the tree builder hung on buffers high in the leaf tree
(the enable register of bank group B at 326.9 ps, against a branch mean of
375.7 ps). Flat timing found hold at FF 3.9 ps short on the quadrant inputs
into slice 1, and 9.6 ps short in the mode shift on slice 1's crossings,
whose ``ev_clk`` pin got ``scan_clk`` 63 ps before its ``prof_clk`` pin at
FF through an HB delay cell that had matched the trunk at SS.

Second pass
-----------

Five changes went in together: a delay cell in front of every register
more than 20 ps early against its branch and of every register hung
between clock buffers (89 cells), buffers alone to balance ``scan_clk`` at
the slice pins, 20 ps of extra hold margin on the quadrant inputs in the
repair sessions, slew repair at a 20% margin in the routed ECO, and the
reset and chain-output crossings into the slices listed as such.

.. list-table:: Top, routed, flow's own extracted timing
   :header-rows: 1

   * - Pass
     - prof_clk setup, SS
     - prof_clk hold, FF
     - Shift hold, FF
     - prof_clk insertion and skew
     - ev_clk insertion from the top pin
   * - first (commit 58381a0)
     - +0.2 ps
     - +8.4 ps
     - +7.9 ps
     - 460.0 ps, 133.0 ps
     - 330.1 ps at most
   * - second (commit c79e5f4)
     - +7.5 ps
     - +9.9 ps
     - +7.3 ps
     - 445.6 ps, 95.4 ps
     - 330.1 ps at most

The 20 ps of extra hold margin on the quadrant inputs left their setup at
+3.6 ps at SS in the top's own view.

Sign-off of the second pass passed slack in both modes (setup +3.6 ps,
hold +8.1 ps), crossings, lvs, equivalence, gate-level simulation, mutants
and the levels check, and failed on four items::

  fail slew/func/SS: 24 pins over; worst u_group_a.g_bank[3].address[6]_reg/SE 0.4142 ns (at most 0.32)
  fail slew/func/TT: 66.377 ps (at most 60), u_group_b.data[52]_reg/CLK; 11 of 2305 pins over
  fail drop/VSS: 3.7303 % (at most 2.5), 26.1 mV at u_histogram_region.u_gate.u_icg_banks (149.229, 119.34)
  fail rule/V7.AUX.1: 42 of 'V7 must be inside M7 and M8' at (157.01, 4.44) in paros_pmu

Flat timing of the second pass::

  flat_timing: func   SS  all groups setup wns    -17.5 ps
  flat_timing: func   FF  all groups hold  wns      3.4 ps
  flat_timing: shift  SS  all groups hold  wns    -32.1 ps
  flat_timing: shift  FF  all groups hold  wns    -18.5 ps

The quadrant inputs into slices 0 and 1 now miss setup, since the extra
hold margin added delay cells whose delay at SS is about 2.4 times that at
FF. The shift-mode misses run from the top's epoch register into slice 1's
epoch synchronizer, whose hold the slice's own constraints leave to the
synchronizer in every mode and the top's shift constraints still time.
The sign-off of the second pass is summarized in the README and its open
items stand in signoff/pending with their figures.

The feed points were then moved a micron inside the strap ends, so that a
build from a clean checkout, whose planned slice outlines now match the
routed slices, finds every point on its straps. This dropped 14 VDD points
at the die's top and bottom edges. ``signoff run --only ir`` with the
committed points read the same figures (VDD passes with 184 points, VSS
3.7303% with 70 points).

Not yet fixed
-------------

- The east arm's M8 and M9 straps end at 112 um, 9 um below the notch, and
  the histogram banks' register files sit above them. Points on the last
  row of VSS pads were kept on those straps where the pads overlap their
  ends, which brought the drop from 5.5% to 3.7%. The grid itself must
  reach the notch edge.
- 42 V7 cuts at the bottom edge near x = 92 um lie outside M8, where the
  core grid's lowest M8 strap meets the gap between slices 0 and 1.
- The ``scan_en`` tree to bank group A and one histogram lane is over the
  320 ps slew limit after routing (up to 414 ps at SS). The routed slew
  repair, even with the test controls freed, left it.
- Eleven flops of bank group B see 66.4 ps of clock slew at TT against 60.
