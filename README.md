# Paros-PMU

Paros-PMU is the performance monitor of a datacenter GPU's debug subsystem,
one per die. It counts events from the GPU's four quadrants, samples request
latencies, takes periodic snapshots of every counter into SRAM and onto the
trace funnel, and bins the latency samples into histograms. It is built in
ASAP7 at a 1.0 GHz main clock as a top level (`paros_pmu`) with four
hardened counter slices in two outlines (`paros_slice_south`,
`paros_slice_west`) and 12 SRAMs.

<img src="runs/paros_pmu_route.png" width="320" alt="Routed top level">

Release 1.2 is release 1.1 with a functional ECO on its routed top: a
snapshot-complete interrupt (`IRQ_STATUS` bit 6) and a revision field in
`ID`. The slices and the top of release 1.1 are rebuilt as they were, and
the ECO is a scripted stage on the top's routed database, signed off as
`paros_pmu-eco1` (see Release 1.2). The RTL of release 1.1 is frozen at
commit f7d6038; the ECO's RTL and testbench changes are patches in `eco/`.

## Targets and measured results

Each figure names the run that produced it. Figures marked R come from the
release run of release 1.1 (`make signoff` in a clean checkout at commit
8b43369, recorded in [runs/release.rst](runs/release.rst)), and the release
1.1 rebuild at commit 3b90b49 gave the same figures. Figures marked R2 come
from the release run of release 1.2 (`make signoff` in a clean checkout at
commit 3b347c7 with an empty build folder), which gave the same figures as
release 1.1 at every level, and the rows headed "ECO'd top" give the top of
release 1.2 where its figures differ. The runs behind the others are in [runs/](runs/runs.rst), and the
sign-off figures of the passing runs in runs/signoff.csv.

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
| ECO'd top: sign-off | SIGNOFF PASS | SIGNOFF PASS at paros_pmu-eco1, with the `[frozen]` check and the patch's goals | top | R2 |
| ECO'd top: routed setup and hold (sign-off) | no negative slack | +33.3 / +0.7 ps (func SS setup, shift FF hold); shift setup at SS +465.2 ps, down from +487.8 | top | R2 |
| ECO'd top: flat timing, both modes at SS and FF | no negative slack | func setup +12.7 ps at SS, hold +0.9 ps at FF; shift setup +408.5 ps at SS, hold +0.7 ps at FF | all | R2, make flat-timing-eco |
| ECO'd top: prof_clk insertion and skew | 600 ps, 100 ps | 447.3 ps, 94.5 ps | all | R2, make eco-timing |
| ECO'd top: scan shift | every bit | 20 top chains pass, chain 16 with 734 flops (2 new) | all | R2, make eco-scan-shift |
| ECO'd top: gated-flop and SLVT shares | at least 85%, at most 28% | 85.5%, 10.6% | all | R2, make eco-gated-share, make eco-vt-share |
| ECO'd top: placed cells, power | | 23,576 cells (23,397 in release 1.1), 111.1 mW | top | R2, sign-off |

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

## Release 1.2

The release run is `make signoff SIGNOFF_FLAGS=--record` in a clean
checkout at commit 3b347c7 with an empty `build/` folder (recorded in
[runs/release.rst](runs/release.rst)), 2 h 28 min at the thread counts
that the Makefile pins. It built both slices, release 1.1's top and the
ECO from nothing and gave SIGNOFF PASS at all four configurations, with
runs/signoff.csv unchanged and every own check passing on both tops, except
one: `make release-rebuilt` found the top's layout and parasitics different
from the hashes of release 1.1 (runs/release_1_1.sha256). The netlists and
both slices are the same byte for byte; in the top, pdngen placed one VSS
M5 strap segment 96 nm away from where it stood in release 1.1's build,
with the same inputs, and 6 signal nets route differently around it. The
sign-off figures are the same. The cause is OpenROAD's: the grid stage's
result follows the memory layout of its process (without the slices'
views, the length of an environment variable that nothing reads flips
it), and with release 1.1's
grid in place every later stage rebuilds release 1.1's top byte for byte.
See "Open" below.

What changed:

- `IRQ_STATUS` bit 6, snapshot completed, RW1C, set on the edge that
  increments `SNAP_COUNT`; `IRQ_ENABLE` bit 6; and the revision 0x02 in
  `ID` bits 15:8 (0x01 in release 1.1). The interface document specifies
  the bit, its latency to `irq` and its behaviour in each reset.
- The change is made as an ECO on the routed top of release 1.1
  ([runs/eco1.rst](runs/eco1.rst)): the patched RTL is synthesized, the
  changed registers' cones are copied into the routed database, the patch
  is placed in free sites with every release cell locked and routed
  incrementally. Nothing else changes: no port, pin, outline or placed
  cell of release 1.1, and no slice.
- Its own sign-off configuration, `signoff/paros_pmu_eco1.toml` (named
  `paros_pmu-eco1`), includes the top's locked limits unchanged and adds a
  `[frozen]` table against release 1.1's routed top and goals on the
  patch's size.
- The interface document (Snapshots) now states that a slice reads its
  next record from the shadows while a record waits at its port, also
  across a restart, so that a waiting record costs the next one no cycle.
  Release 1.1 already behaves so; the probe bench checks it at every take
  and kills the feed's `!staged` survivor with it (see Known weaknesses).

<img src="runs/paros_pmu_eco1_patch.png" width="320" alt="The ECO'd top with the patch's cells marked">

| ECO figure | Bound | Measured |
|---|---|---|
| Cells moved, resized | 0, 0 | 0, 0 |
| Cells added | 286 | 286 (284 cone cells, 2 scan flops) |
| Cells removed | 107 | 107 (cells of the old cones left driving nothing) |
| Nets rerouted | 830 | 830 |
| Frozen ports, pins, pin order, outline, placement, clock tree | no change but the listed exceptions | pass |
| Paths through the patch | no negative slack | setup +122.6 ps, hold +15.3 ps (func); setup +465.2 ps, hold +15.3 ps (shift) |

Signed off in release 1.2 (the release run, then `signoff run --release`
on the same databases, each in a folder of its own):

- `paros_slice_south` and `paros_slice_west`: SIGNOFF PASS, and SIGNOFF
  PASS with `signoff run --release` (28 checks, the lock and the record
  among them).
- `paros_pmu`, release 1.1's top as rebuilt: SIGNOFF PASS in the release
  run (29 checks), with its slices' runs read by the levels check, and
  SIGNOFF PASS with `signoff run --release` (30 checks, the lock and the
  record among them), the run that release 1.1 left unfinished.
- `paros_pmu-eco1`, the ECO'd top: SIGNOFF PASS in the release run (30
  checks, the frozen check and the patch's goals among them), and SIGNOFF
  PASS with `signoff run --release` (31 checks, the record among them).
- Every own check passes on the ECO'd top as on release 1.1's: flat timing
  in both modes at SS and FF, the top's clock table, scan shift through all
  20 chains with the two new flops on chain 16, the four-state simulation
  on the patched RTL and on the ECO'd netlist, and the gated-flop and SLVT
  shares. `make release-rebuilt` does not pass: it finds the netlists and
  the slices equal to release 1.1's hashes, and the top's layout and
  parasitics not (see Open). The [clock table](doc/clock_table.rst)
  stays that of release 1.1; the ECO'd top's own table (`make eco-timing`)
  reads a prof_clk insertion of 447.3 ps and a skew of 94.5 ps, against
  447.1 and 94.6 ps.
- The hand-off (`make handoff`, run in the release run's build folder
  after it): the slices of release 1.1 and the ECO'd top, GDS, LEF,
  netlist, SPEF, Liberty at SS, TT and FF and the constraints of both
  modes, each read back by its own check (every clock-to-output table
  within 0.01 ps of the routed timing).

Figures of the two tops from their sign-off in the release run:

