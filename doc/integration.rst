Paros-PMU integration notes
===========================

Paros-PMU is delivered as one hardened block, ``paros_pmu``, which holds four
hardened counter slices and 12 SRAMs. Its outline is an L in a 248 x 315 um
box, and the trace funnel is meant to sit in the northeast notch of the L.
The structure, floorplan and budgets are given in the Paros-PMU
specification, and the ports, registers and resets in the Paros-PMU
interface. This note covers what you need to place, connect and time the
block in the chip.

Hand-off views
--------------

``make views`` builds every view under ``build/`` from a clean checkout. You
get the views of the top and of each slice outline.

.. list-table::
   :header-rows: 1

   * - View
     - ``paros_pmu``
     - ``paros_slice_south``, ``paros_slice_west``
   * - GDS
     - whole block with the slices merged, SRAMs as empty cells
     - whole slice
   * - LEF
     - L as an OVERLAP polygon, no obstruction over the notch
     - 114 x 57 um or 57 x 114 um rectangle
   * - Liberty
     - one file for SS (0.63 V, 100 C) and one for FF
     - one file for SS and one for FF
   * - netlist
     - Verilog after scan stitching, slices as instances
     - Verilog after scan stitching
   * - SPEF
     - one for each corner
     - one for each corner
   * - SDC
     - modes func and shift
     - modes func and shift

The SRAMs are the kit's ``fakeram_256x64`` and ``fakeregfile_128x64``, which
have an abstract and a typical Liberty view but no layout. The GDS therefore
holds them as empty cells of their own names, to be replaced by the real
macros at integration. Arcs through a snapshot or histogram bank rest on the
typical-only Liberty with a 10% derate, so treat them as estimates.

Outline and pins
----------------

The die in the block's database is the 248 x 315 um box, with the origin at
its southwest corner. The L leaves out the notch at x 104 to 248 um and y 118
to 315 um (144 x 197 um). The notch has no rows, cells or wires of the block,
and the LEF has no obstruction over it, so you can place the trace funnel
there and route to it freely. Keep every other object out of the L.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``q0_`` and ``q1_`` ports, ``ev_clk0``, ``ev_clk1``, ``ev_rst0_n``,
       ``ev_rst1_n``
     - south edge, along slices 0 and 1, each ``ev_clk`` at the centre of its
       slice's edge
   * - ``q2_`` and ``q3_`` ports, ``ev_clk2``, ``ev_clk3``, ``ev_rst2_n``,
       ``ev_rst3_n``
     - west edge, along slices 2 and 3
   * - ``ahb_`` ports and ``hclk``
     - notch edges
   * - ``trace_valid``, ``trace_data``, ``trace_ready``, ``irq``
     - notch edges
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - notch edges
   * - ``prof_clk``, ``prof_rst_n``
     - inner corner of the notch, at (104, 118)

The quadrant ports face the debug spine, across which each quadrant's events
arrive. The notch edges are the lines x = 104 um and y = 118 um. The written
LEF gives the exact layer and place of every pin. Signals of the block use M1
to M7, and its supply mesh uses M8 and M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``prof_clk``
     - 1.0 GHz
     - memory subsystem clock, asynchronous to the others
   * - ``ev_clk0`` to ``ev_clk3``
     - 1.1 GHz
     - one from each quadrant, asynchronous to each other and to the others
   * - ``hclk``
     - 500 MHz
     - debug fabric clock, asynchronous
   * - ``scan_clk``
     - 200 MHz
     - replaces every clock in shift

No phase relation between any two clocks is needed, and you need not balance
them against each other. An ``ev_clk`` may stop. The block then marks that
slice missing in every snapshot after ``DRAIN_TIMEOUT``, the other slices go
on, and accesses to the slice's registers end with an error.

``prof_rst_n`` and ``ev_rst0_n`` to ``ev_rst3_n`` may be asserted and released
at any time, without regard to any clock. Each reset reaches the logic through
its own domain's clock, 3 to 4 cycles after the port moves, so keep that clock
running while the reset is held. Hold each reset for at least the minimum
length given in the Paros-PMU interface, section Resets.

``ahb_resetn`` must be released synchronously to ``hclk``, as AHB requires.
The block uses it directly as a synchronous reset and times it as an ``hclk``
input, within the same budget as the other AHB inputs. A transfer in the
first address phase after its release is accepted.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its top grid ends in an M8 and
M9 mesh, and you connect the chip grid to it at feed points with a pitch of
45 um or less, each spread over a 16 um pad. The block's static IR budget
assumes those feed points.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins and grid
     - Static drop
   * - top
     - M8 and M9 mesh fed at the chip's feed points, M6 and M7 straps, M1 and
       M2 rails
     - at most 2.5% from the feed points to every cell and block pin
   * - slice
     - supply pins on M5 straps, joined by the top's grid, M1 and M2 rails
     - at most 0.5% from its M5 pins

The two shares add up to the block's 3%. Any drop in the chip grid up to the
feed points comes on top of that. The IR figures assume 3.0 mW per 256x64
macro and 2.5 mW per 128x64 macro, which are estimates, and the south band
holds 22 mW of macros in about 6,600 um2.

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
     - ``scan_clk`` at 200 MHz on every internal clock

Hold ``test_mode`` and ``scan_en`` static in each mode. The block has 20
chains between ``scan_in[19:0]`` and ``scan_out[19:0]``. Chains 4q to 4q+3
run through slice q, and chains 16 to 19 through the top logic. Every flop
except the synchronizers' is on a chain, and a chain may invert the data that
it shifts because ASAP7 scan flops have only an inverted output. The chain
lengths are those of the delivered netlist.

Only func and shift are timed. A capture cycle with ``test_mode`` at 1 and
``scan_en`` at 0 puts ``scan_clk`` on every domain at once, and the paths
between domains that are asynchronous in func are not timed for it.

Port budgets
------------

Each input or output delay is the share of the clock period that the chip
uses outside the block. It counts from the mean arrival of the clock at the
block's port registers. The Liberty views carry the block's insertion delay,
so time the block at the chip level with those views.

The quadrant inputs are the exception. No register of the top runs on a
quadrant clock, because every one sits inside a hardened slice, so their
budget counts from the ``ev_clk{q}`` edge at the top's pin. The quadrant's
data must therefore change no earlier than that edge and settle within
455 ps of it. The top delays these inputs on their way to the slices so
that data changing right at the edge still meets the hold time of the
slice's capture flops, which see the clock about 300 ps later.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``q{q}_event``, ``q{q}_ctx``, ``q{q}_issue_valid``,
       ``q{q}_issue_tag``, ``q{q}_return_valid``, ``q{q}_return_tag``
     - ``ev_clk{q}``
     - 50%, 455 ps of input delay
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
   * - scan ports
     - ``scan_clk``
     - timed in shift only
     - not limited

The inside figures allow for a setup uncertainty of 3% of the period.
