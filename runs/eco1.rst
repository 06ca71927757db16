ECO 1: snapshot-complete interrupt
==================================

Release 1.2 adds ``IRQ_STATUS`` bit 6 (snapshot completed, RW1C) with its
enable in ``IRQ_ENABLE``, and sets the revision in ``ID`` bits 15:8 to 0x02
(Paros-PMU interface, Control and status registers). The base layers of
release 1.1 are treated as taped out, so the change is made on the routed
top of release 1.1 rather than by building the top again. The frozen RTL and
flow still rebuild release 1.1, and ``make eco`` runs the ECO on that build.

This record describes release 1.2 at commit 3b347c7. The patches, stages,
targets and configuration that it names are found at that commit, not in
later ones (see After release 1.2).

The patch
---------

``eco/rtl.patch`` changes ``rtl/top/paros_registers.sv`` alone: a third
sticky bit set by ``snapshot_done`` (the edge that increments
``SNAP_COUNT``) and cleared by a write of 1 to bit 6, a seventh enable bit,
both read back in their words, and the new ``ID`` value.
``eco/tb.patch`` adds the testbench's checks of the bit and of the new ``ID``.
``make eco-sources`` applies both to a copy of the design under
``build/paros_pmu_eco1/src``.

How the ECO is built
--------------------

1. ``eco-synth`` synthesizes the patched RTL with the top's own synthesis
   script.
2. ``eco-patch`` (``flow/top/eco_patch.py``) compares the release netlist and
   the patched one register by register, by simulating every register's
   next-state cone on 4,096 random vectors, plain and biased, from the same
   register outputs. Six endpoints differ: ``irq_reg``, the ``D`` pins of
   ``register_read_data[6]``, ``[8]`` and ``[9]``, and the two new registers
   ``u_registers.irq_status[6]_reg`` and ``u_registers.irq_enable[6]_reg``.
   Each changed cone is copied from the patched netlist into the routed
   database, and the copy stops at register outputs, ports and every net
   whose function the release database already has. The release cells that
   then drive nothing are swept. Each new register is an SDFHx1 on the clock
   net, scan enable and chain of its namesake with the next lower index,
   stitched in right after it, so it sits behind the same clock as the
   register block. The equivalence of the result is proved by the sign-off's
   equiv check against the patched netlist, not by these signatures.
3. ``eco-place`` (``flow/top/eco_route.tcl``) clears the fill, places the
   patch in free sites with every start cell locked, and reroutes only the
   patch's nets and the nets whose pins it changed.
4. ``eco-repair`` (``flow/top/eco_repair.tcl``) extracts the routed wires and
   times the paths through the patch in each mode. It may only add cells,
   and stops if a start cell changed. The patch met timing, so it added none.
5. ``eco-final`` fills, extracts, streams the GDS and draws the picture below,
   and ``eco-views`` writes the top's views, as the top's own stages do.

The incremental global router gives no guides to a rerouted net whose
pins all sit in one gcell, and the detailed router then leaves it open. In
a trial on a test build of the top, 75 such nets stayed unrouted and the
stage stopped (FLW-0021). The place stage now gives each such net a guide
of its own box on M1 to M3 before detailed routing; in the release run
that was 106 nets.

Sign-off and targets
--------------------

The ECO'd top has its own sign-off configuration,
``signoff/paros_pmu_eco1.toml`` (named ``paros_pmu-eco1``). It includes
the top's locked limits unchanged and adds a ``[frozen]`` table against
release 1.1's routed top and goals on the patch's size. ``make signoff``
builds the ECO and signs it off beside release 1.1's top, and these targets
run its parts:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco``
     - the ECO on release 1.1's routed top, to GDS and views, under
       ``build/paros_pmu_eco1/``
   * - ``make eco-timing``
     - the ECO'd top's routed timing and clock table
   * - ``make flat-timing-eco``
     - flat timing across the hierarchy with the ECO'd top, every mode at SS
       and FF
   * - ``make eco-checks``
     - the ECO'd top's scan shift, four-state simulations and gated-flop and
       SLVT shares
   * - ``make eco-frozen-except``, ``make eco-frozen-check``
     - write the ``[frozen]`` exceptions of ``paros_pmu-eco1`` from the
       patch's record, or compare them with a build's patch

Figures
-------

