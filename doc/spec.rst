Paros-PMU specification
=======================

Paros-PMU is the performance monitor of the GPU's debug subsystem, and each
die carries one. It counts events from the four quadrants, measures request
latencies, copies every counter into SRAM and onto the trace funnel at a fixed
interval, and bins the latencies into histograms. It is built in ASAP7 as a
top level with four hardened counter slices and 12 SRAMs, about 116,000
placed cells in all.

What you see at the ports and registers, and every outcome there, is
specified in the Paros-PMU interface and is not repeated here.

The design and its levels
-------------------------

The counter slice is one RTL module, ``paros_slice``, hardened in two
outlines. The two slices on the west edge need their long event edge facing
west, and an ASAP7 block cannot be turned by 90 degrees because the kit fixes
the direction of fins and gates (rules FIN.W.1 and GATE.W.1). Mirroring is
allowed. Each outline therefore has a wrapper module with the same ports, so
that each hardened macro has its own name. Both outlines are built with the
same netlist settings and differ only in their floorplan, pin and trunk
scripts.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL module
     - Instances
     - Outline
     - Own cells
     - Signal layers
     - Supply layers
   * - ``paros_slice_south``
     - wraps ``paros_slice``
     - ``u_slice0``, ``u_slice1``
     - 114 x 57 um, event edge south
     - about 25,000
     - M1 to M5
     - M1 and M2 rails, M5 straps and pins
   * - ``paros_slice_west``
     - wraps ``paros_slice``
     - ``u_slice2``, ``u_slice3``
     - 57 x 114 um, event edge west
     - about 25,000
     - M1 to M5
     - M1 and M2 rails, M5 straps and pins
   * - ``paros_pmu``
     - ``paros_pmu``
     - top
     - L in a 248 x 315 um box
     - about 16,000, and 12 SRAMs
     - M1 to M7
     - M1 and M2 rails, M6 and M7 straps, M8 and M9 mesh

A few names in the RTL differ from those of the hand-off requirements.

.. list-table::
   :header-rows: 1

   * - Requirement
     - RTL
   * - event lines of a quadrant
     - ``q{q}_event`` at the top, ``events`` at the slice, because ``event``
       is a SystemVerilog keyword
   * - context ID
     - ``q{q}_ctx``, ``ctx``
   * - request tag
     - ``q{q}_issue_tag`` and ``q{q}_return_tag``, ``issue_tag`` and
       ``return_tag``
   * - ev_clk0 to ev_clk3
     - ``ev_clk0`` to ``ev_clk3`` at the top, ``ev_clk`` at the slice
   * - trace funnel link
     - ``trace_valid``, ``trace_data``, ``trace_ready``
   * - AHB-Lite signals (HADDR and the rest)
     - ``ahb_`` prefix, mapped in the Paros-PMU interface, section Top ports

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``prof_clk``
     - 1.000 ns (1.0 GHz)
     - top port at the inner corner of the notch
     - top logic, SRAMs, the feed of each slice
   * - ``ev_clk0`` to ``ev_clk3``
     - 0.909 ns (1.1 GHz)
     - top port on slice q's outer edge
     - slice q's capture, filter matrix, counters and sampler
   * - ``hclk``
     - 2.000 ns (500 MHz)
     - top port on the notch edge
     - AHB-Lite slave and the hclk side of the bridge
   * - ``scan_clk``
     - 5.000 ns (200 MHz)
     - top port on the notch edge
     - every flop in shift

``prof_clk`` is the memory subsystem's clock (an 8.0 Gb/s HBM pin rate
divided by 8), so latencies and epochs count in the memory controller's own
ticks. All clocks are asynchronous to each other, the four ``ev_clk``
included. Setup uncertainty is 3% of the period (30, 27, 60 and 150 ps) and
hold uncertainty is 8 ps. Timing is signed off at SS (0.63 V, 100 C) with 5%
OCV, and hold also at FF.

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
     - ``scan_clk`` on every clock pin

In shift, a clock mux at the top (``paros_clock_mux``) puts ``scan_clk`` on
each functional clock, so each slice sees ``scan_clk`` on its own
``prof_clk`` and ``ev_clk`` pins.

