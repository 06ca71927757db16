Paros-PMU integration notes
===========================

Paros-PMU is delivered as one hardened block, ``paros_pmu``, which holds four
hardened counter slices in two outlines (``paros_slice_south`` and
``paros_slice_west``) and 12 SRAMs. Its outline is an L, and the trace funnel
is meant to sit in the northeast notch of the L. The structure, floorplan and
budgets are given in the Paros-PMU specification, the ports, registers and
resets in the Paros-PMU interface, and the insertion delay of every clock
region in the Paros-PMU clock table.

Release 2.0 delivers both slice outlines laid out again with four slice
mends, and a top rebuilt from its RTL on release 1.1's floorplan, pins,
macro places and clock plan. What changed for chip integration is listed in
Changes in release 2.0, below.

Unless a figure names another run, it comes from the routed databases of
release 1.1 (``make signoff`` at commit 8b43369). Where release 2.0 moved
a figure, Changes in release 2.0 gives the new one, from the release build
of release 2.0 (see the release run record, Release 2.0).

Changes in release 2.0
----------------------

Nothing changes at the ports: the same ports, pins, pin layers, outlines,
notch and feed pads as in release 1.1, and the same timing constraints and
port budgets. The slices' views are new, since both outlines were laid out
again.

- Four slice defects are mended (Paros-PMU interface, Counting, Snapshots
  and Latency sampler). A ``CTRL`` write discards the three events in the
  counter's pipeline. The sampler takes no request after ``prof_rst_n``
  until its tick counts, stamps each request with the tick of its own edge
  also after an ev_clk restart, and applies a ``SAMPLER`` write to the
  requests registered from two edges before it. Epoch changes close after
  an ev_clk restart give the newest epoch's records once, also when the
  feed's count synchronizer resolves late, and a drain's first record
  leaves one prof_clk cycle later than in release 1.1.
- The top's prof_clk tree gives a far group of leaves a copy of its branch
  buffer, so the skew is 87.1 ps over every sink of the hierarchy.
- The revision in ``ID`` bits 15:8 reads 0x03. ``IRQ_STATUS`` and
  ``IRQ_ENABLE`` bit 6 (snapshot completed) is built in, as release 1.2's
  ECO specified it (Paros-PMU interface, Control and status registers).
- The top's power grid has two M5, two M6 and four M7 strap sets where
  release 1.1 had one each, so that every channel between macros holds a
  strap pair of each net on those layers (see Supply and power grid). The
  M8 and M9 mesh and the feed pads are unchanged. In the top's LEF the
  obstructions still cover the L on every layer, while the ``VDD`` and
  ``VSS`` pin shapes and the via definitions follow the new straps (the
  ``VDD`` pin holds 210 M7 shapes against 136 in release 1.1).
- The figures that moved are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - ``prof_clk`` insertion from the top pin, skew
     - 447.1 ps, 94.6 ps
     - 444.0 ps, 87.1 ps in the top's clock table and over every sink of
       the hierarchy
   * - slices' routed setup and hold in sign-off
     - south +0.18 / +0.17 ps, west +4.53 / +0.78 ps
     - south +17.3 / +1.8 ps, west +2.2 / +2.9 ps
   * - top's routed setup and hold in sign-off
     - +33.7 ps, +0.7 ps
     - +37.0 ps, +7.3 ps
   * - flat timing, hold on every path (func FF, shift FF)
     - +0.9 ps, +0.7 ps
     - +6.7 ps, +7.3 ps
   * - top's static drop
     - 1.83% (VDD), 2.06% (VSS)
     - 1.35% (VDD), 1.97% (VSS)
   * - gate enable slack, at least
     - 541.1 ps (top)
     - 463.0 ps (slices), 445.6 ps (top)
   * - SLVT share of the design
     - 10.6%
     - 10.5%

Hand-off views
--------------

