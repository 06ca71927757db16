Paros-PMU verification
======================

Paros-PMU is checked against the Paros-PMU specification and the Paros-PMU
interface by a Python reference model, three testbenches and the sign-off's
coverage and mutation checks. The sign-off bench drives and reads only the
top's ports, so it can be run unchanged on the RTL and on every netlist. Two
smaller benches look inside: the slice bench times a slice on its own, and
the probe bench binds checks into the top where the ports cannot show a
rule.

Reference model and vectors
---------------------------

The model under ``model/`` computes what the filter matrix, the counters,
the sampler and its FIFO, the snapshot records, the banks and the
histograms must give. Its tests (``tests/model``) run under pytest in
``make ci``. ``model/gen_cases.py`` writes the filter, sampler and FIFO
vectors in ``tests/cases`` that the sign-off bench replays in its cases and
fifo runs, and ``make ci`` regenerates them and fails if they differ from
the committed files.

Testbenches
-----------

.. list-table::
   :header-rows: 1

   * - Bench
     - Source
     - Runs
     - How to run it
   * - Sign-off bench
     - ``tb/paros_tb.sv``
     - the 12 runs below, on the RTL and on the netlists
     - the sign-off's bench, gate-level simulation, coverage and mutation
       checks (``signoff run signoff/LEVEL.toml --only function``)
   * - Slice bench
     - ``tb/paros_slice_tb.sv``
     - latency, ports, ctrl, sampler, restart, enable
     - ``make bench-slice``, and ``make bench-slice-selftest``, which delays
       the epoch port by 2.0 ns and expects the bench to fail
   * - Slice bench, late synchronizers
     - ``tb/paros_slice_tb.sv`` with ``tb/paros_sync_late.sv`` in place of
       the synchronizer, at C = 20
     - late at seeds 1 to 8, and every slice bench run
       (``make bench-slice-late-runs``)
     - ``make bench-slice-late``, and ``make bench-slice-late-selftest``,
       which removes the feed's hold on ``capture_new`` in a copy of
       ``rtl/`` and expects the sweep to fail
   * - Probe bench
     - ``tb/paros_tb.sv`` with ``tb/paros_probes.sv`` bound into the top
     - ring, corners, epoch
     - ``make bench-probes``, and ``make bench-probes-selftest``, which
       plants each fault that a probe must catch in a copy of ``rtl/``

You select a run of the sign-off bench with ``+test=NAME``. The workload
run is the sustained workload. It measures the counting throughput
(``bench_count_rate``) and the drain time
(``bench_drain_cycles_per_counter``) and gives the activity for the power
figures.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - workload
     - every counter of the four slices counting on every cycle, samples
       arriving while the histograms are read and cleared
   * - cases
     - the model's filter vectors on every slice and its sampler vectors on
       slice 0
   * - ring
     - snapshots that wrap the banks, every record compared on the trace
       link and over AHB
   * - skips
     - ``trace_ready`` at 50% duty and then low for two laps of the banks,
       each interval counted as taken or skipped exactly once
   * - resets
     - each reset alone in mid-traffic, with accesses during and right after
       it, and samples from requests on the first edges after ``prof_rst_n``
   * - ahbreset
     - accesses in the first address phase after ``ahb_resetn``, and a write
       cut off by it while ``prof_clk`` is stopped
   * - ids
     - every counter of every slice counting its own number of events, read
       back from the trace link and the banks, and ``CTRL`` writes on every
       counter of every slice while the old and the new line are high
   * - fifo
     - back-to-back returns, trains of returns and stale tags, ``DROPS``
       against the model, and returns on free tags during slice reads with
       ``SAMPLER.enable`` at 0, which must leave ``ORPHANS`` unchanged
   * - irq
     - the interrupt flags, ``IRQ_STATUS`` and ``IRQ_ENABLE``, and a clear
       that meets a set; the snapshot-complete bit set with ``SNAP_COUNT``
       on completed and timed-out drains, its enable, and clears before, on
       and after the completing edge
   * - corners
     - reset values, read-only registers, bus corners, the sampler, slice
       windows, bank readout, absent slices, slice timing, an issue and
       return across tick 2^19, and samples from requests on the first two
       edges after ev_clk stops of 21 ns to 2.49 us
   * - epoch
     - the interval timer held and restarted by ``CTRL.run``, ``ev_rst1_n``
       pulses across drains, a late drain after a timed-out epoch, and
       ev_clk restarts within 2 ns of an epoch change, with each slice
       present in the new snapshot
   * - scanmode
     - ``test_mode`` at 1 with ``scan_en`` at 0 and every tree on
       ``scan_clk``: register access, counting and a snapshot drain