Resets
~~~~~~

Each clock domain has its own active-low reset: ``prof_rst_n``,
``ev_rst0_n`` to ``ev_rst3_n`` and ``ahb_resetn``. The first five are
asynchronous at the ports. Each passes through a reset synchronizer
(``paros_reset_sync``) in every domain that it clears. The first two stages
assert asynchronously and release on the second edge. Two further plain
register stages follow, so that both the assertion and the release reach the
logic on a clock edge, the assertion 1 to 2 cycles after the port falls and
the release 3 to 4 cycles after it rises. The logic uses
this copy as a synchronous reset, because ASAP7 scan flops have no reset
pin. Without the plain stages, an asynchronous assertion could fall inside
the setup window of a running register (the feed's pointers, for example) and
corrupt the merge.

``ahb_resetn`` is released synchronously to ``hclk`` by the fabric, as AHB
requires. It is used directly as a synchronous reset and timed as an ``hclk``
input within the 40% port budget. A synchronizer there would hold the slave
in reset through the first address phase after release.

A reset also holds the far end of every crossing that it touches, and a
crossing stays in reset while either of its resets is held. Each slice
therefore synchronizes ``ev_rst_n`` into ``prof_clk`` for its feed, and
``prof_rst_n`` into ``ev_clk`` for the epoch, tick, handshake and FIFO write
ends. The bridge does the same with ``ahb_resetn`` and ``prof_rst_n``.

The epoch bus is the exception. No ``ev_clk`` reset clears the top's epoch
register, because clearing it would make the running slices capture in
mid-drain. A slice leaving reset takes the epoch that it then sees as its
previous one and makes no capture, so it never captures an epoch that was not
issued. What each reset clears, what the other domains see meanwhile, and the
minimum lengths are given in the Paros-PMU interface, section Resets.

Units and pipeline
------------------

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock region
     - Contents
   * - capture
     - ``ev_clk``, ungated
     - registers for the 256 event lines, ``ctx`` and the tag ports at the
       event edge, the ``ev_clk`` synchronizers (the epoch's beside the
       inner-edge pins) and the overflow OR register
   * - filter matrix
     - ``ev_clk``, counter half A or B
     - two-level select and context match of each counter
   * - counters
     - ``ev_clk``, counter half A or B
     - 48-bit value, shadow and threshold of each counter, sticky overflow
       flag
   * - sampler
     - ``ev_clk``, gated
     - 32-entry issue-time table, latency subtraction, write side of the
       sample FIFO
   * - feed
     - ``prof_clk``, gated
     - tick counter, shadow readout into records, read side of the sample
       FIFO, configuration port, interrupt synchronizer

Each of the 256 registered event lines can be selected by every counter, and
the slice routes only up to M5, so the select is split into two registered
levels. The lines are cut into 16 groups of 16 along the event edge. Beside
each group, a 16:1 mux for every counter picks that counter's candidate with
``select[3:0]`` and registers it. Each counter then picks one of its 16
candidates with ``select[7:4]``. Event lines stay within their group, and
only 16 x C registered wires (256 at C = 16) run from the groups to the
counters. The context ID travels down a delay line of the same depth and is
matched in the stage after the second select.

.. list-table:: Count path
   :header-rows: 1

   * - Edge
     - Register loaded
   * - n
     - event line and ``ctx`` at the event edge
   * - n+1
     - candidate of each group for each counter
   * - n+2
     - selected line of each counter, delayed ``ctx``
   * - n+3
     - match (line high and context matched under the mask)
   * - n+4
     - counter value

Each stage uses the ``CTRL`` fields as they stand in the register, so a
``CTRL`` write empties the three stages n+1 to n+3 on its own edge. Otherwise
an event in flight would be picked by the old ``select[3:0]`` and judged by
the new ``select[7:4]``, ``match`` and ``mask``. The latency is the same for
every counter. Each counter's sticky overflow
flag is set when its value reaches its threshold. The flags are ORed into one
register on ungated ``ev_clk``, and that register alone is synchronized into
the feed and sent to the top as the slice's ``irq``. A synchronizer must see
exactly one foreign flop, and an OR ahead of it could glitch low when one
flag clears as another sets.

Snapshot capture has one fixed latency. The epoch (9 bits, Gray-coded, one
change per interval) goes from the slice's inner-edge pins straight into a
two-stage ``ev_clk`` synchronizer beside them, with no ``prof_clk`` register
in between. A ``set_max_delay`` in the slice constraints bounds that wire.

.. list-table:: Capture path, counting the edge that first samples the change as edge 1
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 1
     - first synchronizer stage
   * - 2
     - second synchronizer stage
   * - 3
     - first rank of replicated enable registers, loaded from the change
       detection
   * - 4
     - second rank, of equal depth
   * - 5
     - every shadow of the slice, on the same edge (edge 6 if the first stage
       resolves late)

Each capture advances a two-bit Gray count, which is synchronized into
``prof_clk`` and tells the feed that the shadows hold a new epoch. A count is
used rather than a toggle because two captures can come one ev_clk cycle
apart after a restart of ev_clk, and a toggle would then flip twice between
two samples. The feed reads one shadow per ``prof_clk`` cycle through a
registered C:1 mux and sends records to the top. This is a qualified crossing,
since the shadows and ``LAST_EPOCH`` stay still until the next capture. A
capture during a drain happens only after the top has stopped waiting for the
slice (see Top below), or right after an ev_clk restart. The feed then
restarts at counter 0 with the new epoch, and the record that it was reading,
which may be torn, still carries the old epoch, so the top discards it. The
feed holds the first record of each drain for three cycles after it takes the
epoch, and sends no record in a cycle in which the synchronized count changes.
A capture that races that read reaches the synchronized count two cycles
later, or three if the synchronizer's first stage resolves late, so it
restarts the drain before any record taken with the torn epoch leaves.

The sampler keeps a 32-entry table of issue times keyed by the 5-bit tag. The
feed's 20-bit ``prof_clk`` tick counter is sent Gray-coded into ``ev_clk``.
An issue writes the tick into its tag's entry, and a return reads its entry
and makes a 16-bit sample. The synchronized tick reaches the table two edges
after the synchronizer's first stage samples it, so issues and returns pass
two ``ev_clk`` registers on the ungated clock before they are stamped. Each is
then stamped with the tick sampled on the edge that registered it, also on the
first edges after a stopped ev_clk restarts, when the synchronizer still holds
a tick from before the stop. After a reset the sampler takes no issue or
return until the synchronized tick has changed, so none is stamped with the
tick counter's reset value. Samples cross to ``prof_clk`` through a 16-entry
asynchronous FIFO (depth derived in Budgets). A full FIFO drops the sample and
counts it. The outcomes of every tag case are given in the Paros-PMU
interface, section Latency sampler.

Configuration reaches the slice on ``prof_clk`` through the ``cfg_`` port and
is carried into ``ev_clk`` by a four-phase request and acknowledge handshake,
like every handshake in the design. An access to a slice whose ``ev_clk``
domain is in reset, or whose ``ev_clk`` has stopped, ends with an error after
a bounded time (Paros-PMU interface, section Control and status registers).

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock region
     - Contents
   * - AHB-Lite slave and bridge
     - ``hclk``, ungated, and ``prof_clk``
     - 32-bit slave with wait states and ERROR response, handshake to
       ``prof_clk``
   * - register file and timer
     - ``prof_clk``, ungated
     - top registers, interval timer, epoch register
   * - record merge
     - ``prof_clk``, ungated
     - round-robin over the four feeds into the bank pairs
   * - bank group A
     - ``prof_clk``, gated
     - four 256x64 snapshot banks for slices 0 and 1, the snapshot status
       table, and the trace reader with its 64-bit valid/ready link to the
       funnel
   * - bank group B
     - ``prof_clk``, gated
     - four 256x64 snapshot banks for slices 2 and 3
   * - histogram
     - ``prof_clk``, gated
     - four 128x64 two-clock banks, one per slice, read-modify-write with
       same-bin forwarding
   * - interrupt
     - ``prof_clk``, ungated
     - OR of the slices' and the top's sources into ``irq``
   * - clock, reset and test
     - each clock
     - clock muxes, regional gates and reset synchronizers, all behind the
       wrappers ``paros_clock_mux``, ``paros_clock_gate`` and
       ``paros_reset_sync``

The AHB-Lite slave answers with wait states while a transfer crosses to
``prof_clk``, and the bridge ends a transfer with ERROR after 256 ``hclk``
cycles without an answer.

The epoch register drives all four slices from one register, so they see a
change on one edge. The interval timer advances the epoch only when the
previous drain has ended, and counts an interval that ends during a drain as
skipped. A drain ends when every slice has delivered its records or when
``DRAIN_TIMEOUT`` runs out. The timeout keeps one stopped ``ev_clk`` from
ending snapshots for all four slices, because the late slice is marked
missing and its records are discarded until it answers a new epoch.

The merge takes one record per ``prof_clk`` cycle from the four feeds in
turn, fills ID bits 54:53 with the number of the feed that it came from, and
writes the record into its slice's bank pair whatever ``trace_ready`` does. A
slice's records alternate between the two banks of its pair, so a full
snapshot of 4 x C records drains into the banks in 4 x C cycles. The eight
banks hold 2,048 records, which is 42 snapshots at C = 12 and 32 at C = 16.

The trace reader follows the writer and sends whole snapshots in the bank
cycles that the writer leaves free. AHB reads take the cycles left by both.
When the writer starts to overwrite the snapshot that the reader is on, that
snapshot ends, is counted, and the reader resumes at the newest completed
snapshot, which stays in the banks longest. The reader runs on bank group
A's gated clock, whose gate is open while ``CTRL.trace`` is set or a record
waits on the link, because an unarmed profiler sends nothing. The receiver finds snapshot boundaries from the epoch field
(Paros-PMU interface, section Trace link).

The histogram bins a sample in the stage after it arrives, reads the bank in
the next, and increments and writes back the count in the third. The
same-bin compare is made one stage early, so the forwarding loop holds only
the select and the 48-bit increment, and a bin hit on consecutive cycles
counts every sample. The loop is placed beside the histogram banks. The
sample link has a ready signal, so an AHB read or a clear can take a bank's
read port for a cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Count
     - Size (um)
     - Clock
   * - snapshot bank
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.00
     - gated ``prof_clk`` of bank group A or B
   * - histogram bank
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - gated ``prof_clk`` of the histogram, on ``rclk`` and ``wclk``

The kit's model of the 256x64 ORs each write into the old word, and the kit's
128x64 model has the wrong ports. The project has its own model of each, with
the Liberty pin names, overwrite on write and read data registered after the
clock edge. Both macros have only a typical Liberty view, so their paths carry
a 10% derate, and every figure that rests on them (timing through the banks,
macro power, IR drop) is an estimate. All pins are on the left edge on M4.
Neither macro is turned by 90 degrees.

Sizes
-----

The number of counters per slice is the parameter ``COUNTERS`` of
``paros_slice``, written C in this document. It is planned at 16 and may lie
between 12 and 20. Its default is set after the first synthesis to the value
that brings the slice nearest 25,000 placed cells, and it is never overridden
at an instance. Counting throughput scales with it (4 x C counts per
``ev_clk`` cycle over the four slices, at least 48), and so do the drain time
(4 x C ``prof_clk`` cycles) and the number of snapshots that the banks hold.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Plan estimate
     - Measured
   * - ``COUNTERS``
     - slice
     - 16
     - 12
   * - placed cells
     - slice
     - about 25,000
     - 25,672 (31,575 at C = 16)
   * - flops
     - slice
     - about 4,300
     - 4,214 (4,970 at C = 16)
   * - own placed cells
     - top
     - about 16,000
     - 14,601
   * - placed cells, all levels
     - all
     - about 116,000
     - 117,289

A counter costs about 190 flops (value, shadow, threshold with its compare,
configuration and its 16 group-mux registers), so at C = 16 the slice placed
26% over its estimate. C is therefore 12, the smallest accepted value, and the
planned size of the slice is corrected to about 25,700 placed cells and
4,200 flops. The counts come from placement at commit 83d13ca (the runs
record Slice sizing and placement).

Floorplan
---------

The top's outline is an L, and the trace funnel fills its northeast notch.
The die in the database is the bounding box, 248 x 315 um with the origin at
the southwest corner. The notch gets no rows and a routing blockage on every
layer, and an OpenDB script places the notch-edge pins on its boundary. The
hand-off LEF carries the L as an OVERLAP polygon and has no obstruction over
the notch, so the funnel can be placed there.

.. list-table::
   :header-rows: 1

   * - Object
     - Place (um)
   * - port strip
     - 5 um along the south and west die edges, with the input buffers, the
       ``ev_clk`` muxes and taps
   * - slices 0 and 1 (south outline)
     - (5, 5) and (129, 5), 10 um channel between them
   * - slices 2 and 3 (west outline)
     - (5, 72) and (5, 196), 10 um channels
   * - south band
     - x 72 to 248, y 72 to 118, above slices 0 and 1, with bank group A
       (four 256x64 side by side) and the histogram banks near the corner
   * - west band
     - x 72 to 104, y 118 to 315, right of slices 2 and 3, with bank group
       B (four 256x64 in a column)
   * - corner
     - x 72 to 104, y 72 to 118, with the AHB-Lite slave, bridge, record
       merge, trace link and timer
   * - notch
     - x 104 to 248, y 118 to 315, with ``prof_clk`` at (104, 118)

Channels between slices are at most 12 um wide. The top's signals reach the
slices' inner-edge pins on M6 and M7 over the bands. Each macro faces its pin
edge to the logic that drives it, with room for hold buffers at the pins, and
is placed in R0 or a mirrored orientation only. The bands are sized from the
top's own cell area. Once the slices are sized, the outline becomes a goal on
``die_area_um2``, which counts the box, and the floorplan check measures the
L.

.. list-table:: Pin edges
   :header-rows: 1

   * - Level
     - Edge
     - Ports
   * - top
     - slice q's outer edge (south for 0 and 1, west for 2 and 3)
     - ``q{q}_`` ports, ``ev_clk{q}`` at the edge centre, ``ev_rst{q}_n``
   * - top
     - notch edges
     - ``ahb_`` ports, ``hclk``, ``trace_`` ports, ``irq``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - top
     - inner corner of the notch
     - ``prof_clk``, ``prof_rst_n``
   * - slice
     - outer (event) edge, long side
     - ``ev_clk``, ``ev_rst_n``, ``events``, ``ctx``, issue and return ports
   * - slice
     - inner edge, long side
     - ``prof_clk``, ``prof_rst_n``, ``epoch``, ``rec_``, ``smp_`` and
       ``cfg_`` ports, ``irq``, scan ports

Inside a slice, the capture rows run along the event edge and each filter
group sits above its 16 lines. Counter half A takes the west half of the south
outline (the south half of the west outline) and half B the other. The
sampler sits at the end of the event edge where the tag pins are, and the feed
runs along the inner edge around the ``prof_clk`` pin.

Clock plan
----------

Each clock is a trunk of placed buffers with regional gates, built by script.
The tree builder makes only the leaves below each gate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Regions, each gate at its region
     - Insertion limit
     - Skew limit
   * - ``prof_clk``
     - feed 0 to 3 (inside the slices), bank group A, bank group B,
       histogram, and the ungated top logic
     - 600 ps from the top pin to any flop or SRAM, slices included
     - 100 ps over all sinks
   * - ``ev_clk{q}``
     - capture (ungated), counter half A, counter half B, sampler
     - 600 ps from the top pin, 350 ps from the slice pin
     - 80 ps within the slice
   * - ``hclk``
     - one ungated tree
     - none stated
     - none stated
   * - ``scan_clk``
     - through the clock muxes onto every tree
     - none stated
     - hold met on each chain

The L puts both leg ends far from the ``prof_clk`` root. A gate near the root
would leave its enable less than a cycle, because the enable is launched at a
far leaf. Each gate is therefore placed at its region, with its enable
register beside it. The leaf tree below a gate adds 100 to 140 ps at SS, so
every ungated sink, the enable registers among them, is hung on a branch
padded to the same leaf latency. Each tree has one leaf-latency target, which
the trunk script tunes after the leaves are built. SRAM clock pins are taken
off the macro tree and hung on their region's leaves. The top's trunk to each
slice's ``prof_clk`` pin is balanced against that slice's own latency, which
holds the skew across the hierarchy.

Gate enables meet setup against each gate's routed clock arrival, with no
timing exception. At least 85% of all flops sit behind a regional gate. In a
slice only the capture rows and a few enable and synchronizer flops are
ungated, so the top's ungated units decide the share. SLVT cells are at most
28% of the cells at each level. The flow writes a table of insertion delay,
skew and enable slack for every region from the routed databases.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Rails
     - Straps
     - Connection
     - Static drop
   * - slice
     - M1 and M2
     - M5
     - supply pins on M5, joined by the top's grid
     - at most 0.5%
   * - top
     - M1 and M2
     - M6 and M7 where signals allow, M8 and M9 mesh
     - feed points on the mesh at a pitch of 45 um or less, each spread over
       a 16 um pad
     - at most 2.5% from the feed points to every cell and block pin

The feed points stand for the chip grid's connections and for the die's bumps
in the IR analysis. The drops of the two levels add, so the 3% static limit
is shared out as above. The top takes the larger share because the south band
alone carries 22 mW of macros. The IR analysis uses 3.0 mW per 256x64 macro
and 2.5 mW per 128x64 macro, both estimates. Run the top's static IR on the
floorplan with these powers before placement.

Each supply has a 16 um pad every 43.2 um in both directions, the VSS pads
half a pitch from the VDD pads. The M8 and M9 straps are 1.6 um wide and
1 um apart, eight pairs to a pad pitch (5.4 um), because sign-off reads both
layers at 0.4 ohm a square and the deck allows neither wider straps nor
closer long edges. The M9 pairs sit so that every pad covers three straps of
its own net, and the M8 pairs are placed from the notch, so that the east
arm's last pair ends 0.4 um under the notch edge, over the histogram banks.
The sign-off power of each 128x64 bank is 5.1 mW, twice the estimate, so the
histogram corner sets the drop.

Test
----

Every flop except those of the synchronizers and the reset synchronizers is a
scan flop. ASAP7 scan flops have only an inverted output, so a chain may
invert its data. In shift, every regional gate is held open by its test
enable, and ``scan_clk`` shifts at 200 MHz.

The top has 20 chains. Chains 4q to 4q+3 run through slice q, and chains 16
to 19 through the top. Each slice brings its four chains out on its inner
edge, where the top wires them to its ports. An OpenDB script stitches the
chains in placement order. No chain crosses from one clock tree to another,
so at least one chain of a slice stays on its ``prof_clk`` tree and one of
the top's on ``hclk``. No chain ends on a synchronizer's first stage.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Derivation
     - Result
   * - quadrant inputs
     - top and slice
     - 909 ps less 455 ps outside (50%) and 27 ps of uncertainty,
       909 - 455 - 27 = 427 ps
     - 427 ps for the port buffer, the wire, the slice's input buffer and
       setup at the capture register
   * - quadrant hold window
     - top and slice
     - the slices' views want each input 156 ps (SS) and 87 ps (FF) after
       ``ev_clk`` reaches the slice pin, 51 ps (SS) and 35 ps (FF) after
       the top pin. With 8 ps of uncertainty, 10 ps of repair margin and
       20 ps for flat timing, the top's path needs 245 ps at SS and 160 ps
       at FF. Setup leaves it about 600 ps at SS, 21 ps less in flat
       timing, of which the port buffer and wires take about 60 ps
     - delay cells whose SS delay is at most (600 - 21 - 60) / 160 = 3.2
       times their FF delay. SLVT HB4 cells (1.7) are used, five an input.
       RVT HB4 cells (about 3 in the path) left no margin
   * - AHB-Lite inputs and outputs
     - top
     - 2,000 - 800 - 60 = 1,140 ps
     - 1,140 ps inside, every output registered
   * - trace link and ``irq``
     - top
     - 1,000 - 350 - 30 = 620 ps
     - 620 ps from the launching edge, outputs registered near the notch
       edge
   * - ``prof_clk`` insertion
     - top and slice
     - trunk of up to 180 um from (104, 118) to slice 3's feed (42 + 135 =
       177 um), about 150 ps, plus about 200 ps inside the slice
     - about 350 ps against 600 ps
   * - ``ev_clk`` insertion
     - slice and top
     - pin at the centre of a 114 um edge, sinks at most 57 um deep, under
       350 ps inside, plus about 40 ps for the top's port and mux
     - about 390 ps against 600 ps
   * - snapshot latency
     - slice
     - up to 1 cycle of phase before edge 1, then edges 1 to 5 (two
       synchronizer stages, detection with the first enable rank, second
       rank, shadow), edge 6 with a late first stage, so 1 + 5 = 6 cycles
       and 6 x 909 = 5,454 ps
     - within 6 ``ev_clk`` cycles of the change at the slice port
   * - enable path
     - slice and top
     - 909 ps less 140 ps by which the padded register trails the gate,
       100 ps of clock-to-output and gate setup, 60 ps of OCV and 27 ps of
       uncertainty, 909 - 140 - 100 - 60 - 27 = 582 ps
     - 582 ps at ``ev_clk``, 670 ps at ``prof_clk``
   * - slice area
     - slice
     - 4,300 flops x 0.36 um2 = 1,548 um2, 20,700 other cells x 0.085 um2
       = 1,760 um2, total 3,308 um2, at 52% = 6,361 um2
     - about 3,300 um2 of cells, 6,400 um2 of core, outline 114 x 57 um
       (6,498 um2)
   * - top area
     - top
     - 16,000 cells, about 2,000 um2, macros 8 x 702.2 + 4 x 280.9 =
       6,742 um2, bands 8,096 + 6,304 + 1,472 = 15,872 um2
     - bands of about 15,900 um2 at 55%
   * - L outline
     - top
     - box 248 x 315 = 78,120 um2, notch 144 x 197 = 28,368 um2,
       78,120 - 28,368 = 49,752 um2
     - L of 49,752 um2, of which the slices take 25,992, the bands 15,872
       and the port strip and channels 7,888
   * - sample FIFO depth
     - slice
     - pointer round trip about 5.7 ns, so 5.7 x 1.1 = 6.3 entries are
       written before a read is seen, and the fill then grows by
       1.1 - 1.0 = 0.1 per ns. 32 returns take 29.1 ns and reach
       6.3 + 2.9 = 8.6 entries, which makes an 8-entry FIFO drop about the
       26th
     - 16 entries, no drop in 32 back-to-back returns, full after about
       113 returns of a longer train, then one sample in eleven is lost
   * - static IR drop
     - slice and top
     - 3% = 0.5% + 2.5%, south band 22 mW in about 6,600 um2 = 3.3 W/mm2
       (estimate)
     - slice 0.5%, top 2.5%