``make handoff`` writes one folder per level under ``build/handoff/``, from
the final database of each level, and then reads every view back (see
Checking the views). It first builds any level whose views are out of date,
which can take hours. Each file is named after its level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - ``paros_pmu``
     - ``paros_slice_south``, ``paros_slice_west``
   * - layout
     - ``LEVEL.gds``
     - the whole block with both slice layouts merged, SRAMs as empty cells
     - the whole slice
   * - abstract
     - ``LEVEL.lef``
     - the L as an OVERLAP polygon, no obstruction over the notch
     - a rectangle, obstructions on M1 to M5
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - mode func at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
     - the same three corners
   * - netlist
     - ``LEVEL.v``
     - Verilog after scan stitching, slices as instances, without fill and
       tap cells
     - Verilog after scan stitching, without fill and tap cells
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the top's own wires, slices and SRAMs as instances
     - the slice's wires
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - modes func and shift
     - modes func and shift

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction under the name of each corner. The constraints are
written out by the timer with every command resolved, so they need no script
of the project and can be read in any SDC-aware timer.

Each timing view is written in a session of its own, with one corner loaded,
from the functional constraints with no driving cell on the clock pins,
because your own clock tree drives them. The model holds no derate, so apply
the 5% on-chip variation of your own constraints to it as to any cell. An
output pin's capacitance in the view stands for the block's own wire to the
pin, and your timer adds it to the load of your net before it reads the
clock-to-output table. Each table is set so that it gives the routed arrival
at the constraints' output load (5 fF at the top, 4 fF at a slice). The
timer's model alone lumps that wire into its driver, and on the long nets to
the notch edge it gave up to 15.9 ps too little delay. The timing views
cover the mode func only (see What the hand-off leaves out).

The SRAMs are the kit's ``fakeram_256x64`` and ``fakeregfile_128x64``, which
have an abstract and a typical Liberty view but no layout. The GDS holds them
as empty cells of their own names, to be replaced by the real macros at
integration. The block's own timing reads every path through a snapshot or
histogram bank on that typical view with a 10% derate, so treat its figures
as estimates.

Outline and pins
----------------

The die of the top's database is the bounding box of the L, with the origin
at its southwest corner. The notch is left out of the L from its inner corner
at (107.57, 121.23) um to the northeast corner of the box. It has no rows,
cells or wires of the block, and the LEF has no obstruction over it, so you
can place the trace funnel there and route to it freely. Everywhere else the
LEF obstructs M1 to M9, so keep every other object out of the L.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area
     - Signal layers
   * - ``paros_pmu``
     - 255.74 x 325.62 box, notch 148.17 x 204.39
     - L of 52,989 um2
     - M1 to M7, supply mesh on M8 and M9
   * - ``paros_slice_south``
     - 117.77 x 59.94
     - 7,059 um2
     - M1 to M5
   * - ``paros_slice_west``
     - 59.94 x 117.72
     - 7,056 um2
     - M1 to M5

The pins of the top sit on four edges. The quadrant ports face the debug
spine, across which each quadrant's events arrive, and the other ports face
the funnel and the debug fabric in the notch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``q0_`` ports, ``ev_clk0``, ``ev_rst0_n``
     - south, under slice 0
     - M3
     - x 7.24 to 120.61, ``ev_clk0`` at x 63.91
   * - ``q1_`` ports, ``ev_clk1``, ``ev_rst1_n``
     - south, under slice 1
     - M3
     - x 135.05 to 248.41, ``ev_clk1`` at x 191.71
   * - ``q2_`` ports, ``ev_clk2``, ``ev_rst2_n``
     - west, beside slice 2
     - M4
     - y 77.20 to 190.48, ``ev_clk2`` at y 133.84
   * - ``q3_`` ports, ``ev_clk3``, ``ev_rst3_n``
     - west, beside slice 3
     - M4
     - y 204.92 to 318.20, ``ev_clk3`` at y 261.56
   * - ``hclk``, ``ahb_`` ports
     - notch, west side (x = 107.57)
     - M6
     - y 121.74 to 140.56
   * - ``prof_clk``, ``prof_rst_n``
     - notch, inner corner
     - M7
     - x 108.11 and 108.50 on y = 121.23
   * - ``trace_ready``, ``trace_valid``, ``trace_data``, ``irq``
     - notch, south side (y = 121.23)
     - M7
     - x 108.88 to 134.22
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - notch, south side (y = 121.23)
     - M7
     - x 134.61 to 150.74