| Figure | Release 1.1 top (`paros_pmu`) | ECO'd top (`paros_pmu-eco1`) |
|---|---|---|
| Sign-off setup slack, func at SS | +33.7 ps | +33.3 ps |
| Sign-off hold slack, func at SS | +18.2 ps | +17.9 ps |
| Sign-off setup slack, func at TT | +203.1 ps | +202.2 ps |
| Sign-off hold slack, func at TT | +14.7 ps | +14.6 ps |
| Sign-off setup slack, func at FF | +292.2 ps | +291.9 ps |
| Sign-off hold slack, func at FF | +7.1 ps | +7.3 ps |
| Sign-off setup slack, shift at SS | +487.8 ps | +465.2 ps |
| Sign-off hold slack, shift at SS | +15.3 ps | +15.4 ps |
| Sign-off setup slack, shift at TT | +525.5 ps | +510.3 ps |
| Sign-off hold slack, shift at TT | +4.7 ps | +4.7 ps |
| Sign-off setup slack, shift at FF | +536.7 ps | +533.5 ps |
| Sign-off hold slack, shift at FF | +0.7 ps | +0.7 ps |
| Placed cells | 23,397 | 23,576 |
| Cell area | 2,955.2 um2 | 2,971.0 um2 |
| Power over the workload (TT) | 111.1 mW | 111.1 mW |
| Leakage | 1.603 mW | 1.604 mW |
| Static IR drop | 2.06% | 2.06% |
| Wire length | 273,572 um | 277,183 um |
| DRC violations | 0 | 0 |
| Mutants caught (general, control) | 93.3%, 95.0% | 93.3%, 95.0% |

Open:

- Release 1.1 is not rebuilt bit for bit in the release run: `make
  release-rebuilt` fails on the top's `6_final.def` and `6_final.spef` (2
  of 9 files), listed in signoff/pending. The power grid stage (3_pdn)
  gives one of two grids from the same floorplan and scripts, following
  the memory layout of the OpenROAD process: without the slices' views at
  4 threads, the length of `OLDPWD`, which nothing reads, chose between
  them; with the views, as make runs the stage, 27 runs by hand and every
  run of `scripts/pdn_repeat.sh` gave the release run's grid, and only
  release 1.1's rebuild at 3b90b49 gave the other
  ([runs/release.rst](runs/release.rst), Release 1.1 not rebuilt bit for
  bit). With release 1.1's grid database in place of that stage's output,
  `make top-views` rebuilt the rest of the top and `make release-rebuilt`
  passed on all 9 files, so pdngen is the one stage that does not repeat.
  The frozen scripts cannot pin it without changing release 1.1's flow. The
  ECO of the release run was therefore made and signed off on a top that
  differs from release 1.1's as built in one strap segment and 6 routed
  nets. On release 1.1's grid (its database put in place of that stage's
  output, in a clone at the same commit), `make signoff` passed every row,
  `make release-rebuilt` among them, with SIGNOFF PASS at all four
  configurations and the ECO'd top equal to the earlier run's on release
  1.1's rebuild; `signoff run --release` passed at all four and `make
  handoff` read every view back ([runs/release.rst](runs/release.rst), make
  signoff on release 1.1's grid). That run is not a release run, since its
  build folder did not start empty.
- The weaknesses below stand.

## Release 1.1

The release run of release 1.1 is `make signoff SIGNOFF_FLAGS=--record` in a clean clone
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

## Known weaknesses

These hold for release 1.2 as for release 1.1; the ECO changes none of them.

- The slices' event inputs have almost no window: each needs about 33 ps
  of delay at FF and may take at most about 90 ps at SS, and the kit's
  buffers, whose SS delay is about 2.7 times their FF delay, fill it to the
  ps. The south slice meets setup there by 0.18 ps and hold by 0.17 ps, and
  any change to a slice's layout can break it, as the first attempt of this
  release showed. Hold repair with SLVT HB4 cells alone did not converge in
  the slices (runs/release.rst). Pre-placing delay cells with a lower SS/FF
  ratio on the event inputs, or clocking the capture tiles at the budget's
  reference, is the next step.
- The quadrant inputs pay for counting their budget from the `ev_clk{q}`
  edge at the top's pin. The slices' capture flops see that edge about
  300 ps later, so every one of the 1,104 inputs is delayed until hold is
  met. In the release 1.1 rebuild (commit 3b90b49) the top holds 6,598 SLVT
  `HB4` cells on these paths, five or six per input: 28.2% of the top's
  23,397 cells and 71.8% of its 9,189 SLVT cells. Inside the slices, hold
  repair added 792 buffers on the event inputs of the south outline and 557
  on the west outline, 2.8% and 2.0% of their cells, of which 545 and 364 are
  SLVT (38.6% and 31.7% of each slice's SLVT cells). Over the top and the
  four slices that makes 9,296 cells, which include 8,416 of the design's
  14,311 SLVT cells (58.8%). Over the sign-off workload (19.8 us at TT) the
  top's delay cells draw 0.29 mW, 5.3% of the power of the top's own cells,
  38% of their leakage and 0.26% of the top's 111.1 mW; the event-input
  buffers draw 0.07 mW in a south slice and 0.03 mW in a west slice. A chip
  that balances the quadrant's launching registers against the slices'
  registers instead misses setup at SS on every quadrant input, by up to
  143.8 ps (`make flat-timing-quadrant-mean`,
  [runs/quadrant_reference.rst](runs/quadrant_reference.rst)); the
  integration notes say which balance the budget was signed off for.
- Other thin hold margins: +0.7 ps at the top (shift, FF) and +0.9 ps in
  flat func timing at FF, both on the top's own paths (the AHB read data
  and slice 0's sample data into the histogram lane).
- prof_clk skew is 94.6 ps against 100. The histogram banks' SRAM branch
  reads about 55 ps later after routing than when the tree was balanced on
  the placement's wire estimate.
- Mutants that survive the sign-off's mutation check in the release run of
  release 1.2 (commit 3b347c7), each level's draw of 30 general and 20
  control mutants:

  | Level | Mutant | State |
  |---|---|---|
  | both slices | the sampler region's gate enable stuck at 1 (`enable \| test_enable`, rtl/common/paros_clock_gate.sv, line 15) | equivalent by reasoning, not by the sign-off's proof: the gate then stays open where it would close, every flop behind it holds its value while closed except the sampler's tick copy, which is read only on an issue or return, whose edges are open in both designs; the probe bench (`make bench-probes`) sees it inside the design |
  | both slices | `!staged` stuck at 0 in the feed (`!staged \| send`, rtl/slice/paros_slice_feed.sv, line 116) | not killed by the sign-off's bench, caught by the probe bench: the mutant no longer reads a drain's next record from the shadows while a record waits at the port, so a record taken after a restart is followed by an idle cycle. The interface document (Snapshots) now states the rule that it breaks, and the probe bench checks it at every take at each slice's ports and holds slice 0's `rec_ready` low across a restart in its epoch run (`make bench-probes`; its self-test plants this mutant and sees the epoch run fail). The sign-off's bench may use only the top's ports, and in the top the merge takes a waiting record within three cycles, before the rule applies, so no run of that bench can reach the case; its epoch run now drives the late drain that the probe stalls, and checks the snapshots at the ports |
  | `paros_pmu` and `paros_pmu-eco1` | the merge's `\|taken` inverted (rtl/top/paros_merge.sv, line 47) | not killed: the first record after an idle gap then waits one cycle, which the top's ports show only as timing that the interface leaves free; the probe bench catches it |
  | `paros_pmu` and `paros_pmu-eco1` | slice 3's sampler region enable stuck at 1 (rtl/slice/paros_slice_region.sv, line 13) | the slices' gate-enable survivor above, seen from the top: equivalent by the same reasoning, caught by the probe bench |
  | `paros_pmu` and `paros_pmu-eco1` | the histogram lane's `!flush` stuck at 1 (rtl/top/paros_histogram_lane.sv, line 79) | equivalent by reasoning, not by the sign-off's proof (which did not decide it): `flush` is the histogram's clear, which starts at least 128 cycles of clearing in the next cycle. The mutant lets one sample that the clear meets in the bin stage reach the count stage, but its bank write falls in the clearing window, where the write port writes zero at the clear address; no sample is taken while clearing, so the forwarding registers that it touches are written again before any sample reads them; and the lane's `busy` is masked by the histogram's `clearing` in the same cycles |
- The flow's power grid stage is not repeatable: from the same inputs, on
  the same machine and tool binaries, pdngen's grid of the top follows the
  memory layout of its process, so that release 1.1's rebuild and the
  release run of release 1.2 have one strap 96 nm apart
  ([runs/release.rst](runs/release.rst)). `make release-rebuilt` catches
  it, and `make pdn-repeat` repeats the stage under several settings;
  nothing in the flow keeps it from happening. A later base-layer release
  could run the stage in a fixed, empty environment (every run so started
  gave one grid), which the frozen scripts of release 1.1 cannot take.
  `make eco` does not wait for `make release-rebuilt` to pass, so in the
  release run the ECO patched a base that differs from release 1.1's
  rebuild in that strap and 6 nets; a patch for release 1.1's masks is made
  on its archived grid or routed database, which the repository cannot
  hold, as in the run on release 1.1's grid.
- The slices' `tick_now[19]` stuck at 1, a survivor of release 1.1, is
  killed in release 1.2 by the corners run's issue and return across tick
  2^19.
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
vectors, the RTL of release 1.1 (frozen at commit f7d6038) and the ECO's
patch, the testbench with coverage of 100% of lines and 99.8% of branches
and the ECO's patch to it, the slice bench and the probe bench, the
constraints for both modes with a written reason for every exception, both
slice outlines, the top, and the ECO'd top with its `[frozen]` check and
goals, flat timing across the hierarchy in both modes, the hand-off views of
release 1.2, the per-region clock table, the scan chains and their shift
simulation, the synchronizer proof, the gated-flop and SLVT shares and the
four-state simulation.

Open: `release-rebuilt` is listed in signoff/pending. In the release run of
release 1.2, release 1.1's top was not rebuilt bit for bit (its power grid
differs in one strap segment, a result of OpenROAD's pdngen that follows
the memory layout of its process, see Release 1.2), and the weaknesses
above stand.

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
| `make signoff` | every level rebuilt to GDS, the ECO on the top, `signoff run` at each level and at `paros_pmu-eco1`, and the own checks; the table lands in `build/signoff/summary.txt` |
| `make eco` | the ECO on release 1.1's routed top, to GDS and views, under `build/paros_pmu_eco1/` |
| `make eco-timing`, `make flat-timing-eco`, `make eco-checks` | the ECO'd top's routed timing and clock table, flat timing with it, and its scan shift, four-state simulations and gated-flop and SLVT shares |
| `make eco-frozen-except`, `make eco-frozen-check` | write the `[frozen]` exceptions of `paros_pmu-eco1` from the patch's record, or compare them with a build's patch |
| `make release-rebuilt` | release 1.1's netlists, layouts and parasitics against their hashes in runs/release_1_1.sha256 |
| `make pdn-repeat` | the top's power grid stage repeated from the build's floorplan at 1 to 8 threads, with and without the slices' views, each from an empty environment; prints each grid database's MD5 and judges nothing |
| `make flat-timing-quadrant-mean` | flat timing of the mode func with the quadrant budget counted from the slices' register mean; reports the quadrant inputs' slack and fails only when it cannot run |
| `make signoff-selftest` | each own check on its bad input |
| `make flat-timing` | flat timing across the hierarchy, every mode at SS and FF |
| `make scan-shift` | the scan shift simulation through every chain |
| `make top-ir` | the top's static IR on the floorplan, and the feed points for sign-off |
| `make bench-slice` | the slice bench |
| `make bench-probes`, `make bench-probes-selftest` | the top bench with the interface probes, and each probe on its planted fault |
| `make sync-proof`, `make sync-proof-selftest` | the netlist trace behind the shift-mode hold exceptions on the slices' synchronizers and epoch pins, and its planted faults |
| `make handoff` | the release 1.2 hand-off under `build/handoff/` (the slices of release 1.1 and the ECO'd top), each view read back by `scripts/check_views.py` |
| `make clock-table-doc` | doc/clock_table.rst from the routed databases |
| `make checks` | the four-state simulation, gated-flop share and SLVT share |
| `make ci` | the landing checks |

`make signoff` runs the steps side by side where they are independent: the
two slices, then the top's build and its ECO beside the slices' sign-off,
then the sign-off of the top and of the ECO'd top beside the own checks. From a clean checkout it took 2 h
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
