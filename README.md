# Paros-PMU

Paros-PMU is the performance monitor of a datacenter GPU's debug subsystem,
one per die. It counts events from the GPU's four quadrants, samples request
latencies, takes periodic snapshots of every counter into SRAM and onto the
trace funnel, and bins the latency samples into histograms. It is built in
ASAP7 at a 1.0 GHz main clock as a top level (`paros_pmu`) with four
hardened counter slices in two outlines (`paros_slice_south`,
`paros_slice_west`) and 12 SRAMs.

<img src="runs/paros_pmu_route.png" width="320" alt="Routed top level">

In the release run, one `make signoff` from a clean checkout at commit
8b43369, both slice outlines and the top give SIGNOFF PASS, flat timing
across the hierarchy passes in both modes at SS and FF, and every own check
passes (see Release 1.1). The RTL is frozen at commit f7d6038.

## Targets and measured results

Each figure names the run that produced it. Figures marked R come from the
release run (`make signoff` in a clean checkout at commit 8b43369,
recorded in [runs/release.rst](runs/release.rst)); the runs behind the
others are in [runs/](runs/runs.rst), and the sign-off figures of the
passing runs in runs/signoff.csv.

| Target | Limit | Measured | Level | Run |
|---|---|---|---|---|
| Counters per slice | 12 to 20, nearest 25,000 placed cells | 12, 28,225 (south) and 27,892 (west) placed cells | slice | R, sign-off |
| Counting throughput (`bench_count_rate`) | at least 48 | 48 | top bench | R, sign-off bench, test=workload |
| Snapshot drain (`bench_drain_cycles_per_counter`) | at most 1.0 | 1.0 | top bench | R, sign-off bench, test=workload |
| Snapshot latency at the slice port | 6 ev_clk cycles | edge 5 at every phase of 48 | slice bench | make bench-slice |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at paros_slice_south, paros_slice_west and paros_pmu | all | R |
| Routed setup and hold (sign-off, every mode and corner) | no negative slack | south +0.18 / +0.17 ps, west +4.53 / +0.78 ps, top +33.7 / +0.7 ps | all | R |
| Flat timing across the hierarchy, both modes at SS and FF | no negative slack | func setup +12.7 ps at SS, hold +0.9 ps at FF; shift setup +431.2 ps at SS, hold +0.7 ps at FF and +15.3 ps at SS | all | R, make flat-timing |
| Register-to-register hold inside each slice, in flat timing | about 5 ps of margin | at least 9.9 ps in the south slices and 6.1 ps in the west slices (func, FF) | all | R, make flat-timing |
| prof_clk insertion from the top pin, skew | 600 ps, 100 ps | 447.1 ps, 94.6 ps | all | R, top clock table |
| ev_clk insertion from the top pin | 600 ps | 330.2 ps at most | all | R, top clock table |
| ev_clk insertion from the slice pin and skew | 350 ps, 80 ps | 272.1 ps and 37.3 ps south, 257.0 ps and 31.0 ps west | slice | R, slice clock tables |
| Clock-pin slew at TT | 60 ps | 28.8 ps at the top (bank group B), 27.9 ps in the slices | all | R, sign-off clocks |
| Gate enable slack against the routed gate clock | no negative slack | at least 470.4 ps in the slices and 541.1 ps at the top | all | R, clock tables |
| Flops behind a regional gate | at least 85% | 85.5% (slices 87.6%, top 70.0%) | all | R, make gated-share |
| SLVT share | at most 28% | 10.6% | all | R, make vt-share |
| Static IR | slice 0.5%, top 2.5% | south 0.28%, west 0.32%, top 1.83% (VDD) and 2.06% (VSS) | all | R, sign-off ir |
| Die area | slice 7,060 um2, top 83,280 um2 | 7,059.4 and 7,056.1 um2, top 83,275.4 um2 | all | R, sign-off goals |
| Scan shift through every chain | every bit | 28 chains (4 per slice, 20 at the top) pass | all | R, make scan-shift |
| Four-state simulation | no control output unknown after reset | pass on RTL and on the final netlists | all | R, make xprop, make xprop-netlist |