The slice bench's latency run sweeps the epoch change over the ``ev_clk``
period and checks that every shadow flop latches within 6 cycles (edge 5 at
each of the 48 phases). Its ports run times the overflow flag through
``irq`` and checks accesses and epoch changes while the slice's ``ev_clk``
domain is in reset.

The ctrl run writes ``CTRL`` while events are in the counter's pipeline. It
times single events around the write's edge and checks that the events on
the three edges before that edge are discarded. The sampler run checks the
samples of requests right after ``prof_rst_n`` at 8 phases, and on the
first two edges after ev_clk stops of 20 ns to 2.5 us. The restart run
changes the epoch during an ev_clk stop and again 0 to 31 periods after the
restart, and checks that the newer epoch's records come once each, in
counter order. The enable run times a ``SAMPLER`` write's edge w as the
ctrl run does, puts one issue or return on each edge from w-4 to w for
writes of 1 and of 0 at 4 phases, and checks that the sampler judges the
requests registered on w-2 and later by the new enable and those on w-3 and
earlier by the old one.

The late bench replaces every two-stage synchronizer of the slice with a
model whose first stage takes a bit that changed less than 40 ps before the
edge one edge late, in half the cases. Its late run sweeps an ev_clk restart
over one prof_clk period in 10 ps steps, with the epoch changed during the
stop and again in the first to fourth period after the restart (400
restarts a seed). Counter c counts from c edges after counter 0, so every
shadow differs. The run checks that the newest epoch's C records come once
each, in counter order, with their shadow values, and that no record carries
an epoch that was not driven. Only about 4 of the 100 phases put the count's
change inside the window, so each seed meets the fault in about 2 restarts,
and the checks judge the 8 seeds together. The other six runs pass on the
late bench too, and the sign-off bench's 12 runs passed once on a build of
the top with the model (seeds 1 to 5, not part of CI).

The probe bench checks three rules inside the top, in the ring, corners
and epoch runs. After an idle gap, the merge takes the slice that it took
last as soon as that slice offers a record, and any other slice exactly one
cycle after it offers. A slice offers its next record in the cycle after a
take, also across a restart, which the epoch run forces by holding slice
0's ``rec_ready`` low. The sampler's gated clock stays low while the
sampler is idle. The bench also fails a run whose probes saw no case, and
the corners run must meet cycles in which AHB, the snapshot writer and the
reader want one bank.

Own checks
----------