From the ECO in the earlier run of release 1.2 (commit 55e2615), on the
top of release 1.1 as rebuilt at commit 3b90b49. The release run (commit
3b347c7, from an empty build folder) gave the same patched netlist and the
same figures (286 cells added, 107 removed, 0 resized, 0 moved, 830 nets
rerouted, the same sign-off slacks), on a top whose power grid differs from
that rebuild's in one strap segment (the release run record, Release 1.1 not
rebuilt bit for bit). ``make signoff`` at 3b347c7 in a build folder holding
release 1.1's grid gave this run's ECO'd top again, its netlist, DEF and
SPEF equal to this run's (the release run record, make signoff on release 1.1's
grid).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints changed
     - 6 (4 release registers, 2 new)
   * - Cells added
     - 286: 284 cone cells and 2 scan flops, none by repair
   * - Cells removed
     - 107, all from the old cones of the changed registers
   * - Cells resized, moved
     - 0, 0
   * - Nets rerouted
     - 830, of which 639 were taken off by the ECO and the rest moved by the
       detailed router
   * - Placement
     - 66.4 um of displacement in all, at most 1.0 um for any patch cell
   * - Detailed routing
     - 2,372 violations after the first pass, 0 after the seventh, 8 min 44 s
   * - New scan flops
     - ``irq_enable[6]`` between ``irq_enable[5]`` and ``irq_status[4]``,
       ``irq_status[6]`` between ``irq_status[5]`` and ``register_read_data[5]``,
       both on chain 16, now 734 flops long

The sign-off's frozen check on the ECO'd top::

  pass ports: 0 changes
  pass pins: 0 changes
  pass pin_order: 0 changes
  pass outline: 0 changes
  pass placement: 0 changes
  pass clock_tree: 0 changes
  pass listed: 0 frozen.except names that match no change
  note: placement: frozen.except allows 107 changes
  note: clock_tree: frozen.except allows 2 changes
  figures: cells_added=286 cells_removed=107 cells_resized=0 cells_moved=0 nets_rerouted=830

The exceptions are the 107 swept cells and the two new registers, written
into ``signoff/paros_pmu_eco1.toml`` from the patch's record by ``make
eco-frozen-except``; ``make eco-frozen-check`` compares them with a build's
patch.

Timing before and after
-----------------------

Worst slack of the routed top (ps), from the flow's routed timing
(``make top-timing`` and ``make eco-timing``), release 1.1 and then the ECO:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock
     - Setup, release 1.1
     - Setup, ECO
     - Hold, release 1.1
     - Hold, ECO
   * - func, SS
     - prof_clk
     - 34.0
     - 33.9
     - 18.2
     - 17.9
   * - func, FF
     - prof_clk
     - 294.3
     - 294.3
     - 7.1
     - 7.3
   * - func, SS and FF
     - ev_clk0 to 3, hclk
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - shift, SS
     - scan_clk
     - 3,273.0
     - 3,272.5
     - 5.4
     - 5.6
   * - shift, FF
     - scan_clk
     - 3,521.9
     - 3,521.5
     - 0.6
     - 0.6

The paths through the patch meet setup by 122.6 ps and hold by 15.3 ps in
the mode func, and setup by 465.2 ps and hold by 15.3 ps in the mode
shift. The sign-off figures and the own checks are in the release run
record (Figures of the two tops).

.. image:: paros_pmu_eco1_patch.png
   :width: 400
   :alt: The ECO'd top with the patch's cells marked

The picture shows the top's cells in grey, the slices and SRAMs as blue
outlines, and the patch's cells in red inside yellow frames, beside the
register block west of the notch. The single cell between the two south
slices is the new ``irq`` cone's inverter on slice 1's ``irq`` output,
placed at the mean of its pins, which lie far apart.

What was not checked
--------------------

- The testbench checks the bit's set edge against ``SNAP_COUNT`` only by
  reads, because no port shows the edge that increments ``SNAP_COUNT``. A
  design that delayed the bit and ``irq`` alike by a cycle would pass it.
- The ECO's own random-vector comparison is no proof; the sign-off's equiv
  check is.

After release 1.2
-----------------

The ECO's stages, its patches and the ``paros_pmu-eco1`` configuration
describe release 1.2, and they stay buildable at commit 3b347c7. Check out
that commit to run ``make eco`` or the ECO's sign-off again.

They were removed at release 2.0, because release 2.0's RTL holds the
change itself and its top is built from the RTL like any other release.

A next ECO starts from those stages as they are at 3b347c7. You bring them
back with their make targets and their own sign-off configuration, and run
them on release 2.0's routed top in place of release 1.1's.