Utilization and size, from the release run:

| Level | Cells placed | Cell area at floorplan (synthesized) | Cell area routed | Rows | Utilization, floorplan / routed |
|---|---|---|---|---|---|
| `paros_slice_south` | 28,225 | 3,477.5 um2 | 3,909.3 um2 | 6,680 um2 | 52.1% / 58.5% |
| `paros_slice_west` | 27,892 | 3,477.5 um2 | 3,869.3 um2 | 6,677 um2 | 52.1% / 57.9% |
| `paros_pmu` (beside 4 slices and 12 SRAMs) | 23,397 | 1,746.3 um2 | 2,955.2 um2 | 15,364 um2 | 11.4% / 19.2% |

Power over the sign-off workload (19.8 us of the bench's workload test, at
TT): 10.3 mW for the south slice and 9.9 mW for the west slice in their own
runs, and 111.1 mW for the top, of which 105.8 mW are its slices
and SRAMs as the top's sign-off counts them. Figures that rest on the
SRAMs' typical-only Liberty view are estimates.

## Release 1.1

The release run is `make signoff SIGNOFF_FLAGS=--record` in a clean clone
with an empty `build/`, at commit 8b43369 (recorded in
[runs/release.rst](runs/release.rst)). Its figures are in the table above,
in runs/signoff.csv and in the [clock table](doc/clock_table.rst). Both
slices came out bit for bit as in release 1.0 (netlists and parasitics),
and so did the top's layout.

Signed off:

- `paros_slice_south` and `paros_slice_west`: SIGNOFF PASS, and SIGNOFF PASS
  again with `signoff run --release` on the same databases.
- `paros_pmu`: SIGNOFF PASS in the release run, with its slices' runs read
  by the levels check. In release 1.0, on the same layout, `signoff run
  --release` gave SIGNOFF PASS as well (30 checks, the record among them).
- Every own check passes: flat timing in both modes at SS and FF, the clock
  tables, the synchronizer proof, scan shift through all 28 chains, the
  four-state simulation and the gated-flop and SLVT shares.
- The hand-off (`make handoff`): GDS, LEF, netlist, SPEF and Liberty at SS,
  TT and FF, and the constraints of both modes, for every level, each read
  back by its own check.

What changed from release 1.0: flat timing in the mode shift gives the first
stages of the slices' synchronizers no hold check, because they are on no
chain and no shifted value depends on them. `make sync-proof` traces this
on each slice's routed netlist, and the top's shift constraints give the
reason. Release 1.0 missed shift hold there by 32.5 ps at FF, because the
top's trees bring `scan_clk` to a slice's two clock pins up to 86 ps apart.
The slices' own shift constraints keep the check: with the exception there
as well, the rebuilt slices missed setup on their event inputs at SS by 0.3
and 2.6 ps (runs/release.rst).

Known weaknesses:

- The slices' event inputs have almost no window: each needs about 33 ps
  of delay at FF and may take at most about 90 ps at SS, and the kit's
  buffers, whose SS delay is about 2.7 times their FF delay, fill it to the
  ps. The south slice meets setup there by 0.18 ps and hold by 0.17 ps, and
  any change to a slice's layout can break it, as the first attempt of this
  release showed. Hold repair with SLVT HB4 cells alone did not converge in
  the slices (runs/release.rst). Pre-placing delay cells with a lower SS/FF
  ratio on the event inputs, or clocking the capture tiles at the budget's
  reference, is the next step.
- Other thin hold margins: +0.7 ps at the top (shift, FF) and +0.9 ps in
  flat func timing at FF, both on the top's own paths (the AHB read data
  and slice 0's sample data into the histogram lane).
- prof_clk skew is 94.6 ps against 100. The histogram banks' SRAM branch
  reads about 55 ps later after routing than when the tree was balanced on
  the placement's wire estimate.
- Two mutants survive the sign-off's mutation check: the merge's inverted
  `|taken` and the sampler region's gate enable stuck at 1. Both are caught
  by the probe bench (`make bench-probes`, in CI), which the sign-off's
  bench does not run. The histogram lane's `!flush` stuck at 1 is
  equivalent.
