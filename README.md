# Paros-PMU

Paros-PMU is the performance monitor of a datacenter GPU's debug subsystem,
one per die. It counts events from the GPU's four quadrants, samples request
latencies, takes periodic snapshots of every counter into SRAM and onto the
trace funnel, and bins the latency samples into histograms. It is built in
ASAP7 at a 1.0 GHz main clock as a top level (`paros_pmu`) with four
hardened counter slices in two outlines (`paros_slice_south`,
`paros_slice_west`) and 12 SRAMs.

<img src="runs/paros_pmu_route.png" width="320" alt="Routed top level">

Release 1.2 is release 1.1 with a functional ECO on its routed top, a
snapshot-complete interrupt (`IRQ_STATUS` bit 6) and a revision field in
`ID`, with its own sign-off configuration, `paros_pmu-eco1`. The RTL of
release 1.1 is frozen at commit f7d6038, and the ECO's RTL and testbench
changes are patches in `eco/`. From the committed files, make rebuilds
release 1.1's netlists and both slices byte for byte. The top's power grid
is not always rebuilt so. In the release run of release 1.2 one VSS M5
strap segment came out 96 nm away, and 6 signal nets were routed around it
(see Status).

## Targets and measured results

R1 is the release run of release 1.1 (`make signoff` in a clean checkout at
commit 8b43369), whose figures the rebuild of release 1.1 at commit 3b90b49
gave again, and R2 the release run of release 1.2 (`make signoff` in a
clean checkout at commit 3b347c7 with an empty build folder), which gave
release 1.1's figures at every level. Both are recorded in the
[release run record](runs/release.rst). Where the ECO'd top has a figure of
its own, it follows in the same cell, from R2. The sign-off figures of the
passing runs are in runs/signoff.csv.

| Target | Limit | Measured | Level | Run |
|---|---|---|---|---|
| Counters per slice, slice size | 12 to 20 counters, the count nearest 25,000 placed cells | 12 counters, 28,225 (south) and 27,892 (west) placed cells | slice | R1, sign-off |
| Top size | about 16,000 cells of its own, 12 SRAMs | 23,397 placed cells, 6,598 of them delay cells on the quadrant inputs (see Known weaknesses), and 12 SRAMs; ECO'd top 23,576 cells | top | R1, R2, sign-off |
| Slice utilization | 52% | 52.1% at floorplan, 58.5% (south) and 57.9% (west) routed | slice | R1 |
| Top floorplan | L outline with the notch free, prof_clk pin at the inner corner, channels between slices at most 12 um, signals to M7, M8 and M9 for power | floorplan check passes: notch free, every port on its side, prof_clk 0.54 um from the corner, channels 10.00 to 10.03 um, no signal above M7, supplies to M9 | top | R2, floorplan-top |
| Counting throughput (`bench_count_rate`) | at least 48 | 48 | top | R1, sign-off bench, test=workload |
| Snapshot drain (`bench_drain_cycles_per_counter`) | at most 1.0 | 1.0 | top | R1, sign-off bench, test=workload |
| Snapshot latency at the slice port | 6 ev_clk cycles | edge 5 at every phase of 48 | slice | make bench-slice |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at paros_slice_south, paros_slice_west and paros_pmu; at paros_pmu-eco1 with its `[frozen]` check and the patch's goals | all | R1, R2 |
| Routed setup and hold (sign-off, every mode and corner) | no negative slack | south +0.18 / +0.17 ps, west +4.53 / +0.78 ps, top +33.7 / +0.7 ps; ECO'd top +33.3 / +0.7 ps (func SS setup, shift FF hold), its shift setup at SS +465.2 ps, down from +487.8 | all | R1, R2 |
| Flat timing across the hierarchy, both modes at SS and FF | no negative slack | func setup +12.7 ps at SS, hold +0.9 ps at FF; shift setup +431.2 ps at SS, hold +0.7 ps at FF and +15.3 ps at SS; ECO'd top: func the same, shift setup +408.5 ps at SS and hold +0.7 ps at FF | all | R1, make flat-timing; R2, make flat-timing-eco |
| prof_clk insertion from the top pin, skew | 600 ps, 100 ps | 447.1 ps, 94.6 ps; ECO'd top 447.3 ps, 94.5 ps | all | R1, top clock table; R2, make eco-timing |
| ev_clk insertion from the top pin | 600 ps | 330.2 ps at most | all | R1, top clock table |
| ev_clk insertion from the slice pin, skew within a slice | 350 ps, 80 ps | 272.1 ps and 37.3 ps south, 257.0 ps and 31.0 ps west | slice | R1, slice clock tables |
| Gate enable slack against the routed gate clock | no negative slack | at least 470.4 ps in the slices and 541.1 ps at the top; ECO'd top 540.6 ps | all | R1, clock tables; R2, make eco-timing |
| Flops behind a regional gate | at least 85% | 85.5% (slices 87.6%, top 70.0%); ECO'd top 85.5% | all | R1, make gated-share; R2, make eco-gated-share |
| SLVT share | at most 28% | 10.6%; ECO'd top 10.6% | all | R1, make vt-share; R2, make eco-vt-share |
| Static IR | slice 0.5%, top 2.5% | south 0.28%, west 0.32%, top 1.83% (VDD) and 2.06% (VSS); ECO'd top 2.06% | all | R1, R2, sign-off ir |
| Die area | slice 7,060 um2, top 83,280 um2 | 7,059.4 and 7,056.1 um2, top 83,275.4 um2 | all | R1, sign-off goals |
| Scan shift through every chain | every bit | 28 chains (4 per slice, 20 at the top) pass; ECO'd top: 20 top chains pass, chain 16 with 734 flops (2 new) | all | R1, make scan-shift; R2, make eco-scan-shift |
| Four-state simulation | no control output unknown after reset | pass on the RTL and on the final netlists, on both tops | all | R1, make xprop, make xprop-netlist; R2, make eco-checks |
| ECO: frozen design and patch size | no change to ports, pins, pin order, outline, placement or clock tree but the listed exceptions; at most 286 cells added, 107 removed, 0 moved or resized, 830 nets rerouted | no change but the exceptions; 286 added (284 cone cells, 2 scan flops), 107 removed, 0 moved, 0 resized, 830 nets rerouted | top | R2, sign-off of paros_pmu-eco1 |