The late first stage happens only when the change lands in the setup window
of edge 1, where the phase is close to zero. The worst case is therefore
nearer 5 cycles, and the margin covers the wire from the slice pin to the
synchronizer. The IR row and every path through a bank rest on the SRAMs'
typical-only view and are estimates.

RTL freeze
----------

The RTL is frozen at commit f7d6038, the last commit that changed
``rtl/``. The first routed pass of every level called for no RTL change:
its misses were in the constraints, the clock trees and the repairs, and
they were fixed there. Any later RTL change needs a reason from a report,
a review row or a failing test, and the sign-off's coverage check runs in
CI on every landing.

The final outlines and core areas of the first routed pass set the die
area goal.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Core (um)
     - Row area (um2)
     - Cell area (um2)
     - Utilization
   * - ``paros_slice_south``
     - 117.77 x 59.94
     - 115.61 x 57.78
     - 6,680
     - 3,909
     - 58.5%
   * - ``paros_slice_west``
     - 59.94 x 117.72
     - 57.78 x 115.56
     - 6,677
     - 3,869
     - 57.9%
   * - ``paros_pmu``
     - 255.74 x 325.62 box, L of 52,989 um2 (notch from 107.57, 121.23)
     - 255.74 x 324.54 box
     - 15,364
     - 2,777 of standard cells, beside 4 slices and 12 SRAMs
     - 18.1% of the rows