Each quadrant's ports run along the outer edge of its slice, in the slice's
own pin order, with its clock at the middle of the slice's edge. The LEF
gives the exact place of every pin.

A slice has its event ports (``ev_clk``, ``ev_rst_n``, ``events``, ``ctx``
and the issue and return ports) on its long outer edge and every other port
on the long inner edge, with ``ev_clk`` and ``prof_clk`` at the middle of
their edges. The south outline has its event edge to the south and its pins
on M3, the west outline its event edge to the west and its pins on M4. Its
supply pins are M5 straps.

Placement of the slices
~~~~~~~~~~~~~~~~~~~~~~~

Slice q serves quadrant q and sits against the die edge nearest that
quadrant's side of the debug spine, so that its 256 event lines run straight
from the top's pins into its capture rows. An ASAP7 block cannot be turned by
90 degrees, so the slices of the west edge are the second outline, with the
same netlist.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Outline
     - Lower left corner (um)
     - Orientation
   * - ``u_slice0``
     - 0
     - ``paros_slice_south``
     - (5.04, 5.04)
     - R0
   * - ``u_slice1``
     - 1
     - ``paros_slice_south``
     - (132.84, 5.04)
     - R0
   * - ``u_slice2``
     - 2
     - ``paros_slice_west``
     - (5.04, 74.98)
     - R0
   * - ``u_slice3``
     - 3
     - ``paros_slice_west``
     - (5.04, 202.70)
     - R0

The channels between slices are 10 um wide. The 5 um strip along the south
and west die edges holds the input buffers, the ``ev_clk`` muxes and taps.
Bank group A and the histogram banks sit in the band above slices 0 and 1,
bank group B in the band beside slices 2 and 3, and the AHB slave, record
merge and trace link in the corner next to the notch.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pin
     - Relation
   * - ``prof_clk``
     - 1.0 GHz
     - inner corner of the notch
     - memory subsystem clock, asynchronous to the others
   * - ``ev_clk0`` to ``ev_clk3``
     - 1.1 GHz
     - middle of slice q's outer edge
     - one from each quadrant, asynchronous to each other and to the others
   * - ``hclk``
     - 500 MHz
     - west side of the notch
     - debug fabric clock, asynchronous
   * - ``scan_clk``
     - 200 MHz
     - south side of the notch
     - replaces every clock in the mode shift

No phase relation between any two clocks is needed, and you need not
balance them against each other. An ``ev_clk`` may stop. The block then
marks that slice missing in every snapshot after ``DRAIN_TIMEOUT``, the
other slices go on, and accesses to the slice's registers end with an error.
If prof_clk stops, AHB transfers end with ERROR after the bridge's bound of
256 hclk cycles, and are answered again once it runs.

Insertion delay
~~~~~~~~~~~~~~~

The block's trees are built and balanced inside, from each clock pin to
every register and SRAM, slices included. Your tree delivers each clock to
its pin. The figures below are from the edge at the top's pin at SS, with
the constraints' driver on the pin and the late 5% derate, taken from the
Paros-PMU clock table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``prof_clk``
     - 3,456
     - 352.5
     - 388.4
     - 447.1
     - 94.6
   * - ``ev_clk0``
     - 3,905
     - 289.1
     - 314.4
     - 326.4
     - 37.3
   * - ``ev_clk1``
     - 3,905
     - 288.9
     - 314.1
     - 326.2
     - 37.3
   * - ``ev_clk2``
     - 3,905
     - 280.4
     - 298.7
     - 311.4
     - 31.0
   * - ``ev_clk3``
     - 3,905
     - 281.3
     - 299.6
     - 312.3
     - 31.0
   * - ``hclk``
     - 101
     - 384.7
     - 388.5
     - 391.5
     - 6.8
   * - ``scan_clk`` (mode shift)
     - 19,177
     - 481.1
     - 587.3
     - 778.5
     - 297.4