The ``signoff`` command makes its own checks, and the project writes no
copy of them. The project's scripts cover the rest. ``make signoff`` runs
the top's floorplan and LEF checks, flat timing, the synchronizer proof,
scan shift, the four-state simulations, the gated-flop and SLVT shares and
the clock tables after the builds. Each of these fails when it cannot run.
``make signoff-selftest`` shows each failing on a bad input, except the
floorplan check and the top placement's own checks, whose bad inputs
``make ci`` runs on the placed top (``make top-check-faults`` and ``make
top-place-faults``, which feeds the placement a constraint that names
nothing, an unconstrained input, a clocks-only constraint file and two
overlapping banks). You run the quadrant-mean timing, the
floorplan IR and the clock table document by hand.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make flat-timing``
     - flat timing across the hierarchy, every mode at SS and FF
   * - ``make flat-timing-quadrant-mean``
     - flat timing of the mode func with the quadrant budget counted from the
       slices' register mean. It reports the quadrant inputs' slack and fails
       only when it cannot run (see the Paros-PMU integration notes, Quadrant
       inputs)
   * - ``make scan-shift``
     - the scan shift simulation through every chain
   * - ``make top-check-final``, ``make top-check-lef``
     - the top's final layout against the floorplan and scan targets, and
       its LEF outline and pins against the floorplan
   * - ``make sync-proof``, ``make sync-proof-selftest``
     - the netlist trace behind the shift-mode hold exceptions on the slices'
       synchronizers and epoch pins, and its planted faults
   * - ``make checks``
     - the four-state simulation on the RTL and the final netlists, and the
       gated-flop and SLVT shares
   * - ``make top-ir``
     - the top's static IR on the floorplan, and the feed points for sign-off
   * - ``make clock-table-doc``
     - the Paros-PMU clock table from the routed databases
   * - ``make pdn-check``, ``make pdn-check-faults``
     - the top's grid: every core strap on a track of its set and no track
       within 0.2 um of a macro grid's or an obstruction's edge (the grid
       stage runs it too), and its bad inputs, a strap moved 96 nm and
       release 1.1's strap sets
   * - ``make pdn-repeat``, ``make pdn-repeat-test``
     - the top's grid stage repeated under 14 process states (full and
       empty environment, ``OLDPWD`` of several lengths, with and without
       the slices' views, 1, 4 and 8 threads, two output folder names), each
       grid equal to the build's, and a planted copy of the stage that moves
       a strap at one setting, which the check must name
   * - ``make release-rebuilt``
     - the netlists, layouts and parasitics of every level against the
       release's hashes: the slices against release 1.1's, the top against
       release 2.0's (``runs/release_2_0.sha256``)
   * - ``make signoff-selftest``
     - each own check on its bad input

No SDC sets a clock-path slew limit, so the project measures no clock-pin
slew of its own, and its clock-slew row reads not applicable. The sign-off's
own limit (60 ps at TT) applies. In the release run of release 1.1 (``make
signoff`` at commit 8b43369) the sign-off's clocks check read at most
28.8 ps at the top (bank group B) and 27.9 ps in the slices.

The release run record gives the grid checks' cause (Release 2.0, The
grid's cause and fix). The checks of release 1.2's ECO are in the run
record ECO 1: snapshot-complete interrupt, at commit 3b347c7.

Coverage and mutants
--------------------

The sign-off measures line and branch coverage of the sign-off bench and
draws 30 general and 20 control mutants at each level. The figures below
are from the release build of release 2.0 (R7, see the release run
record).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - General mutants caught
     - Control mutants caught
   * - ``paros_slice_south``, ``paros_slice_west``
     - 100%, 363 of 363
     - 99.4%, 159 of 160
     - 96.7%, 29 of 30
     - 100%, 20 of 20
   * - ``paros_pmu``
     - 100%, 943 of 943
     - 99.8%, 434 of 435
     - 90.0%, 27 of 30, one more proved equivalent
     - 95.0%, 19 of 20, one more proved equivalent

The limits are at least 90% of lines and of branches, 85% of the general
mutants and 70% of the control mutants. The one branch that no run takes is
the sampler's saturation of a latency of 2^16 cycles or more
(``rtl/slice/paros_slice_sampler.sv``, line 154).

Surviving mutants
~~~~~~~~~~~~~~~~~

