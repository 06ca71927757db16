# Paros-PMU

Paros-PMU is the performance monitor of a datacenter GPU's debug subsystem,
one per die. It counts events from the GPU's four quadrants, samples request
latencies, takes periodic snapshots of every counter into SRAM and onto the
trace funnel, and bins the latency samples into histograms. It is built in
ASAP7 at a 1.0 GHz main clock as a top level (`paros_pmu`) with four
hardened counter slices in two outlines (`paros_slice_south`,
`paros_slice_west`) and 12 SRAMs.

<img src="runs/paros_pmu_route.png" width="320" alt="Routed top level">

Release 2.0 is a base-layer release of the top. It builds release 1.2's
snapshot-complete interrupt (`IRQ_STATUS` bit 6) into the RTL with the
revision 0x03 in `ID`, and rebuilds the top from synthesis on release
1.1's floorplan, pins, macro places and clock plan, with a power grid that
leaves the grid tool no choice. The slices are release 1.1's, and make
rebuilds them byte for byte. Release 2.0 is not signed off yet: its
reference build passes every row of `make signoff`, and the release run
from an empty build folder, which compares the top with that build's
hashes, has not run (see Status).

## Targets and measured results

R1 is the release run of release 1.1 (`make signoff` in a clean checkout at
commit 8b43369), recorded in the [release run record](runs/release.rst).
R3 is the reference build of release 2.0 (`make signoff` at commit 40adec4
in a build folder that started empty, whose slices came out equal to
release 1.1's), recorded in the same document (Release 2.0). A figure of
the slices is R1's, which R3 gave again. The sign-off figures of the
passing runs of release 1.1 are in runs/signoff.csv.

| Target | Limit | Measured | Level | Run |
|---|---|---|---|---|
| Counters per slice, slice size | 12 to 20 counters, the count nearest 25,000 placed cells | 12 counters, 28,225 (south) and 27,892 (west) placed cells | slice | R1, R3, sign-off |
| Top size | about 16,000 cells of its own, 12 SRAMs | 23,386 placed cells, 6,598 of them delay cells on the quadrant inputs in R1 (see Known weaknesses), and 12 SRAMs | top | R3, sign-off |
| Slice utilization | 52% | 52.1% at floorplan, 58.5% (south) and 57.9% (west) routed | slice | R1 |
| Top floorplan | L outline with the notch free, prof_clk pin at the inner corner, channels between slices at most 12 um, signals to M7, M8 and M9 for power | floorplan check passes: notch free, every port on its side, prof_clk 0.54 um from the corner, channels 10.00 to 10.03 um, no signal above M7, supplies to M9 ([excerpt](runs/paros_pmu_floorplan_check.rst)) | top | R3, floorplan-top |
| Counting throughput (`bench_count_rate`) | at least 48 | 48 | top | R3, sign-off bench, test=workload |
| Snapshot drain (`bench_drain_cycles_per_counter`) | at most 1.0 | 1.0 | top | R3, sign-off bench, test=workload |
| Snapshot latency at the slice port | 6 ev_clk cycles | edge 5 at every phase of 48 | slice | make bench-slice |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at paros_slice_south and paros_slice_west. At paros_pmu 29 checks pass and one fails: record, which holds the run's figures within 2% of runs/signoff.csv, where the top's setup slack is release 1.1's 33.7 ps against 6.6 ps now. A release run renews that record | all | R3 |
| Routed setup and hold (sign-off, every mode and corner) | no negative slack | south +0.18 / +0.17 ps, west +4.53 / +0.78 ps, top +6.6 ps, +2.5 ps (func SS setup, shift FF hold) | all | R3 |
| Flat timing across the hierarchy, both modes at SS and FF | no negative slack | func setup +12.7 ps at SS (inside slice 2), hold +6.1 ps at FF (inside slice 2); on paths that start or end in the top, func setup +18.2 ps at SS, hold +6.4 ps at FF (func) and +2.5 ps at FF (shift) | all | R3, make flat-timing |
| prof_clk insertion from the top pin, skew | 600 ps, 100 ps | 476.1 ps; skew 94.2 ps in the top's clock table, which takes each slice's latency from its own database, and 102.6 ps over every register and SRAM of the hierarchy, over the limit (slice 0's earliest register at 373.5 ps against bank group A's address registers at 476.1 ps) | all | R3, top clock table; make clock-table-doc on R3 |
| ev_clk insertion from the top pin | 600 ps | 330.2 ps at most | all | R3, top clock table |
| ev_clk insertion from the slice pin, skew within a slice | 350 ps, 80 ps | 272.1 ps and 37.3 ps south, 257.0 ps and 31.0 ps west | slice | R1, R3, slice clock tables |
| Gate enable slack against the routed gate clock | no negative slack | at least 470.4 ps in the slices and 448.2 ps at the top | all | R3, clock tables |
| Flops behind a regional gate | at least 85% | 85.5% | all | R3, make gated-share |
| SLVT share | at most 28% | 10.1% | all | R3, make vt-share |
| Static IR | slice 0.5%, top 2.5% | south 0.28%, west 0.32%, top 1.29% (VDD) and 1.97% (VSS) | all | R3, sign-off ir |
| Die area | slice 7,060 um2, top 83,280 um2 | 7,059.4 and 7,056.1 um2, top 83,275.4 um2 | all | R3, sign-off goals |
| Scan shift through every chain | every bit | 28 chains (4 per slice, 20 at the top) pass | all | R3, make scan-shift |
| Four-state simulation | no control output unknown after reset | pass on the RTL and on the final netlists | all | R3, make xprop, make xprop-netlist |
| Top grid | the same grid from the same inputs, static IR as above | no strap off its track or near a macro grid's edge; the grid stage gave the build's grid in 14 process states | top | R3, make pdn-check, make pdn-repeat |

## Releases

| Release | Commit | What changed | Sign-off state |
|---|---|---|---|
| 1.0 | d09d9d4 | Both slice outlines and the top to GDS, with the hand-off views | Not signed off. SIGNOFF PASS at the three levels, also with `signoff run --release`, but flat timing missed shift hold by 32.5 ps at FF |
| 1.1 | 8b43369 | Flat timing of the mode shift gives the slices' synchronizer first stages no hold check, backed by `make sync-proof`. The slices and the top's tree and global route are those of release 1.0 | Signed off. SIGNOFF PASS at the three levels and every own check passes. `signoff run --release` passed at both slices in its release run, and at the top in the runs of release 1.2 |
| 1.2 | 3b347c7 | Functional ECO on the routed top of release 1.1 (`IRQ_STATUS` and `IRQ_ENABLE` bit 6, `ID` revision 0x02), with no change to any port, pin, outline, placed cell or slice | Not signed off. SIGNOFF PASS at `paros_slice_south`, `paros_slice_west`, `paros_pmu` and `paros_pmu-eco1`, also with `signoff run --release`, and every own check passes but `make release-rebuilt` |
| 2.0 | 40adec4 (reference build) | Base-layer release of the top: bit 6 and `ID` revision 0x03 in the RTL, a core grid that needs no repair straps, with its structural check and repeat check, the SRAM clock branches balanced on global-route and extracted wires, hold repaired to 10 ps (func) and 2 ps (shift) in the ECO rounds, and the ECO stages removed. The slices are release 1.1's | Not signed off. The reference build gave SIGNOFF PASS at both slices and passed every own check of `make signoff`; at the top only the record check failed, on release 1.1's recorded setup slack. `make clock-table-doc` reads the prof_clk skew over the hierarchy at 102.6 ps, over the limit. The release run from an empty build folder has not run |

What each release changed and how it was run is in the
[release run record](runs/release.rst) and, for release 1.2's ECO, in the
[ECO 1 record](runs/eco1.rst).

## Status

Release 1.1 is signed off. Release 1.2 is not, because `make
release-rebuilt` failed in its release run: the top's grid stage gave one
of two grids from the same inputs.

Release 2.0's top has a grid whose strap sets leave pdngen no channel to
repair, checked by its structure and by repeating the stage in 14 process
states. Its reference build (R3) gave SIGNOFF PASS at both slices, and at
the top every check but record, which compares the run's figures with
runs/signoff.csv: the top's setup slack is 6.6 ps against release 1.1's
recorded 33.7 ps, and only a run with `--record` renews that file. Every
own check of `make signoff` passed: flat timing in both modes at SS and FF, the three
clock tables, the synchronizer proof, scan shift of all 28 chains, the
four-state simulations, the gated-flop and SLVT shares, `pdn-check` and
`pdn-repeat`. Its top's hashes are `runs/release_2_0.sha256`. Release 2.0 is
signed off once one `make signoff` from a clean checkout with an empty
build folder gives SIGNOFF PASS at the three levels, passes `signoff run
--release` at each and every own check, `release-rebuilt` among them. That
run has not been made, and `release-rebuilt` stays in signoff/pending until
it passes. The clock table document and the hand-off are still those of
release 1.1 until then.

The prof_clk skew misses its limit in R3. The top's clock table reads
94.2 ps, but the hierarchy's clock table (`make clock-table-doc`), which
times every register of the slices flat, reads 102.6 ps against 100: slice
0's earliest register at 373.5 ps against bank group A's address
registers at 476.1 ps, which stand 40 um west of their banks along the
band's top edge with their leaf 22 um away. In release 1.1 both tables read
94.6 ps. This has to be mended before the release run, and it stands in
signoff/pending. The aim of 90 ps was not reached either. The top's own setup at SS
is +6.4 ps, against +34.0 ps in release 1.1, on the `trace_ready` input into
the trace reader's skid registers.

## Known weaknesses

- The slices' event inputs have almost no window, with setup met by +0.18 ps and hold by +0.17 ps in the south slice ([release run record](runs/release.rst), Shift-mode synchronizer crossings).
- The quadrant inputs count their budget from the `ev_clk{q}` edge at the top's pin, so the top delays every quadrant input with SLVT delay cells ([integration notes](doc/integration.rst), Quadrant inputs and Limitations).
- The top's setup at SS is +6.4 ps on `trace_ready`, and its hold in the mode shift at FF +2.1 ps ([release run record](runs/release.rst), Release 2.0).
- The prof_clk skew over every sink is 102.6 ps against 100 in R3, 94.2 ps in the top's own table ([integration notes](doc/integration.rst), Limitations).
- The slice Liberty views that the top's flow reads are scalar and built with an ideal input edge ([integration notes](doc/integration.rst), Limitations).
- The scan chains are unbalanced, so a pattern takes 1,276 shift cycles ([integration notes](doc/integration.rst), Scan).
- The grid repeat samples process states on one machine and cannot show that no state gives another grid; the structural check is what rules out the cause found ([release run record](runs/release.rst), The grid's cause and fix).
- The sign-off's mutation check leaves two survivors in each slice and three at the top, each caught by the probe bench or equivalent by reasoning ([verification](doc/verification.rst), Surviving mutants).
- The sign-off bench checks the snapshot-complete bit's set edge against `SNAP_COUNT` by reads only ([verification](doc/verification.rst), What is not checked).

## Using the repository

You need these tools on the build machine. The `signoff` command is the
project's sign-off, and only its SIGNOFF PASS signs a level off. The flow
uses OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 kit in `$PDK_ROOT`
with its platform files in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`, and `.ci/run` installs pytest and calls it.
It runs the model's tests and holds the vectors to their generator. It runs
`signoff run --only lock,design,bench,coverage,mutants` at every level,
the slice bench and the probe bench with their self-tests, the flow of
`paros_slice_south` through global placement and the top through
placement with the floorplan, grid and scan checks and their self-tests,
`signoff run --early` at every level, and the four-state simulation with
the self-test of the own checks.

| Target | Result |
|---|---|
| `make ci` | the landing checks |
| `make paros_slice_south-views`, `make paros_slice_west-views` | a slice outline to GDS and its hand-off views, under `build/LEVEL/` |
| `make top-views top-timing` | the top to GDS, its views, its routed timing and clock table |
| `make signoff` | every level rebuilt to GDS, `signoff run` at each level, and the own checks, side by side where they are independent; the table lands in `build/signoff/summary.txt` (the slices take about 1 h, the top 1 h 20 min and its sign-off about 1 h) |
| `make pdn-check`, `make pdn-repeat` | the top's grid against its strap sets, and the grid stage repeated in 14 process states |
| `make release-rebuilt` | the build's netlists, layouts and parasitics against release 1.1's (slices) and release 2.0's (top) hashes |
| `make handoff` | the hand-off under `build/handoff/` (the slices and the top of the build), each view read back by `scripts/check_views.py` |

You will find the own checks and benches in
[verification](doc/verification.rst), and the grid's cause and the targets
that compare a build with a release in the
[release run record](runs/release.rst). Release 1.2's ECO stages and
patches are kept under `eco/eco1/`, outside the build and CI, at the paths
that they have at commit 3b347c7 with that prefix added. They run there, as
`make eco`, on release 1.1's routed top ([ECO 1 record](runs/eco1.rst)).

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
