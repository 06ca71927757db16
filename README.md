# Paros-PMU

Paros-PMU is the performance monitor of a datacenter GPU's debug subsystem,
one per die. It counts events from the GPU's four quadrants, samples request
latencies, takes periodic snapshots of every counter into SRAM and onto the
trace funnel, and bins the latency samples into histograms. It is built in
ASAP7 at a 1.0 GHz main clock as a top level (`paros_pmu`) with four
hardened counter slices in two outlines (`paros_slice_south`,
`paros_slice_west`) and 12 SRAMs.

<img src="runs/paros_pmu_release_build.png" width="320" alt="Routed top level of release 2.0">

Release 2.0 mends four slice defects (a `CTRL` write with events in
flight, the sampler after `prof_rst_n` and after an `ev_clk` restart, and
captures close together after an `ev_clk` restart, also when the feed's
count synchronizer resolves late), lays both slice
outlines out again on release 1.1's outlines and pins, and rebuilds the top
from synthesis on release 1.1's floorplan, pins, macro places and clock
plan. It also builds release 1.2's snapshot-complete interrupt
(`IRQ_STATUS` bit 6) into the RTL with the revision 0x03 in `ID`, and gives
the top a power grid that leaves the grid tool no choice and a prof_clk tree whose far leaves get branch buffers of their own. Every level gives SIGNOFF PASS in the release build, and the prof_clk skew is 87.1 ps against 100 (see Status).

## Targets and measured results

R7 is the release build of release 2.0: `make signoff
SIGNOFF_FLAGS=--record` in a build folder that started empty at 19:11 UTC
on 2026-12-27, with both slices and the top laid out at commit 6f1f3de and
the top's last ECO round redone at commit 6b63520. R8 is a third build in
another folder, from which the hashes in `runs/release_2_0.sha256` were
written. Both are recorded in the [release run record](runs/release.rst)
(Release 2.0), and R7's sign-off figures are in runs/signoff.csv.