These mutants survive the sign-off's mutation check in the release build
of release 2.0 (R7):

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Mutant
     - State
   * - both slices
     - the sampler region's gate enable stuck at 1 (``enable | test_enable``,
       ``rtl/common/paros_clock_gate.sv``, line 15)
     - equivalent by reasoning, not by the sign-off's proof: the gate then
       stays open where it would close, every flop behind it holds its value
       while closed except the sampler's tick copy and its tick-counting
       flag, which are read only on an issue or return, whose edges are open
       in both designs, and the flag is set on the first open edge after a
       closed spell in both; the probe bench (``make bench-probes``) sees it
       inside the design
   * - ``paros_pmu``
     - the reset value of a slice's capture count, bit 0 inverted
       (``rtl/slice/paros_slice_snapshot.sv``, line 62)
     - not killed by the sign-off's bench: the extra drain after a reset
       carries epoch 0 or an old epoch while no drain is open, and the top
       takes its records and discards them. The slice bench's ports run
       catches it (no record after a reset until an epoch change), shown on
       a planted copy of the RTL: 12 records of epoch 0 after an ev_clk
       reset
   * - ``paros_pmu``
     - the merge's ``|taken`` inverted (``rtl/top/paros_merge.sv``, line 47)
     - not killed: the first record after an idle gap then waits one cycle,
       which the top's ports show only as timing that the interface leaves
       free; the probe bench catches it
   * - ``paros_pmu``
     - slice 3's sampler region enable stuck at 1
       (``rtl/slice/paros_slice_region.sv``, line 13)
     - the slices' gate-enable survivor above, seen from the top: equivalent
       by the same reasoning, caught by the probe bench
   * - ``paros_pmu``
     - the histogram lane's ``!flush`` stuck at 1
       (``rtl/top/paros_histogram_lane.sv``, line 79)
     - equivalent by reasoning, not by the sign-off's proof (which did not
       decide it): ``flush`` is the histogram's clear, which starts at least
       128 cycles of clearing in the next cycle. The mutant lets one sample
       that the clear meets in the bin stage reach the count stage, but its
       bank write falls in the clearing window, where the write port writes
       zero at the clear address; no sample is taken while clearing, so the
       forwarding registers that it touches are written again before any
       sample reads them; and the lane's ``busy`` is masked by the
       histogram's ``clearing`` in the same cycles

The slices' ``tick_now[19]`` stuck at 1, a survivor of release 1.1, is
killed in release 1.2 by the corners run's issue and return across tick
2^19. The slices' ``enable & tick_counting`` stuck at 1 in the sampler's
return (``rtl/slice/paros_slice_sampler.sv``, line 98), which survived an
earlier build of release 2.0, is killed by the fifo run's returns during
slice reads with ``SAMPLER.enable`` at 0. A counter's match stage keeping
its event on a ``CTRL`` write (``!write_ctrl`` stuck at 1,
``rtl/slice/paros_slice_counter.sv``, line 68), a survivor of R5, is killed
by the ids run, which writes ``CTRL`` on every counter of every slice with
events in flight. The feed's ``!staged`` survivor
of release 1.2 did not come back with the mended feed, and the probe bench's
self-test still plants that fault (no read-ahead while a record waits).

What is not checked
-------------------

- The sign-off bench checks the snapshot-complete bit's set edge against
  ``SNAP_COUNT`` only by reads, because no port shows the edge that
  increments ``SNAP_COUNT``. A design that delayed the bit and ``irq`` alike
  by a cycle would pass it.
- The sign-off's RTL-to-netlist check of each slice rests one of its 12,899
  compare points, the sampler's ``tick_counting``, on 20,000 random cycles
  rather than a proof. The check passes, but that point is not proven.
- The late bench's synchronizer model only takes a change one edge late.
  It never resolves a first stage to a random value, and a change just
  after the edge has no effect. In the late run the slice's own epoch
  synchronizer is never late, because the change lies 640 ps before the
  edge that samples it. The latency and restart runs place it inside the
  window.
- The survivors above that are called equivalent by reasoning have no
  formal proof at the top's ports. The sign-off's proof did not decide the
  histogram lane's.
