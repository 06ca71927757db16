# Paros-PMU

Paros-PMU is the performance monitor of a datacenter GPU's debug subsystem,
one per die. It counts events from the GPU's four quadrants, samples request
latencies, takes periodic snapshots of every counter into SRAM and onto the
trace funnel, and bins the latency samples into histograms. It is built in
ASAP7 at a 1.0 GHz main clock as a top level (`paros_pmu`) with four
hardened counter slices in two outlines (`paros_slice_south`,
`paros_slice_west`) and 12 SRAMs.

<img src="runs/paros_pmu_route.png" width="320" alt="Routed top level">

Both slice outlines are signed off (SIGNOFF PASS). The top is routed to
GDS with its views, and its sign-off is open on the items listed under
Status. The RTL is frozen at commit f7d6038.

## Targets and measured results

Each figure names the run that produced it. The runs are recorded in
[runs/](runs/runs.rst), and the sign-off figures of a passing run in
runs/signoff.csv.

| Target | Limit | Measured | Level | Run |
|---|---|---|---|---|
| Counters per slice | 12 to 20, nearest 25,000 placed cells | 12, 25,672 placed cells | slice | runs/sizing.rst |
| Counting throughput (`bench_count_rate`) | at least 48 | 48 | top bench | signoff bench, test=workload |
| Snapshot drain (`bench_drain_cycles_per_counter`) | at most 1.0 | 1.0 | top bench | signoff bench, test=workload |
| Snapshot latency at the slice port | 6 ev_clk cycles | edge 5 at every phase of 48 | slice bench | make bench-slice |
| Sign-off, slices | SIGNOFF PASS | SIGNOFF PASS, south and west | slice | `signoff run` at commits fafa7a9 (west) and 02b4f23 (south), runs/paros_slice_route.rst |
| Routed setup and hold, slices (sign-off, every mode and corner) | no negative slack | setup +0.18 ps and hold +0.17 ps south, setup +4.53 ps and hold +0.78 ps west | slice | runs/signoff.csv |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on electrical, clocks and ir (see Status) | top | `signoff run` on the second routed pass, flow at commit c79e5f4, runs/paros_pmu_route.rst |
| Routed setup and hold, top (sign-off) | no negative slack | setup +1.1 ps, hold +8.4 ps on the first pass; the second pass passes slack in both modes | top | runs/paros_pmu_route.rst |
| Flat timing across the hierarchy | no negative slack | setup -17.5 ps at SS on quadrant inputs, shift hold -32.1 ps at SS into slice 1's epoch synchronizer, func FF and hold pass | all | make flat-timing on the second routed pass |
| prof_clk insertion from the top pin, skew | 600 ps, 100 ps | 445.6 ps, 95.4 ps | all | top clock table (make top-timing), second pass |
| ev_clk insertion from the top pin | 600 ps | 330.1 ps at most | all | top clock table, second pass |
| ev_clk insertion from the slice pin and skew | 350 ps, 80 ps | 272.1 ps and 37.3 ps south, 257.0 ps and 31.0 ps west | slice | slice clock tables (make LEVEL-clock-table) |
| Gate enable slack against the routed gate clock | no negative slack | at least 470.4 ps in every slice region and 458.0 ps at the top | all | slice and top clock tables |
| Flops behind a regional gate | at least 85% | 85.5% (slices 87.6%, top 70.0%) | all | make gated-share CHECK_STAGE=6_final |
| SLVT share | at most 28% | 4.9% | all | make vt-share CHECK_STAGE=6_final |
| Static IR, slice | at most 0.5% | passes in both slices' sign-off | slice | `signoff run`, check ir |
| Static IR, top | at most 2.5% | 3.73% on VSS (VDD passes) | top | `signoff run`, check ir, second pass |
| Clock-pin slew | 60 ps at TT (sign-off) | 66.4 ps on 11 flops of bank group B | top | `signoff run`, check clocks |
| Scan shift through every chain | every bit | 28 chains (4 per slice, 20 at the top) pass | all | make scan-shift on the final netlists |
| Four-state simulation | no control output unknown after reset | pass on RTL and on the final netlists | all | make xprop, make xprop-netlist CHECK_STAGE=6_final |

Figures that rest on the SRAMs' typical-only Liberty view are estimates.

## Status

Closed: the specification and interface, the reference model and its
vectors, the RTL (frozen at commit f7d6038), the testbench with coverage of
100% of lines and 99.8% of branches, the slice bench, the constraints for
both modes, both slice outlines (SIGNOFF PASS), the top routed to GDS with
its hand-off views (GDS, the LEF with the L as an OVERLAP polygon, Liberty
per corner, netlist, SPEF and the SDC of both modes), the scan chains and
their shift simulation, the per-region clock tables, the gated-flop and
SLVT shares and the four-state simulation.

Open at the top, each with its figure in signoff/pending:

- static IR on VSS of 3.73%, because the east arm's M8 and M9 straps end
  9 um below the notch under the histogram register files;
- slew of the routed `scan_en` tree to bank group A (up to 414 ps against
  320 ps);
- clock-pin slew of 66.4 ps at TT on 11 flops of bank group B;
- flat timing: setup on the quadrant inputs into the south slices, where
  the delay cells that hold needs at FF cost more than the setup room at
  SS, and shift-mode hold into slice 1's epoch synchronizer, which the top's
  shift constraints time while the slice's own leave it to the synchronizer;
- drc: 42 V7 cuts outside M8 at the bottom edge (y = 4.44 um, rule
  V7.AUX.1), where the core grid's lowest M8 strap meets its vias.

The top's sign-off of the second pass passes every other check, with setup
+3.6 ps and hold +8.1 ps in every mode and corner, lvs, equivalence,
crossings, gate-level simulation, mutants and the levels check on both
slices' passing runs.

Weaknesses that are known and not yet fixed:

- The top's mutation check passes, but mutants survive. A stopped-clock
  case on slice 3 now catches the one in the feed's handshake idle logic.
  Of the rest, the inverted bank-busy term in the access unit is caught by
  no test yet, the inverted `|taken` in the merge only delays the first
  record after an idle gap by one cycle, which the interface does not pin
  down, the histogram lane's `!flush` stuck at 1 is equivalent (the clear
  overrides the stray write and new samples wait for the sweep), and the
  sampler region's gate enable stuck at 1 changes no port or register, so
  only an assertion inside the design could catch it.
- The scan chains are unbalanced (1,276 flops on the ev_clk chains against
  95 on the hclk chain), which sets the shift time of a pattern.
- The quadrant inputs' hold and setup windows are narrow: the delay cells
  that hold needs at FF take most of the setup room at SS.

## Using the repository

The tools the project needs are on the build machine: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS signs a level off),
OpenROAD with OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 kit in `$PDK_ROOT` with its
platform files in `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`; `.ci/run` installs pytest and calls it. It
runs the model's tests, holds the vectors to their generator, runs
`signoff run --only lock,design,bench,coverage,mutants` at every level, the
slice bench, the flow of `paros_slice_south` through global placement, the
floorplan and scan checks with their self-tests, and `signoff run --early`
at every level.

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
| `make checks` | the four-state simulation, gated-flop share and SLVT share |
| `make ci` | the landing checks |

`make signoff` runs every step above in order. Each step was run on its own
for the figures here, and `make signoff-selftest` saw every own check fail
on its bad input, but the whole of `make signoff` has not yet been run
from a clean checkout in one go.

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
