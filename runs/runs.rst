Runs
====

Each row is one run that decided something. WNS and TNS are setup at SS
with ideal clocks until the clock tree is built; hold is at FF once it is.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice at 16 counters
     - 3fa9dbf
     - paros_slice_south
     - placement
     - +83.9 ev_clk, +20.9 prof_clk
     - 0
     - not run
     - not run
     - not run
     - 
     - sizing.rst
   * - slice at 12 counters
     - 83d13ca
     - paros_slice_south
     - global route
     - +100.9 ev_clk, +33.1 prof_clk
     - 0
     - not run
     - 0
     - not run
     - 7,059 die
     - sizing.rst
   * - slice at 12 counters
     - 83d13ca
     - paros_slice_west
     - global route
     - +72.6 ev_clk, +28.4 prof_clk
     - 0
     - not run
     - 0
     - not run
     - 7,056 die
     - sizing.rst
   * - top floorplan and grid
     - 26ba685
     - paros_pmu
     - placement
     - +204.1 prof_clk, +723.9 hclk
     - 0
     - not run
     - not run
     - not run
     - 83,275 die, 52,990 L
     - paros_pmu_floorplan.rst
   * - slice clock tree and route
     - 19287ec
     - paros_slice_south
     - routed, GDS
     - +10.0 SS
     - 0
     - +2.8 FF
     - 0
     - 0 router markers
     - 3,842 cells, 58%
     - paros_slice_clock_tree.rst
   * - slice clock tree and route
     - 19287ec
     - paros_slice_west
     - routed, GDS
     - -22.4 SS
     - -339
     - +2.0 FF
     - 0
     - 0 router markers
     - 3,856 cells, 58%
     - paros_slice_clock_tree.rst
   * - slice sign-off, first full run
     - 19287ec
     - paros_slice_south
     - sign-off
     - +10.0 SS
     - 0
     - -60 shift, SS
     - 0
     - drc and lvs pass
     - 3,842 cells
     - this table; signoff/pending
   * - second routing pass with shift-mode hold repair
     - 690330b
     - paros_slice_south
     - routed, GDS
     - +1.2 SS
     - 0
     - +1.5 FF, -4.7 shift
     - 0
     - 0 router markers
     - 
     - paros_slice_route.rst
   * - second routing pass and routed ECO
     - 690330b
     - paros_slice_west
     - routed, GDS
     - +1.4 SS
     - 0
     - +1.0 FF, -8.3 shift
     - 0
     - 0 router markers
     - 
     - paros_slice_route.rst
   * - third routing pass, shift-mode repair with the gates' test enable freed, no setup ECO
     - after cba3dd4
     - paros_slice_south
     - sign-off
     - -16.3 SS
     - -85
     - +1.2 FF, -2.6 shift
     - 0
     - 0 router markers, drc and lvs pass
     - 3,900 um2, 58%
     - paros_slice_route.rst
   * - third routing pass, shift-mode repair with the gates' test enable freed, routed ECO
     - after cba3dd4
     - paros_slice_west
     - sign-off
     - +3.2 SS
     - 0
     - +2.8 FF, -1.0 shift
     - 0
     - 0 router markers, drc and lvs pass
     - 3,917 um2, 59%
     - paros_slice_route.rst
   * - fourth routing pass, 20 ps setup margin in rounds, shift budget of the event inputs
     - f806b4f
     - paros_slice_south
     - sign-off, SIGNOFF PASS
     - +0.18 (sign-off)
     - 0
     - +0.17 (sign-off, every mode and corner)
     - 0
     - 0 router markers, drc and lvs pass
     - 3,909 um2, 58.5%
     - paros_slice_route.rst, runs/signoff.csv
   * - fourth routing pass, 20 ps setup margin in rounds, shift budget of the event inputs
     - f806b4f
     - paros_slice_west
     - sign-off, SIGNOFF PASS
     - +4.53 (sign-off)
     - 0
     - +0.78 (sign-off, every mode and corner)
     - 0
     - 0 router markers, drc and lvs pass
     - 3,869 um2, 57.9%
     - paros_slice_route.rst, runs/signoff.csv
   * - top, first routed pass
     - 58381a0
     - paros_pmu
     - sign-off, SIGNOFF FAIL
     - +1.1 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0 router markers, lvs passes, 42 V7.AUX.1
     - 2,723 um2 of cells
     - paros_pmu_route.rst
   * - top, second routed pass
     - c79e5f4
     - paros_pmu
     - sign-off, SIGNOFF FAIL on ir, drc, clocks and electrical
     - +3.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0 router markers, lvs passes, 42 V7.AUX.1
     - 2,777 um2 of cells, 18.1% of the rows
     - paros_pmu_route.rst
   * - top, grids tried on the second pass's routed layout
     - 7f176a5 (grid script)
     - paros_pmu
     - sign-off, ir only
     - 
     - 
     - 
     - 
     - 
     - 
     - paros_pmu_route.rst (VSS 3.73%, 4.40%, then 2.16%)
   * - top, third pass, first attempt
     - 7f176a5
     - paros_pmu
     - repair after the tree, stopped by RSZ-0060
     - 
     - 
     - -90.5 after 11,338 hold buffers
     - 
     - 
     - 
     - paros_pmu_route.rst
   * - top, third pass, second attempt
     - 03b6bbe
     - paros_pmu
     - global route, stopped
     - +29.8
     - 0
     - -52.8 (a moved tree buffer)
     - 0
     - 
     - 
     - paros_pmu_route.rst
   * - top, third pass
     - 598dcf0
     - paros_pmu
     - sign-off, SIGNOFF FAIL on record alone (no row yet)
     - +35.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0 router markers, drc and lvs pass
     - 2,956 um2 of cells
     - paros_pmu_route.rst
   * - release run, make signoff from a clean checkout
     - d09d9d4
     - all three
     - sign-off, SIGNOFF PASS at every level; flat timing fails in shift
     - +33.7 top, +0.18 south, +4.53 west (sign-off)
     - 0
     - +0.7 top, +0.17 south, +0.78 west (sign-off); flat shift -32.5
     - 0
     - 0 router markers, drc and lvs pass
     - 2,955 um2 of cells at the top
     - release.rst, runs/signoff.csv
   * - top, fourth pass (scan_clk wires buffered), not kept
     - working tree after 009bdf4
     - paros_pmu
     - routed, clock table FAIL (prof_clk skew 103.6 ps)
     - 
     - 
     - flat shift -6.8 at FF, +14.7 at SS
     - 0
     - 
     - 
     - release.rst

   * - slices with the synchronizer hold exception in their shift constraints, not kept
     - 48e37ed
     - both slices
     - sign-off, SIGNOFF FAIL on slack at both
     - -0.30 south, -2.60 west (sign-off, func SS, event inputs)
     - 
     - flow's final report -1.2 south (event input, FF)
     - 0
     - 
     - 
     - release.rst
   * - slice hold repair with SLVT HB4 cells alone, not kept
     - working tree after 48e37ed
     - paros_slice_west
     - repair after the tree
     - -0.7
     - -0.7
     - -15.1 at SS, -7.8 at FF, where the kit's buffers reached +11.9 and +3.3
     - 
     - 
     - 
     - release.rst
   * - release run 1.1, make signoff from a clean checkout
     - 8b43369
     - all three
     - sign-off, SIGNOFF PASS at every level, every own check passes
     - +33.7 top, +0.18 south, +4.53 west (sign-off); flat +12.7 (func SS)
     - 0
     - +0.7 top, +0.17 south, +0.78 west (sign-off); flat +0.7 (shift FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 2,955 um2 of cells at the top
     - release.rst, runs/signoff.csv
   * - release 1.1 rebuilt, make signoff from an empty build folder
     - 3b90b49
     - all three
     - sign-off, SIGNOFF PASS at every level, every own check passes
     - +33.7 top, +0.18 south, +4.53 west (sign-off); flat +12.7 (func SS)
     - 0
     - +0.7 top, +0.17 south, +0.78 west (sign-off); flat +0.7 (shift FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 2,955 um2 of cells at the top
     - release.rst, runs/signoff.csv unchanged
   * - flat timing with the quadrant budget from the slices' register mean
     - 1e16fb1, on the release 1.1 rebuild
     - all three
     - flat timing, func at SS and FF
     - -143.8 on the quadrant inputs (SS)
     - 
     - +181.9 on the quadrant inputs (FF)
     - 
     - 
     - 
     - quadrant_reference.rst
   * - ECO 1 on the rebuilt release 1.1 top, first trial
     - 39b2879 and the working tree
     - paros_pmu-eco1
     - sign-off
     - +33.9 top (flow, func SS); patch +122.6
     - 0
     - +0.6 (flow, shift FF); patch +15.3
     - 0
     - 0 router markers
     - 286 cells added, 107 removed
     - eco1.rst
   * - earlier run of release 1.2, make signoff on the release 1.1 rebuild's build folder
     - 55e2615
     - all three and paros_pmu-eco1
     - sign-off, SIGNOFF PASS at all four, every own check passes on both tops
     - +33.3 ECO'd top, +33.7 top, +0.18 south, +4.53 west (sign-off); flat +12.7 (func SS)
     - 0
     - +0.7 ECO'd top and top, +0.17 south, +0.78 west (sign-off); flat +0.7 (shift FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 2,971 um2 of cells at the ECO'd top
     - release.rst, eco1.rst, runs/signoff.csv
   * - release run 1.2, make signoff in a clean clone with an empty build folder
     - 3b347c7
     - all three and paros_pmu-eco1
     - sign-off, SIGNOFF PASS at all four, every own check passes on both tops but make release-rebuilt, which fails on the top's layout and parasitics (one VSS M5 strap segment of the power grid 96 nm apart, 6 nets routed around it)
     - +33.3 ECO'd top, +33.7 top, +0.18 south, +4.53 west (sign-off); flat +12.7 (func SS)
     - 0
     - +0.7 ECO'd top and top, +0.17 south, +0.78 west (sign-off); flat +0.7 (shift FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 2,971 um2 of cells at the ECO'd top
     - release.rst, runs/signoff.csv unchanged
   * - the top's power grid stage repeated on the release run's floorplan (by hand, scripts/pdn_repeat.sh, make pdn-repeat)
     - 3b347c7
     - paros_pmu
     - power grid, 263 runs: release 1.1's grid or the release run's, following the process's environment and not the inputs
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - release.rst
   * - release 1.1's top rebuilt from its grid, make top-views in a build folder holding release 1.1's grid database
     - 3b347c7
     - paros_pmu
     - views; make release-rebuilt passes on all 9 files
     - +33.7 (sign-off, below)
     - 0
     - +0.7 (sign-off, below)
     - 0
     - 0 router markers
     - 2,955 um2 of cells
     - release.rst
   * - make signoff on release 1.1's grid, in the same build folder
     - 3b347c7
     - all three and paros_pmu-eco1
     - sign-off, SIGNOFF PASS at all four, every own check passes on both tops, make release-rebuilt among them; the record check equal to runs/signoff.csv at every level
     - +33.3 ECO'd top, +33.7 top, +0.18 south, +4.53 west (sign-off); flat +12.7 (func SS)
     - 0
     - +0.7 ECO'd top and top, +0.17 south, +0.78 west (sign-off); flat +0.7 (shift FF)
     - 0
     - 0 router markers, drc and lvs pass
     - 2,971 um2 of cells at the ECO'd top
     - release.rst
   * - grid without repair straps, trial build of release 2.0's RTL and grid with release 1.1's clock and repair scripts
     - 2c17875
     - paros_pmu
     - routed to GDS; clock table 498.6 ps insertion, 101.0 ps skew (over the limit), the trunk's root net with 132 um on M2 and M3
     - -3.6 after routing, before the ECO rounds
     - -5.7
     - -12.3 after routing, before the ECO rounds
     - 0
     - 0 after routing
     - 
     - release.rst
   * - SRAM branches balanced on global-route and extracted wires, hold repaired to the margin, on release 1.1's grid
     - 934a4e9 (scripts), 3b347c7 (rest)
     - paros_pmu
     - routed, clock table 431.7 ps insertion, 80.4 ps skew; signoff run --only timing passes
     - +33.6 (sign-off timing)
     - 0
     - +7.9 (sign-off timing, every mode and corner)
     - 0
     - 0
     - 
     - release.rst
   * - reference build of release 2.0, first pass
     - 23099b9
     - all three
     - views; pdn-check and pdn-repeat (14 settings) pass; clock table 476.1 ps, 94.3 ps
     - -65.8 (top flow, trace_ready into the skid registers); flat -53.9
     - -2635.0
     - +4.0 shift FF (top flow)
     - 0
     - 0
     - 
     - release.rst
   * - reference build of release 2.0, second pass in the same folder
     - 40adec4
     - all three
     - sign-off SIGNOFF PASS at both slices; at the top 29 checks pass and record fails (setup 6.6 ps against release 1.1's recorded 33.7 ps); every own check passes; release hashes written
     - +6.4 (top flow); flat +12.7 (func SS, inside slice 2), +18.2 on prof_clk
     - 0
     - +6.4 func FF, +2.1 shift FF (top flow); flat +2.5 (shift FF)
     - 0
     - drc and lvs pass
     - 
     - release.rst
   * - first build of the mended slices
     - d08c5d3
     - both slices
     - views; sign-off slack fails: south shift hold -8.1 ps at FF on 52 outputs, west func setup -0.8 ps on events[137]
     - -0.6 (west flow)
     - -1.1
     - -1.3 before the ECO (west, func FF)
     - 0
     - 0
     - 7,069.1 and 7,068.9 (over 7,060)
     - release.rst
   * - mended slices with the shift ECO round and release 1.1's outlines
     - b62e650
     - both slices
     - views; sign-off slack fails at the south outline, hold -1.7 ps at FF on 12 event-edge inputs; the west passes at +0.06 ps
     - +3.7 south, +1.9 west (sign-off)
     - 0
     - -1.7 south, +0.06 west (sign-off)
     - 0
     - 0
     - 7,059.4 and 7,056.1
     - release.rst
   * - two builds with the hold trim, before the tree's leaf order was fixed
     - 09f1814
     - all three
     - slices equal in both folders and pass sign-off slack (south +3.7 / +1.5, west +1.9 / +2.4 ps); the tops differ from the tree stage on, whose leaf splits came in another order
     - +59.9 (top flow, func SS)
     - 0
     - 
     - 0
     - 
     - 
     - release.rst
   * - release build (R5) and second build (R6) of release 2.0
     - 7dca4c8
     - all three
     - R5: SIGNOFF PASS at the three levels; every own check passes but the top's clock table (prof_clk skew 101.5 ps); release-rebuilt equal to R6 in all 9 files; clock-table-doc 105.6 ps
     - flat +13.9 (func SS); top flow +64.6
     - 0
     - flat +7.8 func FF, +3.8 shift FF
     - 0
     - drc and lvs pass
     - 7,059.4, 7,056.1, 83,275
     - release.rst
   * - branch split of the top's tree on R5's placement and slices
     - 6f1f3de
     - paros_pmu
     - routed, before the ECO; prof_clk spread 71.9 ps with each slice's latency from its own database (102.3 ps in R5 at the same stage), bank group B's latest register 418.8 ps (460.9), the histogram's 440.3 ps (469.1)
     - +33.7 (top flow, func SS)
     - 0
     - +6.4 (top flow, func FF)
     - 0
     - 
     - 
     - release.rst
   * - first build of the second layout, stopped
     - 6f1f3de
     - both slices
     - views; the south outline's global-route repair resized 877 cells and added 13 hold buffers, against 874 and 12 in two later builds and two repeats of that stage, so its layout differed; stopped before the top's sign-off
     - +17.6 south, +1.9 west (flow)
     - 0
     - +3.1 south, +2.3 west (flow, FF)
     - 0
     - 
     - 7,059.4 and 7,056.1
     - release.rst
   * - release build (R7) and third build (R8) of release 2.0's second layout
     - 6b63520
     - all three
     - R7: SIGNOFF PASS at the three levels and every own check passes; prof_clk skew 87.1 ps in the top's clock table and over the hierarchy; release-rebuilt equal to R8 in all 9 files
     - flat +10.7 (func SS); top sign-off +37.0
     - 0
     - flat +6.7 func FF, +7.3 shift FF
     - 0
     - drc and lvs pass
     - 7,059.4, 7,056.1, 83,275
     - release.rst