| Target | Limit | Measured | Level | Run |
|---|---|---|---|---|
| Counters per slice, slice size | 12 to 20 counters, the count nearest 25,000 placed cells | 12 counters, 28,048 (south) and 28,259 (west) cells besides fill and taps | slice | R7, 6_final.def |
| Top size | about 16,000 cells of its own, 12 SRAMs | 23,282 cells besides fill, taps, slices and SRAMs, many of them delay cells on the quadrant inputs (see Known weaknesses), and 12 SRAMs | top | R7, 6_final.def |
| Slice utilization | 52% | 52.1% at floorplan, 58.4% (south) and 58.8% (west) routed | slice | R7, sign-off figures |
| Top floorplan | L outline with the notch free, prof_clk pin at the inner corner, channels between slices at most 12 um, signals to M7, M8 and M9 for power | floorplan check passes: notch free, every port on its side, prof_clk 0.54 um from the corner, channels 10.00 to 10.03 um, no signal above M7, supplies to M9 ([excerpt](runs/paros_pmu_floorplan_check.rst)) | top | R7, floorplan-top |
| Counting throughput (`bench_count_rate`) | at least 48 | 48 | top | R7, sign-off bench, test=workload |
| Snapshot drain (`bench_drain_cycles_per_counter`) | at most 1.0 | 1.0 | top | R7, sign-off bench, test=workload |
| Snapshot latency at the slice port | 6 ev_clk cycles | edge 5 at every phase of 48 | slice | make bench-slice |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at paros_slice_south (26 checks), paros_slice_west (26) and paros_pmu (28); the lock is compared by `signoff run --only lock` in this checkout, which passes at the three levels | all | R7 |
| Routed setup and hold (sign-off, every mode and corner) | no negative slack | south +17.3 / +1.8 ps, west +2.2 / +2.9 ps, top +37.0 ps, +7.3 ps (func SS setup into the histogram region's enable register, shift FF hold into `cfg_wdata`) | all | R7 |
| Flat timing across the hierarchy, both modes at SS and FF | no negative slack | func setup +10.7 ps at SS (slices 2 and 3), prof_clk setup +19.1 ps; hold +6.7 ps at FF (func) and +7.3 ps at FF (shift) | all | R7, make flat-timing |
| prof_clk insertion from the top pin, skew | 600 ps, 100 ps | 444.0 ps; skew 87.1 ps in the top's clock table and over every register and SRAM of the hierarchy (the top's ungated registers from 356.9 ps, the histogram's latest register at 444.0 ps) | all | R7, clock-table-top and make clock-table-doc |
| ev_clk insertion from the top pin | 600 ps | 347.6 ps at most | all | R7, top clock table |
| ev_clk insertion from the slice pin, skew within a slice | 350 ps, 80 ps | 289.3 ps and 56.2 ps south, 257.5 ps and 34.2 ps west | slice | R7, slice clock tables |
| Gate enable slack against the routed gate clock | no negative slack | at least 463.0 ps in the slices and 445.6 ps at the top | all | R7, clock tables |
| Flops behind a regional gate | at least 85% | 85.0% | all | R7, make gated-share |
| SLVT share | at most 28% | 10.5% | all | R7, make vt-share |
| Static IR | slice 0.5%, top 2.5% | south 0.27%, west 0.27%, top 1.35% (VDD) and 1.97% (VSS) | all | R7, sign-off ir |
| Die area | slice 7,060 um2, top 83,280 um2 | 7,059.4 and 7,056.1 um2, top 83,275 um2 | all | R7, sign-off goals |
| Scan shift through every chain | every bit | 28 chains (4 per slice, 20 at the top) pass, the longest 1,285 flops | all | R7, make scan-shift |
| Four-state simulation | no control output unknown after reset | pass on the RTL and on the final netlists | all | R7, make xprop, make xprop-netlist |
| Top grid | the same grid from the same inputs, static IR as above | no strap off its track or near a macro grid's edge; the grid stage gave the build's grid in 14 process states (MD5 62172ba5) | top | R7, make pdn-check, make pdn-repeat |
| Rebuild | the same results from the committed files | R7 and R8 equal in all 9 netlists, layouts and parasitics | all | R7, make release-rebuilt |

## Releases

| Release | Commit | What changed | Sign-off state |
|---|---|---|---|
| 1.0 | d09d9d4 | Both slice outlines and the top to GDS, with the hand-off views | Not signed off. SIGNOFF PASS at the three levels, also with `signoff run --release`, but flat timing missed shift hold by 32.5 ps at FF |
| 1.1 | 8b43369 | Flat timing of the mode shift gives the slices' synchronizer first stages no hold check, backed by `make sync-proof`. The slices and the top's tree and global route are those of release 1.0 | Signed off. SIGNOFF PASS at the three levels and every own check passes. `signoff run --release` passed at both slices in its release run, and at the top in the runs of release 1.2 |
| 1.2 | 3b347c7 | Functional ECO on the routed top of release 1.1 (`IRQ_STATUS` and `IRQ_ENABLE` bit 6, `ID` revision 0x02), with no change to any port, pin, outline, placed cell or slice | Not signed off. SIGNOFF PASS at `paros_slice_south`, `paros_slice_west`, `paros_pmu` and `paros_pmu-eco1`, also with `signoff run --release`, and every own check passes but `make release-rebuilt` |
| 2.0 | 6b63520 (release build) | Four slice mends, the last of them also for a late count synchronizer; both slice outlines and the top laid out again on release 1.1's outlines, pins and floorplan; bit 6 and `ID` revision 0x03 in the RTL; a core grid that needs no repair straps; the slices' routed ECO in both modes with a hold trim by threshold swaps; a prof_clk tree whose far leaves get branch buffers of their own, ordered by name so that a rebuild repeats | Signed off. SIGNOFF PASS at the three levels in the release build (R7) and with `signoff run --release`, every own check passes, and a third build (R8) rebuilt all 9 files byte for byte |

What each release changed and how it was run is in the
[release run record](runs/release.rst) and, for release 1.2's ECO, in the
[ECO 1 record](runs/eco1.rst).

## Status

Release 2.0 is the current design. Its release build (R7) gave SIGNOFF
PASS at `paros_slice_south`, `paros_slice_west` and `paros_pmu`, and every
own check of `make signoff` passed, `make release-rebuilt` among them: a third build in another folder (R8) gave the same netlists, layouts and parasitics at every level. The prof_clk skew is
87.1 ps in the top's clock table and over the whole hierarchy
(`make clock-table-doc`), against 100. `signoff run --release` then passed at the three levels on R7's databases (28, 28 and 30 checks, the lock and the record among them), so release 2.0 is signed off. `make handoff` has not run on R7.

The four slice mends are checked by the slice bench (runs ctrl, sampler,
restart and enable, and run late on a synchronizer model whose first stage
resolves late) and the sign-off bench (runs ids, resets, corners, epoch and
fifo). Each new check failed on the RTL before its mend.

## Known weaknesses

- The slices' event-edge inputs have a window of about 30 ps between setup and hold, less than a hold buffer, so their last hold misses are trimmed by threshold swaps. Sign-off reads the slices at +2.2 ps setup (west) and +1.8 ps hold (south) ([release run record](runs/release.rst), The slices laid out again).
- The quadrant inputs count their budget from the `ev_clk{q}` edge at the top's pin, so the top delays every quadrant input with SLVT delay cells ([integration notes](doc/integration.rst), Quadrant inputs and Limitations).
- A `CTRL` write discards the up to three events in its counter's pipeline, also when it rewrites the same fields ([interface](doc/interface.rst), Counting).
- The slice Liberty views that the top's flow reads are scalar and built with an ideal input edge ([integration notes](doc/integration.rst), Limitations).
- The scan chains are unbalanced, so a pattern takes 1,285 shift cycles ([integration notes](doc/integration.rst), Scan).
- The south outline's global-route repair gave another result in one of four runs of that stage from the same database (877 resized cells against 874), so the resizer's result can follow the process. A first build of this layout was stopped for that reason, and R7 and R8 agree. The grid stage repeats in 14 process states, and the leaf order and the grid's strap sets rule out the earlier causes found ([release run record](runs/release.rst), The second layout, The top's tree in two processes, The grid's cause and fix).
- The sign-off's RTL-to-netlist check of each slice rests the sampler's `tick_counting` on 20,000 random cycles rather than a proof ([verification](doc/verification.rst), What is not checked).
- The sign-off's mutation check left one survivor in each slice and four at the top in R7. One of the four, new in release 2.0, is caught by the slice bench, since the top's ports cannot show it ([verification](doc/verification.rst), Surviving mutants).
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
the slice bench (also on a synchronizer model whose first stage resolves late) and the probe bench with their self-tests, the flow of
`paros_slice_south` through global placement and the top through
placement with the floorplan, grid and scan checks and their self-tests,
`signoff run --early` on the placed south slice and top and on the west
slice's netlist, and the four-state simulation with the self-test of the
own checks. The top's placement stops on a constraint that matches
nothing, an unconstrained endpoint or input, an illegal macro or a cell off
the supply mesh, and `make top-place-faults` shows it stopping on bad
inputs.

| Target | Result |
|---|---|
| `make ci` | the landing checks |
| `make paros_slice_south-views`, `make paros_slice_west-views` | a slice outline to GDS and its hand-off views, under `build/LEVEL/` |
| `make top-views top-timing` | the top to GDS, its views, its routed timing and clock table |
| `make signoff` | every level rebuilt to GDS, `signoff run` at each level, and the own checks, side by side where they are independent; the table lands in `build/signoff/summary.txt` (the slices take about 1 h, the top 1 h 20 min and its sign-off about 1 h) |
| `make pdn-check`, `make pdn-repeat` | the top's grid against its strap sets, and the grid stage repeated in 14 process states |
| `make release-rebuilt` | the build's netlists, layouts and parasitics against release 2.0's hashes |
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
- [Clock table](doc/clock_table.rst): insertion delay, skew, clock-pin slew and enable slack of every clock region, generated from the release build of release 2.0 (R7).
- [Runs](runs/runs.rst): every run that decided something, the [release run record](runs/release.rst) and the [ECO 1 record](runs/eco1.rst).