The ``prof_clk`` figures include the SRAM clock pins and are estimates.
``scan_clk`` reaches every tree through a clock mux, and its skew only has
to meet hold on each chain, which the mode shift times.

Balance ``prof_clk`` and ``hclk`` against your own registers that talk to
the block, allowing for the latencies in the table, because the port
budgets of these clocks count from the mean arrival at the block's
registers (see Port budgets).

Balance each ``ev_clk{q}`` pin as a plain sink, with no insertion delay of
its own, against the quadrant's registers that launch the ``q{q}_`` inputs,
so that the edge at the pin is their launching edge. The ``ev_clk`` rows of
the table must not be allowed for on this interface. They show where the
slices' registers see the clock, and the block covers that offset itself
(see Quadrant inputs).

The timing views carry the latency to the block's own registers, so a chip
timer that reads them allows for it by itself. The top's view has no
register of its own on ``ev_clk{q}``, because every one sits inside a
slice, so its clock tree figure for ``ev_clk{q}`` (about 51 ps at SS) is
only the trunk to the slice pin. If your tree builder reads that figure as
the pin's insertion delay, set it to zero for these pins. The view's arcs
for the quadrant inputs count from the edge at the pin, as the budget does.

The mode shift checks no hold at a synchronizer's first stage. Both clock
pins of a slice carry ``scan_clk`` then, and the top's trees bring it to
them up to about 90 ps apart at FF, while the slice's own shift constraints
put one clock on both pins. The first stages (43 in each slice, in eight
synchronizers) are on no chain, and what they capture reaches only D pins
of scan flops, which ``scan_en`` at 1 deselects, so no shifted value depends
on them. ``make sync-proof`` traces this on each slice's netlist. The
top's flat timing sets the exception on the flat netlist, with its reason in
the top's shift constraints; the slices' own shift constraints keep the
check, which they meet with both pins on one clock. Keep the exception in a
chip-level flat run of the mode shift.

Resets
------

``prof_rst_n`` and ``ev_rst0_n`` to ``ev_rst3_n`` are active low and may be
asserted and released at any time, without regard to any clock. Each reset is
synchronized in every domain that it clears and reaches the logic through
that domain's clock, 1 to 2 cycles after the pin falls and 3 to 4 cycles
after it rises, so keep those clocks running while a reset is held. A reset
also holds the far end of every crossing that it touches.

``ahb_resetn`` must be released synchronously to ``hclk``, as AHB requires.
The block uses it directly as a synchronous reset and times it as an ``hclk``
input, within the same budget as the other AHB inputs. A transfer in the
first address phase after its release is accepted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock that must run
     - Minimum length
   * - ``prof_rst_n``
     - ``prof_clk``, and the ``ev_clk`` of every slice whose capture logic
       it must hold
     - 40 ns
   * - ``ev_rst{q}_n``
     - ``ev_clk{q}`` and ``prof_clk``
     - 20 ns
   * - ``ahb_resetn``
     - ``hclk``
     - 8 ``hclk`` cycles (16 ns)

What each reset clears, and what the other domains see while it is held, is
given in the Paros-PMU interface, section Resets. In the mode shift hold
every reset released.

Port budgets
------------

Each input or output delay is the share of the clock period that the chip
uses outside the block. It counts from the mean arrival of the clock at the
block's registers of that clock. The hand-off constraints name that
reference as the clock pin of the register nearest the mean
(``-reference_pin``), and the timing views give it as part of every arc, so
time the block at the chip level with those views. The quadrant inputs are
the exception (see Quadrant inputs).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``q{q}_event``, ``q{q}_ctx``, ``q{q}_issue_valid``,
       ``q{q}_issue_tag``, ``q{q}_return_valid``, ``q{q}_return_tag``
     - ``ev_clk{q}``, from the edge at the pin
     - 50%, 454.5 ps of input delay, earliest change at the edge
     - 427 ps
   * - ``ahb_`` inputs, ``ahb_resetn`` included
     - ``hclk``
     - 40%, 800 ps of input delay
     - 1,140 ps
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - ``hclk``
     - 40%, 800 ps of output delay
     - 1,140 ps, every output registered
   * - ``trace_ready``
     - ``prof_clk``
     - 35%, 350 ps of input delay
     - 620 ps
   * - ``trace_valid``, ``trace_data``, ``irq``
     - ``prof_clk``
     - 35%, 350 ps of output delay
     - 620 ps, every output registered
   * - ``prof_rst_n``, ``ev_rst{q}_n``
     - none
     - asynchronous
     - synchronized in each domain
   * - ``scan_in``, ``scan_out`` and the other ports in the mode shift
     - ``scan_clk``
     - 20%, 1,000 ps each way
     - timed in the mode shift only

