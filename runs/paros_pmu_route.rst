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
The open items of the second pass's sign-off stood in signoff/pending with
their figures.

The feed points were then moved a micron inside the strap ends, so that a
build from a clean checkout, whose planned slice outlines now match the
routed slices, finds every point on its straps. This dropped 14 VDD points
at the die's top and bottom edges. ``signoff run --only ir`` with the
committed points read the same figures (VDD passes with 184 points, VSS
3.7303% with 70 points).

Third pass
----------

The third pass (flow at commit 598dcf0, built on the same slices) went in
to close the four open sign-off items and the two flat-timing misses.

Power grid
~~~~~~~~~~

The drop was judged by regridding the second pass's routed database with
each candidate grid and running ``signoff run --only ir`` on it, with the
same cells, power and feed points taken from the new straps.

.. list-table:: Static drop on the routed second pass, by grid
   :header-rows: 1

   * - Mesh (M8 and M9)
     - VDD
     - VSS
     - Worst node
   * - 1.6 um straps 0.4 um apart, 10.8 um pitch, east arm to 112 um
       (second pass)
     - 2.37%
     - 3.73%
     - histogram banks' gate (149.2, 119.3)
   * - same straps, M9 set from the pads, M8 set from the notch
     - passes
     - 4.40%
     - histogram lane 2's bank pin (143.4, 104.2)
   * - 1.6 um straps 1 um apart, 5.4 um pitch (third pass)
     - 1.89%
     - 2.16%
     - histogram banks' gate (149.2, 119.3)

Sign-off powers each 128x64 bank at 5.08 mW, twice the estimate, so the
four histogram banks draw about 29 mA in a 45 x 34 um corner, and it reads
M8 and M9 at 0.4 ohm a square. Reaching the notch edge alone moved the
worst node onto a bank pin. What cured it was metal: the deck allows M8
and M9 no wider than 2 um and wants 1 um between long wide edges, so the
mesh now has eight pairs to the 43.2 um pad pitch, and every pad covers
three straps of its own net (VSS had 70 feed points against VDD's 184, and
now has 210 against 297). The M8 pairs are placed from the notch, and the
grid script drops any via whose cuts leave its own metal: with the old
offsets it dropped 24, where short M7 stubs in the port strip ended 30 nm
inside the lowest M8 strap and their single row of cuts stood 2 nm below
it, the 42 V7.AUX.1 cuts at y = 4.44 um.

scan_en and clock leaves
~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` now gets a planned tree after global placement: 128 BUFx4
leaves with at most 20 SE pins each, 16 BUFx8 and 2 BUFx12f above them,
and a BUFx16f port buffer. The routed top reports no slew violation on an
SE pin before its ECO (the second pass had 24 at up to 414 ps). Inside the
slices the worst SE slew at SS is 96.6 ps (south) and 111.1 ps (west)
against 320 ps, so the slices keep their repair-built trees.

On the second pass every clock leaf that spanned 40 um or less with its
registers read at most 31 ps of clock-pin slew at TT, and the two over
60 um read 56.3 and 66.4 ps. Leaves are now split at 40 um: three of bank
group B's leaves were moved or copied. A first attempt also moved a buffer
that drove both registers and leaf buffers, which put 100 ps on its
leaves' wire at FF and left hold at -52.8 ps after global routing; only
leaves that drive registers alone are split now.

Quadrant window
~~~~~~~~~~~~~~~

The top's view and flat timing differed by 21 ps at the capture flop of
``q0_event[185]``. The slice's SS view holds the input 119.1 ps before
``ev_clk`` at the pin, as a single number. The slice's own timing with
its constraints' driving cell reads 105.4 ps (97.0 ps of input buffers
plus 19.3 ps of setup against 221.7 ps of clock), so the view is 13.7 ps
optimistic, because it was built with an ideal edge on the input. In flat
timing the RVT HB4 cell in front of the pin drives a 46 ps edge, which
slows the slice's first buffer by 11 ps, and the top's clock mux adds
3.6 ps of clock, so flat timing reads 98.0 ps: 21.1 ps less room than the
view.

The RVT HB4 cells that hold repair chose give 36 ps at FF and 110 ps at
SS, and five of them left no room. Hold repair now uses SLVT HB4 cells
alone (33 ps at FF, 57 ps at SS). Offered every buffer, it had strung
11,338 small ones, stopped at its limit (RSZ-0060) and left -90 ps; with
the one cell it placed 7,253 and met the margin.

Shift mode
~~~~~~~~~~

The top's shift constraints now give the slices' epoch pins the slices'
own exception, which ``make epoch-sync-proof`` (now ``make sync-proof``) supports from the netlists
(nothing that shifts out depends on the synchronizers). On the flat
netlist the exception goes through those pins, since they are endpoints
only in the slices' views. Flat timing of the third pass then missed
shift hold by 20.2 ps at SS from ``ahb_resetn`` into the prof_clk reset
synchronizer, whose budget reference moves into the slices in flat
timing; the tester holds that reset released while it shifts, so its
removal there is left out as for the other resets (commit d09d9d4).

.. list-table:: Third pass, routed, before sign-off
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - prof_clk setup at SS, flow's view
     - +7.5 ps
     - +33.7 ps
   * - prof_clk hold at FF, flow's view
     - +9.9 ps
     - +10.0 ps
   * - quadrant setup at SS, flow's view
     - +3.6 ps
     - +157.9 ps
   * - flat timing, func SS setup / FF hold
     - -17.5 ps / +3.4 ps
     - +12.7 ps / +2.9 ps
   * - flat timing, shift SS / FF hold
     - -32.1 ps / -18.5 ps
     - +0.2 ps / +4.9 ps (with commit d09d9d4's constraints)
   * - prof_clk insertion and skew (clock table)
     - 445.6 ps, 95.4 ps
     - 450.0 ps, 98.0 ps
   * - ev_clk insertion from the top pin
     - 330.1 ps
     - 330.2 ps

The prof_clk skew is set by the histogram banks' SRAM branch, which reads
448 ps after routing against 392 ps when the tree was balanced on the
placement's wire estimate, and by the ungated branch's earliest register
(352 ps). The shift hold of +0.2 ps at SS is on slice 1's tick Gray bus
into its sampler's synchronizer, which the slice's own shift constraints
time.