## Releases

| Release | Commit | What changed | Sign-off state |
|---|---|---|---|
| 1.0 | d09d9d4 | Both slice outlines and the top to GDS, with the hand-off views | Not signed off. SIGNOFF PASS at the three levels, also with `signoff run --release`, but flat timing missed shift hold by 32.5 ps at FF |
| 1.1 | 8b43369 | Flat timing of the mode shift gives the slices' synchronizer first stages no hold check, backed by `make sync-proof`. The slices and the top's tree and global route are those of release 1.0 | Signed off. SIGNOFF PASS at the three levels and every own check passes. `signoff run --release` passed at both slices in its release run, and at the top in the runs of release 1.2 |
| 1.2 | 3b347c7 | Functional ECO on the routed top of release 1.1 (`IRQ_STATUS` and `IRQ_ENABLE` bit 6, `ID` revision 0x02), with no change to any port, pin, outline, placed cell or slice | Not signed off. SIGNOFF PASS at `paros_slice_south`, `paros_slice_west`, `paros_pmu` and `paros_pmu-eco1`, also with `signoff run --release`, and every own check passes but `make release-rebuilt` |

What each release changed and how it was run is in the
[release run record](runs/release.rst) and, for the ECO, in the
[ECO 1 record](runs/eco1.rst).

## Status

The figures above come from commit 8b43369 (R1) and commit 3b347c7 (R2),
the last release run. Release 1.1 is signed off. In R2 the `signoff`
command gave SIGNOFF PASS at all four configurations, and again with
`signoff run --release`, and every own check passed on both tops but one,
so release 1.2 is not signed off.