The inside figures allow for a setup uncertainty of 3% of the period, and
the hold uncertainty is 8 ps. The constraints load each output with 5 fF and
drive each input from a ``BUFx4`` cell.

Quadrant inputs
~~~~~~~~~~~~~~~

No register of the top runs on a quadrant clock, so the quadrant inputs
count their budget from the ``ev_clk{q}`` edge at the top's pin. Each
quadrant's data must change no earlier than that edge and settle within
455 ps of it. The block was signed off with that edge as the quadrant's
launching edge, which holds only when the pin is balanced as a plain sink
against the quadrant's launching registers (see Insertion delay).

The slices' capture flops see the clock about 300 ps after the pin. The top
therefore delays every quadrant input on its way to the slices, so that
data changing right at the pin's edge still meets their hold time. In the
rebuild of release 1.1 (commit 3b90b49) this takes 6,598 SLVT ``HB4`` delay
cells, five or six on each of the 1,104 inputs. Their delay uses up the
time by which the capture flops see the clock after the pin, so the data
must still settle within 455 ps of the pin's edge.

A quadrant whose launching registers are balanced against the slices'
registers, allowing for the table's ``ev_clk`` latencies, launches about
300 ps after the edge at the pin, and its data misses the 455 ps window.
Flat timing reads this case with each quadrant's input delays moved later
by the mean arrival of ``ev_clk{q}`` at the slices' registers (``make
flat-timing-quadrant-mean``). On the same rebuild every quadrant input then
misses setup at SS, by 129.6 to 143.8 ps, where the budget counted from the
pin leaves at least 144.5 ps (see the run record Quadrant budget from the
slices' register mean).

Supply and power grid
---------------------

The block has one supply, ``VDD`` and ``VSS``. You connect the chip grid to
the top's M9 mesh at feed pads, and the block's static IR budget assumes
exactly these pads.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - feed pads
     - 16 um square, every 43.2 um in both directions, on M9
   * - ``VDD`` pads
     - centred at x = 10.8 + 43.2 i and y = 10.8 + 43.2 j um
   * - ``VSS`` pads
     - centred at x = 32.4 + 43.2 i and y = 32.4 + 43.2 j um, half a pitch
       from the ``VDD`` pads
   * - pads left out
     - those whose centre lies in the notch
   * - static drop, top
     - at most 2.5% from the feed pads to every cell and block pin
   * - static drop, slice
     - at most 0.5% from its M5 supply pins

The two shares add up to the block's 3%, and any drop in your grid up to the
pads comes on top of them. The sign-off reads each pad as points 6 um apart
on every M9 strap of its net that the pad covers, and the top's sign-off
configuration lists those points.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - top
     - M1 and M2 rails; M5 straps in two sets every 10.8 um (offsets 3.528
       and 9.024 um), M6 straps in two sets every 10.8 um (2.7 and
       7.968 um), M7 straps every 21.6 um (0.544 um wide at 5.4 um, and
       0.288 um wide at 1.608, 14.424 and 19.728 um); M8 and M9 straps
       1.6 um wide and 1 um apart, a pair every 5.4 um, so that every pad
       covers three M9 straps of its own net. Every channel between macros
       holds a pair of each net on M5, M6 and M7
   * - top, over the slices
     - M6 straps every 2.7 um and M7 straps every 5.4 um down to the
       slices' M5 pins
   * - top, over the SRAMs
     - M5 straps every 2.16 um, M6 and M7 straps every 5.4 um down to the
       macros' M4 pins
   * - slice
     - M1 and M2 rails, M5 straps, which are its supply pins

The four histogram banks under the notch's south edge draw the most current
per area, and the worst drop sits at their clock gate there. The sign-off of
the release run gives the figures (see the README's targets table), and
both slices pass their 0.5% in their own sign-off.

Power over the sign-off workload (19.8 us of the testbench's workload run,
at TT) is 10.3 mW for the south slice and 9.9 mW for the west slice in their
own sign-off, and 111.1 mW for the top, of which 105.8 mW are its slices and
SRAMs as the top's sign-off counts them. These figures come from the
release run of release 1.1 (``make signoff`` at commit 8b43369). In the
release run of release 1.2 (commit 3b347c7) the top of release 1.1 read a
leakage of 1.603 mW, and the ECO'd top 111.1 mW with 1.604 mW of leakage.
Figures that rest on the SRAMs' typical-only Liberty view are estimates.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - functional clocks
   * - shift
     - 1
     - 1
     - ``scan_clk`` at up to 200 MHz on every internal clock

The block has 20 chains between ``scan_in[19:0]`` and ``scan_out[19:0]``.
Every flop except the flops and latches of the synchronizers is on a
chain, 18,855 in all (18,737 in release 1.1). ASAP7 scan flops have only
an inverted output, so a chain may invert the data that it shifts. The lengths are those of the
delivered netlists, and ``make scan-shift`` shifted every chain on them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock tree
     - Flops
     - Data
   * - 4q, 4q+1
     - slice q
     - ``ev_clk{q}``
     - 1,285 each
     - as shifted in
   * - 4q+2
     - slice q
     - ``ev_clk{q}``
     - 1,283
     - inverted
   * - 4q+3
     - slice q
     - ``prof_clk``
     - 288
     - inverted
   * - 16
     - top
     - ``prof_clk``
     - 732
     - as shifted in
   * - 17
     - top
     - ``prof_clk``
     - 732
     - as shifted in
   * - 18
     - top
     - ``prof_clk``
     - 732
     - as shifted in
   * - 19
     - top
     - ``hclk``
     - 95
     - inverted

To test the block:

1. Hold every reset released and ``scan_clk`` low.
2. Set ``test_mode`` to 1. The clock muxes then put ``scan_clk`` on every
   tree and every regional clock gate is held open. The muxes are not
   glitch free, so change ``test_mode`` only while ``scan_clk`` is low.
3. Set ``scan_en`` to 1 and shift the pattern in on the rising edges of
   ``scan_clk``, changing ``scan_in`` after each rising edge.
4. Set ``scan_en`` to 0 for the capture edges, then back to 1 to shift the
   response out while the next pattern goes in.
5. To leave, set ``scan_en`` to 0 and then ``test_mode`` to 0, with
   ``scan_clk`` low.

A pattern takes 1,285 shift cycles, set by the slices' ``ev_clk`` chains,
which is 6.43 us at 200 MHz, and the tester pads every shorter chain to that
length. The chains are unbalanced because no chain crosses from one clock
tree to another: each slice holds 3,853 scan flops on its ``ev_clk`` tree
for three chains, while the top's ``hclk`` domain has only 95 flops. Mixing
the trees on one chain would put a path between two asynchronously built
trees in the mode shift and need a lockup latch at every change.

Only func and shift are timed. A capture cycle with ``test_mode`` at 1 and
``scan_en`` at 0 puts ``scan_clk`` on every domain at once, and the paths
between domains that are asynchronous in func are not timed for it.

Checking the views
------------------

``make handoff`` reads every view of every level back and fails on any miss, a
missing file included. It checks that the GDS holds the level's structure,
that the LEF outline is the floorplan's (the top's L with its notch corner,
and each slice's rectangle, to 0.01 um), that every pin sits on its edge and
that no pin or obstruction of the top reaches into the notch, that the LEF,
netlist and Liberty have the same ports, that the netlist holds no fill or tap
cell, that both modes' constraints stand alone and read back with their
clocks, and that every clock-to-output table of each corner lies within 5 ps
of the routed timing of the level's database at that corner. ``make
handoff-selftest`` shows the check failing on a copy of the south slice's
views with ``ev_clk`` moved to the inner edge, 25 ps added to every
clock-to-output table at SS and the shift constraints left out.

On the databases of release 1.2 (the slices of release 1.1 and the ECO'd
top, with ``make handoff`` at commit 55e2615, and again in the build folder
of the release run at commit 3b347c7), every level passed. The worst
clock-to-output difference was below 0.01 ps at every corner, as it should
be, since each table is set onto those arrivals. The comparison guards
against a view written from another database, corner or clock driver.

Estimates
---------

These figures rest on the SRAMs' typical-only Liberty view or on assumed
powers, and are estimates:

- every timing arc and path through a snapshot or histogram bank;
- the clock table's rows that hold SRAM clock pins (bank group A, bank
  group B, histogram, and the summary rows of ``prof_clk`` and
  ``scan_clk``), whose pin load and slew come from that view;
- the static IR drop, which assumes 3.0 mW per 256x64 macro and 2.5 mW per
  128x64 macro.

Limitations
-----------

These hold for release 2.0, with the figures that moved given here and in
Changes in release 2.0. The cell counts below are from the rebuild of
release 1.1.

The quadrant inputs count their budget from the ``ev_clk{q}`` edge at the
top's pin, and the block pays for it in delay cells (see Quadrant inputs).
In the rebuild of release 1.1 (commit 3b90b49) the top's delay cells on
these paths are 28.2% of its 23,397 cells and 71.8% of its 9,189 SLVT
cells. Inside the slices, hold repair added 792 buffers on the event inputs
of the south outline and 557 on the west outline, 2.8% and 2.0% of their
cells. Of these, 545 and 364 are SLVT, 38.6% and 31.7% of each slice's SLVT
cells. Over the top and the four slices that makes 9,296 cells, which
include 8,416 of the design's 14,311 SLVT cells (58.8%). In the same
rebuild, over the sign-off workload (19.8 us at TT), the top's delay cells
draw 0.29 mW, which is 5.3% of the power of the top's own cells, 38% of
their leakage and 0.26% of the top's 111.1 mW. The event-input buffers draw
0.07 mW in a south slice and 0.03 mW in a west slice. If your tree balances
the quadrant's launching registers against the slices' registers instead,
every quadrant input misses setup at SS, by up to 143.8 ps (``make
flat-timing-quadrant-mean``, see Quadrant inputs).

Some margins are thin. The slices' event-edge inputs have a window of
about 30 ps between setup and hold, less than a hold buffer adds, so their
last hold misses are trimmed by threshold swaps, and sign-off reads the
slices at +2.2 ps of setup (west) and +1.8 ps of hold (south). Any change to
a slice's layout can break them (see the release run record, The slices
laid out again).

The slices' Liberty views that the top's own flow reads are scalar and
built with an ideal input edge. They read the quadrant capture 13.7 ps
earlier than the slice's own timing, and they count the output load twice
(up to 12 ps pessimistic at SS). The views that ``make handoff`` writes
are corrected (see Hand-off views), but the top was built and signed off on
the views of each slice's build.

The scan chains are unbalanced, because no chain crosses from one clock
tree to another, and the slices' ``ev_clk`` chains set the shift time of a
pattern (see Scan).

What the hand-off leaves out
----------------------------

- A layout of the SRAMs. Their cells in the GDS are empty.
- Timing views of the mode shift. Time the chains with the netlists, the
  SPEF and the shift constraints.
- Derates in the timing views, which your constraints apply.
- Power and leakage figures, noise and current-source data in the timing
  views, and antenna data in the LEF.
- A power intent file. The block has a single always-on supply.
- Timing of the capture cycle between domains.

The views of release 1.1 are signed off (SIGNOFF PASS in its release run).
Release 2.0 gave SIGNOFF PASS at every level in its release build, and its views are those of that build. In both, flat timing across the hierarchy passes in both modes at SS and
FF, with the quadrant budget counted from the pin and the synchronizer
exception of the mode shift described above.