- The slices' Liberty views are scalar and built with an ideal input edge,
  so they read the quadrant capture 13.7 ps earlier than the slice's own
  timing, and they count the output load twice (up to 12 ps pessimistic at
  SS). `make handoff` writes corrected views; the top's flow still reads
  the views of each slice's build.
- The scan chains are unbalanced (1,276 flops on the slices' `ev_clk`
  chains against 95 on the `hclk` chain), so a pattern takes 1,276 shift
  cycles; the integration notes give the shift time.

## Status

Closed: the specification and interface, the reference model and its
vectors, the RTL (frozen at commit f7d6038), the testbench with coverage of
100% of lines and 99.8% of branches, the slice bench and the probe bench,
the constraints for both modes with a written reason for every exception,
both slice outlines and the top (SIGNOFF PASS in the release run), flat
timing across the hierarchy in both modes, the hand-off views, the
per-region clock table, the scan chains and their shift simulation, the
synchronizer proof, the gated-flop and SLVT shares and the four-state
simulation.

Open: nothing is listed in signoff/pending. The weaknesses above stand.

## Using the repository

The tools the project needs are on the build machine: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS signs a level off),
OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 kit in `$PDK_ROOT` with its
platform files in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`; `.ci/run` installs pytest and calls it. It
runs the model's tests, holds the vectors to their generator, runs
`signoff run --only lock,design,bench,coverage,mutants` at every level, the
slice bench, the probe bench and its self-test, the flow of
`paros_slice_south` through global placement, the top through placement,
the floorplan and scan checks with their self-tests, and
`signoff run --early` at every level.

| Target | Result |
|---|---|
| `make paros_slice_south-views`, `make paros_slice_west-views` | a slice outline to GDS and its hand-off views, under `build/LEVEL/` |
| `make top-views top-timing` | the top to GDS, its views, its routed timing and clock table |
| `make signoff` | every level rebuilt to GDS, `signoff run` at each level and the own checks; the table lands in `build/signoff/summary.txt` |
| `make signoff-selftest` | each own check on its bad input |
| `make flat-timing` | flat timing across the hierarchy, every mode at SS and FF |
| `make scan-shift` | the scan shift simulation through every chain |
| `make top-ir` | the top's static IR on the floorplan, and the feed points for sign-off |
| `make bench-slice` | the slice bench |
| `make bench-probes`, `make bench-probes-selftest` | the top bench with the interface probes, and each probe on its planted fault |
| `make sync-proof`, `make sync-proof-selftest` | the netlist trace behind the shift-mode hold exceptions on the slices' synchronizers and epoch pins, and its planted faults |
| `make handoff` | every level's hand-off views under `build/handoff/`, read back by `scripts/check_views.py` |
| `make clock-table-doc` | doc/clock_table.rst from the routed databases |
| `make checks` | the four-state simulation, gated-flop share and SLVT share |
| `make ci` | the landing checks |

`make signoff` runs the steps side by side where they are independent: the
two slices, then the top's build beside the slices' sign-off, then the
top's sign-off beside the own checks. From a clean checkout it took 2 h
36 min on 15 cores in release 1.0, and 3 h 10 min in release 1.1 with other
runs beside it (runs/release.rst).

No SDC sets a clock-path slew limit, so the project measures no clock-pin
slew of its own; the sign-off's own limit (60 ps at TT) applies.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) to keep results between checkouts. Each stage is redone only
when the content of its inputs changes.

## Documents

- [Specification](doc/spec.rst): levels, clocks, units, floorplan, clock plan, power, test and budgets.
- [Interface](doc/interface.rst): ports, registers, resets and the outcome of every conflicting request.
- [Integration notes](doc/integration.rst): what chip integration needs.
- [Design review](doc/design_review.rst): faults found in the plan and the run that covers each.
- [Clock table](doc/clock_table.rst): insertion delay, skew, clock-pin slew and enable slack of every clock region, generated from the release run.
- [Runs](runs/runs.rst): every run that decided something, and the [release run](runs/release.rst).