That check, `release-rebuilt`, failed in R2 and is open in signoff/pending,
because the top's power grid stage (OpenROAD's pdngen) follows the memory
layout of its process rather than its inputs and placed one VSS M5 strap
segment 96 nm from where it stood in release 1.1's build, with 6 signal
nets routed around it. The masks of release 1.2 are the ECO on release
1.1's routed top as built, and with release 1.1's grid database in place
the same commit rebuilt that top byte for byte and passed every row of
`make signoff`, though not from an empty build folder
([release run record](runs/release.rst), Release 1.1 not rebuilt bit for
bit, and make signoff on release 1.1's grid).

## Known weaknesses

- The slices' event inputs have almost no window, with setup met by +0.18 ps and hold by +0.17 ps in the south slice ([release run record](runs/release.rst), Shift-mode synchronizer crossings).
- The quadrant inputs count their budget from the `ev_clk{q}` edge at the top's pin, so the top delays every quadrant input with SLVT delay cells ([integration notes](doc/integration.rst), Quadrant inputs and Limitations).
- Two hold margins at the top are thin, +0.7 ps in the mode shift at FF and +0.9 ps in flat func timing at FF ([integration notes](doc/integration.rst), Limitations).
- The prof_clk skew is 94.6 ps against 100 ([integration notes](doc/integration.rst), Limitations).
- The slice Liberty views that the top's flow reads are scalar and built with an ideal input edge ([integration notes](doc/integration.rst), Limitations).
- The scan chains are unbalanced, so a pattern takes 1,276 shift cycles ([integration notes](doc/integration.rst), Scan).
- The top's power grid stage does not repeat, and `make eco` does not wait for `make release-rebuilt` ([release run record](runs/release.rst), The grid stage in the flow).
- The sign-off's mutation check leaves two survivors in each slice and three at each top, each caught by the probe bench or equivalent by reasoning ([verification](doc/verification.rst), Surviving mutants).
- The ECO's testbench checks the new bit's set edge against `SNAP_COUNT` by reads only ([ECO 1 record](runs/eco1.rst), What was not checked).

## Using the repository

You need these tools on the build machine. The `signoff` command is the
project's sign-off, and only its SIGNOFF PASS signs a level off. The flow
uses OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 kit in `$PDK_ROOT`
with its platform files in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, and `.ci/run` installs pytest and calls it.
It runs the model's tests and holds the vectors to their generator. It runs
`signoff run --only lock,design,bench,coverage,mutants` at every level and
at `paros_pmu-eco1`, the slice bench and the probe bench with their
self-tests, the flow of `paros_slice_south` through global placement and
the top through placement with the floorplan and scan checks and their
self-tests, `signoff run --early` at every level, and the four-state
simulation with the self-test of the own checks.

| Target | Result |
|---|---|
| `make ci` | the landing checks |
| `make paros_slice_south-views`, `make paros_slice_west-views` | a slice outline to GDS and its hand-off views, under `build/LEVEL/` |
| `make top-views top-timing` | the top to GDS, its views, its routed timing and clock table |
| `make eco` | the ECO on release 1.1's routed top, to GDS and views, under `build/paros_pmu_eco1/` |
| `make signoff` | every level rebuilt to GDS, the ECO on the top, `signoff run` at each level and at `paros_pmu-eco1`, and the own checks, side by side where they are independent; the table lands in `build/signoff/summary.txt` (2 h 28 min for R2) |
| `make handoff` | the release 1.2 hand-off under `build/handoff/` (the slices of release 1.1 and the ECO'd top), each view read back by `scripts/check_views.py` |

You will find the own checks and benches in
[verification](doc/verification.rst), the ECO's targets in the
[ECO 1 record](runs/eco1.rst), and the targets that compare a build with
release 1.1 in the [release run record](runs/release.rst).

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) to keep results between checkouts. Each stage is redone only
when the content of its inputs changes.

## Documents

- [Specification](doc/spec.rst): levels, clocks, units, floorplan, clock plan, power, test and budgets.
- [Interface](doc/interface.rst): ports, registers, resets and the outcome of every conflicting request.
- [Integration notes](doc/integration.rst): hand-off views, clocks, port budgets, power grid, scan and limitations.
- [Verification](doc/verification.rst): the model, the testbenches, the own checks, coverage and mutants.
- [Design review](doc/design_review.rst): faults found in the plan and the run that covers each.
- [Clock table](doc/clock_table.rst): insertion delay, skew, clock-pin slew and enable slack of every clock region, generated from the release run of release 1.1.
- [Runs](runs/runs.rst): every run that decided something, the [release run record](runs/release.rst) and the [ECO 1 record](runs/eco1.rst).
