Release 1.2 run
===============

The release run of release 1.2 is one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone at commit 3b347c7 with an empty
``build/`` folder, started at 14:26:12 UTC on 2026-12-26 and finished at
16:54:34 UTC (2 h 28 min), at 4 threads a flow step, 4 threads a slice
sign-off and 6 for each of the top's two sign-offs. It built both slices,
the top of release 1.1 and the ECO from nothing, and signed off all four
configurations. The clone lay beside the folder that holds the locked
limits, so the lock check compared them at every level. A first attempt at
commit 3c9edad, started at 13:59:23 UTC, was stopped during the slices'
routing when the probe bench gained the feed check of 3b347c7, so that the
release run would carry it.

Release 1.2 is release 1.1 with a functional ECO on its routed top (run
record ECO 1: snapshot-complete interrupt):

- ``IRQ_STATUS`` bit 6, snapshot completed, RW1C, set on the edge that
  increments ``SNAP_COUNT``, its enable in ``IRQ_ENABLE`` bit 6, and the
  revision 0x02 in ``ID`` bits 15:8 (0x01 in release 1.1). The Paros-PMU
  interface specifies the bit, its latency to ``irq`` and its behaviour in
  each reset.
- The change is made on the routed top of release 1.1: the patched RTL is
  synthesized, the changed registers' cones are copied into the routed
  database, and the patch is placed in free sites with every release cell
  locked and routed incrementally. No port, pin, outline or placed cell of
  release 1.1 changes, and no slice.
- The ECO'd top has its own sign-off configuration, ``paros_pmu-eco1``
  (run record ECO 1, Sign-off and targets).
- The Paros-PMU interface (Snapshots) now states that a slice reads its
  next record from the shadows while a record waits at its port, also
  across a restart, so that a waiting record costs the next one no cycle.
  Release 1.1 already behaves so, and the probe bench checks it at every
  take.
- The RTL of release 1.1 stays frozen at commit f7d6038, and the ECO's RTL
  and testbench changes are patches in ``eco/``.

The summary table of the run::

  build-south        PASS           build/paros_slice_south/views/paros_slice_south.gds
  build-west         PASS           build/paros_slice_west/views/paros_slice_west.gds
  build-top          PASS           build/paros_pmu/views/paros_pmu.gds
  lef-top            PASS           all passed
  floorplan-top      PASS           all passed
  release-rebuilt    FAIL           2 of 9 files differ from release 1.1
  build-eco          PASS           build/paros_pmu_eco1/views/paros_pmu.gds
  paros_slice_south  PASS           27 passed
  paros_slice_west   PASS           27 passed
  paros_pmu          PASS           29 passed
  paros_pmu-eco1     PASS           30 passed
  clock-table-south  PASS           ev_clk 272.1 ps, skew 37.3 ps; prof_clk 182.2 ps, skew 20.4 ps; enable slack at least 523.1 ps
  clock-table-west   PASS           ev_clk 257.0 ps, skew 31.0 ps; prof_clk 162.1 ps, skew 7.6 ps; enable slack at least 470.4 ps
  clock-table-top    PASS           prof_clk 447.1 ps, skew 94.6 ps; ev_clk at most 330.2 ps; enable slack at least 541.1 ps
  flat-timing        PASS           setup 12.7 ps (func SS), hold 0.7 ps (shift FF)
  sync-proof         PASS           in paros_slice_south and paros_slice_west
  gated-share        PASS           85.5% of flops behind a regional gate, at least 85%
  vt-share           PASS           10.6% of cells are SLVT, at most 28%
  clock-slew         n/a            no SDC sets a clock-path slew limit
  xprop              PASS           no control output unknown after reset
  xprop-netlist      PASS           no control output unknown after reset; scan_out unknown in 871 of 871 samples, a test output
  scan-shift         PASS           SCAN SHIFT PASS (paros_slice_south PASS, paros_slice_west PASS, paros_pmu PASS, 281 s)
  clock-table-eco    PASS           prof_clk 447.3 ps, skew 94.5 ps; ev_clk at most 330.2 ps; enable slack at least 540.6 ps
  flat-timing-eco    PASS           setup 12.7 ps (func SS), hold 0.7 ps (shift FF)
  gated-share-eco    PASS           85.5% of flops behind a regional gate, at least 85%
  vt-share-eco       PASS           10.6% of cells are SLVT, at most 28%
  xprop-eco          PASS           no control output unknown after reset
  xprop-netlist-eco  PASS           no control output unknown after reset; scan_out unknown in 871 of 871 samples, a test output
  scan-shift-eco     PASS           SCAN SHIFT PASS (paros_slice_south PASS, paros_slice_west PASS, paros_pmu_eco1 PASS, 352 s)

  signoff: 29 rows: 27 passed, 1 failed, 0 not run, 0 open and listed in signoff/pending, 1 not applicable
  signoff: FAIL, the design is not signed off

Step times: the south slice's build 3,527 s and the west slice's 2,305 s
side by side, their sign-offs 849 and 823 s beside the top's build (2,117
s) and the ECO (859 s), then the two tops' sign-offs (2,388 and 2,366 s)
beside the own checks.

SIGNOFF PASS at all four configurations, with the figures of the earlier
run below: runs/signoff.csv came out unchanged at every level, and the
ECO's figures are the same (286 cells added, 107 removed, 0 resized, 0
moved, 830 nets rerouted, the same patched netlist). Every own check passes
on both tops. The one failure is the check that release 1.1 is rebuilt bit
for bit.

``signoff run --release`` on the same databases, each in a folder of its
own, the slices' beside the top's build and the tops' after the run, at the
same thread counts:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``paros_slice_south``
     - SIGNOFF PASS, 28 passed, the lock and the record among them (15:43 to 15:57 UTC)
   * - ``paros_slice_west``
     - SIGNOFF PASS, 28 passed, the lock and the record among them (15:43 to 15:57 UTC)
   * - ``paros_pmu``
     - SIGNOFF PASS, 30 passed, the lock and the record among them (16:55 to 17:32 UTC)
   * - ``paros_pmu-eco1``
     - SIGNOFF PASS, 31 passed, the lock and the record among them (16:55 to 17:33 UTC)

``make handoff`` in the same build folder after the run wrote the release
1.2 hand-off (the slices and the ECO'd top) and read every view back: each
clock-to-output table within 0.01 ps of the routed timing at SS, TT and FF.

Figures of the two tops
-----------------------

The sign-off of the two tops in this run gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top (``paros_pmu``)
     - ECO'd top (``paros_pmu-eco1``)
   * - Sign-off setup slack, func at SS
     - +33.7 ps
     - +33.3 ps
   * - Sign-off hold slack, func at SS
     - +18.2 ps
     - +17.9 ps
   * - Sign-off setup slack, func at TT
     - +203.1 ps
     - +202.2 ps
   * - Sign-off hold slack, func at TT
     - +14.7 ps
     - +14.6 ps
   * - Sign-off setup slack, func at FF
     - +292.2 ps
     - +291.9 ps
   * - Sign-off hold slack, func at FF
     - +7.1 ps
     - +7.3 ps
   * - Sign-off setup slack, shift at SS
     - +487.8 ps
     - +465.2 ps
   * - Sign-off hold slack, shift at SS
     - +15.3 ps
     - +15.4 ps
   * - Sign-off setup slack, shift at TT
     - +525.5 ps
     - +510.3 ps
   * - Sign-off hold slack, shift at TT
     - +4.7 ps
     - +4.7 ps
   * - Sign-off setup slack, shift at FF
     - +536.7 ps
     - +533.5 ps
   * - Sign-off hold slack, shift at FF
     - +0.7 ps
     - +0.7 ps
   * - Placed cells
     - 23,397
     - 23,576
   * - Cell area
     - 2,955.2 um2
     - 2,971.0 um2
   * - Power over the workload (TT)
     - 111.1 mW
     - 111.1 mW
   * - Leakage
     - 1.603 mW
     - 1.604 mW
   * - Static IR drop
     - 2.06%
     - 2.06%
   * - Wire length
     - 273,572 um
     - 277,183 um
   * - DRC violations
     - 0
     - 0
   * - Mutants caught (general, control)
     - 93.3%, 95.0%
     - 93.3%, 95.0%

Release 1.1 not rebuilt bit for bit
-----------------------------------

``make release-rebuilt`` compares the build with the hashes of the release
1.1 rebuild at 3b90b49 (runs/release_1_1.sha256)::

  release_hashes: same  paros_slice_south/6_final.v
  release_hashes: same  paros_slice_south/6_final.def
  release_hashes: same  paros_slice_south/6_final.spef
  release_hashes: same  paros_slice_west/6_final.v
  release_hashes: same  paros_slice_west/6_final.def
  release_hashes: same  paros_slice_west/6_final.spef
  release_hashes: same  paros_pmu/6_final.v
  release_hashes: DIFFERS  paros_pmu/6_final.def
  release_hashes: DIFFERS  paros_pmu/6_final.spef
  release_hashes: FAIL 2 of 9 files differ from release 1.1

The top's first stage output that differs is its power grid (3_pdn.odb).
The floorplan before it is identical byte for byte, and the stage's
inputs (the floorplan, flow/platform.tcl, flow/top/setup.tcl,
flow/top/backend.tcl and flow/top/pdn.tcl) have the same content, so its
content key is the same in both builds. pdngen placed one segment of a VSS
M5 strap of the core grid, where the strap steps aside into the channel
between histogram lane 3's register file and bank 0 of group A, two M5
tracks (96 nm) further east; with it move its vias to the rails and the
ends of three M6 straps. Written as DEF, release 1.1's grid against this
build's::

  <       NEW M5 120 + SHAPE STRIPE ( 165036 86377 ) ( 165036 120983 )
  >       NEW M5 120 + SHAPE STRIPE ( 165132 86377 ) ( 165132 120983 )
  <       NEW M6 288 + SHAPE STRIPE ( 164976 111240 ) ( 165536 111240 )
  >       NEW M6 288 + SHAPE STRIPE ( 164992 111240 ) ( 165536 111240 )

Every later stage follows from it: the placement is the same, and the
detailed router took a different path for 6 of the top's 25,854 signal
nets near that strap (net3875, three of group A's data bits and two read
data bits of its banks), which changes the parasitics. The netlists, the
sign-off figures, the clock tables and flat timing are the same.

The power grid stage was run again on this build's floorplan 18 times in
the session of the release run, at 1, 4 and 8 threads, with address
randomization off, under glibc allocator settings that move the heap (no
thread cache, a large mmap threshold, one arena), four at once on a loaded
machine, with an unlimited stack, from both clones' folders and under
strace: each gave this build's grid, byte for byte. strace shows no input
beyond the listed files, the kit's Liberty files and the system's
libraries, none of which changed on the machine between the two builds.
That list included runs without the slices' timing views, which gave this
build's grid too; the runs below show that, without the views, the grid
depends on the process's environment.

Cause: the stage's result depends on the process, not only on its inputs
-------------------------------------------------------------------------

The stage was run again on 2026-12-26 between 18:20 and 19:30 UTC, on the
release run's floorplan (identical to the one of release 1.1's rebuild),
with flow/top/pdn.tcl unchanged, each run in a folder of its own. Its grid
database came out as one of two files: release 1.1's grid (MD5 f11c18c5)
or the release run's (MD5 2041982b). Which one depends on things that the
stage does not read for any shape:

.. list-table::
   :header-rows: 1

   * - Runs
     - Setting
     - Grid
   * - 9 by hand, from the interactive shell of this machine (43
       environment variables)
     - 4 threads, ``TOP_SLICE_LIBS`` empty (the slices' Liberty views not
       read)
     - release 1.1's, in every run
   * - 1 by hand, the same command started from another folder
     - the same, ``OLDPWD`` (a variable that the shell keeps and nothing
       reads) 14 characters long instead of 25
     - the release run's
   * - 4 by hand, the same command with ``OLDPWD`` set on its command line
     - ``OLDPWD`` of 14 characters (two runs) against 25 characters (two
       runs), nothing else changed
     - the release run's at 14, release 1.1's at 25
   * - 3 by hand
     - no views, at 1, 2 and 8 threads
     - the release run's
   * - 25 by hand, and 2 in the two builds' own folders
     - the views read, as make reads them, at 1 to 8 threads; with one
       view, the views in the other order, the fast views; under
       14 environments (an empty one, up to 40 added variables, a variable
       of 10 to 5,000 characters, make's own variables); with glibc's
       AVX-512 and AVX2 code paths masked; under valgrind (no AVX-512)
     - the release run's, in every run
   * - 113 by drafts of ``scripts/pdn_repeat.sh`` that kept the shell's
       environment
     - 1 to 8 threads with and without the views, 25 of them at 4 threads
       without the views, with an added variable or ``OLDPWD`` of 1 to
       4,096 characters
     - the release run's, in every run
   * - 96 by ``scripts/pdn_repeat.sh``
     - an empty environment with only the paths and make's variables, 4
       threads, with and without the views, ``OLDPWD`` of 1 to 48
       characters
     - the release run's, in every run
   * - 10 by ``scripts/pdn_repeat.sh`` with its default settings (``make
       pdn-repeat``)
     - an empty environment, 1, 2, 4, 6 and 8 threads, with and without
       the views
     - the release run's, in every run

An environment variable that nothing reads changes the heap's layout as
the process starts, so the grid follows the memory layout of the run (for
example an order taken from addresses, or a value read before it was
written), not the design; pdngen's code path was not traced. With the views
read, as make runs the stage, every run here gave the release run's grid;
release 1.1's rebuild at 3b90b49 (09:28 UTC, the same command line in its
log) gave release 1.1's grid in a process state that cannot be recovered.
The same stage on the floorplan of an older top build (08:28 UTC) gave
that build's grid again with the views, and a third grid without them.
pdngen's output changing with no change of input has been reported to the
OpenROAD project, and that report was closed without a reproduction.

The grid stage in the flow
--------------------------

Nothing in the flow keeps the grid stage from giving the other grid. Two
targets serve it:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make release-rebuilt``
     - compares release 1.1's netlists, layouts and parasitics in the build
       with their hashes in ``runs/release_1_1.sha256`` and fails on any
       difference. ``make signoff`` runs it after the top's build
   * - ``make pdn-repeat``
     - repeats the top's grid stage from the build's floorplan at 1 to 8
       threads, with and without the slices' views, each from an empty
       environment, and prints each grid database's MD5. It judges nothing

``make eco`` does not wait for ``make release-rebuilt`` to pass, so in this
run the ECO patched a base that differs from release 1.1's rebuild in that
strap and 6 nets. A patch for release 1.1's masks is made on its archived
grid or routed database, which the repository cannot hold, as in the run on
release 1.1's grid below. A later base-layer release could run the stage in
a fixed, empty environment, in which every run here gave one grid. The
frozen scripts of release 1.1 cannot take that change, and it would itself
give a grid other than release 1.1's as built.

Release 1.1's top rebuilt from its grid
---------------------------------------

A clone at 3b347c7 with a build folder that held this build's slices, the
top's synthesis and floorplan, and release 1.1's grid database (from the
release 1.1 rebuild's folder) as the output of the grid stage, whose
content key is the same: ``make top-views`` ran every later stage of the
top from the committed scripts (placement to the views, 18:34 to 19:12
UTC on 2026-12-26 at 4 threads), and ``make release-rebuilt`` then passed::

  release_hashes: PASS all 9 netlists, layouts and parasitics equal release 1.1's

So every stage of release 1.1's three levels but the top's grid repeats
byte for byte from the committed files, and the one stage that does not is
pdngen's. The databases and GDS files carry data that differs from write
to write and are not compared; the netlists, DEF and SPEF are.

make signoff on release 1.1's grid
----------------------------------

In the same build folder, ``make signoff`` at 3b347c7 (without
``--record``, so that each level's figures are compared with
runs/signoff.csv) ran from 19:26:12 to 20:22:54 UTC on 2026-12-26 at the
Makefile's thread counts. Every build step found its stage up to date but
the ECO, which it built on release 1.1's top::

  release-rebuilt    PASS           all 9 netlists, layouts and parasitics equal release 1.1's
  build-eco          PASS           build/paros_pmu_eco1/views/paros_pmu.gds
  paros_slice_south  PASS           28 passed
  paros_slice_west   PASS           28 passed
  paros_pmu          PASS           30 passed
  paros_pmu-eco1     PASS           31 passed

  signoff: 29 rows: 28 passed, 0 failed, 0 not run, 0 open and listed in signoff/pending, 1 not applicable
  signoff: PASS, every level and every own check

The record check passed at every level (19 of 19 figures equal to
runs/signoff.csv; it is the one check more than in the release run, whose
``--record`` wrote the figures instead of comparing them), the ECO's goals read the same figures as the release
run (286 cells added, 107 removed, 0 moved, 0 resized, 830 nets rerouted),
and every own check gave the release run's figure (flat timing +12.7 ps
setup at func SS and +0.7 ps hold at shift FF on both tops, the clock
tables, the shares, scan shift and the four-state simulations). The ECO'd
top's netlist, DEF and SPEF hash equal to those of the earlier run of
release 1.2 at 55e2615 on release 1.1's rebuild (below), compared as ``make
release-rebuilt`` compares files (the lines that carry the date of writing
left out), so the ECO too repeats from the committed files.

``signoff run --release`` on the same databases, each in a folder of its
own, then gave SIGNOFF PASS at all four, the lock and the record among the
checks passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``paros_pmu``
     - SIGNOFF PASS, 30 passed (20:27 to 21:04 UTC, 6 threads)
   * - ``paros_pmu-eco1``
     - SIGNOFF PASS, 31 passed (20:27 to 21:03 UTC, 6 threads)
   * - ``paros_slice_south``
     - SIGNOFF PASS, 28 passed (21:03 to 21:17 UTC, 4 threads)
   * - ``paros_slice_west``
     - SIGNOFF PASS, 28 passed (21:03 to 21:17 UTC, 4 threads)

``make handoff`` in the same folder (21:07 to 21:15 UTC) wrote the release
1.2 hand-off on release 1.1's grid and read every view back. Against the
release run's hand-off, every file of the slices' folders and the top's
netlist, Liberty views and constraints are the same byte for byte; the
top's GDS, its LEF (the strap's obstruction, 96 nm apart) and its SPEF
differ.

What follows for release 1.2: the release run from an empty build folder
built the ECO on its own rebuild of the top, whose grid differs from
release 1.1's as built in that strap and those 6 nets, and its frozen check
compares against that rebuild, so its figures and sign-off stand for that
base. On release 1.1's as-built grid the same commit gives the ECO'd top of
the run above, signed off at every configuration. A release run from an
empty build folder that rebuilds release 1.1 bit for bit waits on pdngen
giving one grid; the frozen scripts cannot pin it without changing release
1.1's flow.

Release 1.2, earlier run on the release 1.1 rebuild
===================================================

An earlier run of release 1.2 was one ``make signoff
SIGNOFF_FLAGS=--record`` at commit 55e2615, started at 11:45:08 UTC on
2026-12-26 and finished at 12:47:05 UTC (1 h 02 min), at 4 threads a flow
step, 4 threads a slice sign-off and 6 for each of the top's two sign-offs.
A first attempt at the same commit, started at 10:54:59 UTC, ended at about
11:20 UTC when a command meant to stop another sign-off run stopped its ECO
sign-off and the make itself, and was made again from the start. The run
used the build folder of a build of release 1.1 made just before it: one
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit 3b90b49
with an empty ``build/`` folder, from 08:14:38 to 10:31:44 UTC (2 h 17 min).
That build gave SIGNOFF PASS at every level and passed every own check, with
the figures of release 1.1: runs/signoff.csv came out unchanged, and so did
the clock tables and flat timing. Its netlists, layouts and parasitics are
the hashes in runs/release_1_1.sha256.

Every stage of release 1.1 is keyed on the content of its inputs, and none
of them changed between the two commits, so the release 1.2 run found them
up to date (4 s a level) and did not redo them; ``make release-rebuilt``
confirmed the hashes. This is not the run from an empty build folder that
a release asks for: such a run of release 1.2 would repeat the release 1.1
build (2 h 17 min) before the ECO, which did not fit in the time left. The
ECO's stages, every sign-off and every own check ran at 55e2615. The ECO
ran once before in another clone on the same release 1.1 build, and the
release run's ECO came out with the same netlist and layout (identical
``6_final.v`` and ``6_final.def``).

The clones lay outside the folder that holds the locked limits, which the
lock check reads from the checkout's parent folder, so a link to that
folder was put beside them before the run. The lock check then compared
the locked limits at all four levels (in the release 1.1 rebuild it had
nothing to compare, N/A).

The summary table of the run::

  build-south        PASS           build/paros_slice_south/views/paros_slice_south.gds
  build-west         PASS           build/paros_slice_west/views/paros_slice_west.gds
  build-top          PASS           build/paros_pmu/views/paros_pmu.gds
  lef-top            PASS           all passed
  floorplan-top      PASS           all passed
  release-rebuilt    PASS           all 9 netlists, layouts and parasitics equal release 1.1's
  build-eco          PASS           build/paros_pmu_eco1/views/paros_pmu.gds
  paros_slice_south  PASS           27 passed
  paros_slice_west   PASS           27 passed
  paros_pmu          PASS           29 passed
  paros_pmu-eco1     PASS           30 passed
  clock-table-south  PASS           ev_clk 272.1 ps, skew 37.3 ps; prof_clk 182.2 ps, skew 20.4 ps; enable slack at least 523.1 ps
  clock-table-west   PASS           ev_clk 257.0 ps, skew 31.0 ps; prof_clk 162.1 ps, skew 7.6 ps; enable slack at least 470.4 ps
  clock-table-top    PASS           prof_clk 447.1 ps, skew 94.6 ps; ev_clk at most 330.2 ps; enable slack at least 541.1 ps
  flat-timing        PASS           setup 12.7 ps (func SS), hold 0.7 ps (shift FF)
  sync-proof         PASS           in paros_slice_south and paros_slice_west
  gated-share        PASS           85.5% of flops behind a regional gate, at least 85%
  vt-share           PASS           10.6% of cells are SLVT, at most 28%
  clock-slew         n/a            no SDC sets a clock-path slew limit
  xprop              PASS           no control output unknown after reset
  xprop-netlist      PASS           no control output unknown after reset; scan_out unknown in 871 of 871 samples, a test output
  scan-shift         PASS           SCAN SHIFT PASS (paros_slice_south PASS, paros_slice_west PASS, paros_pmu PASS, 289 s)
  clock-table-eco    PASS           prof_clk 447.3 ps, skew 94.5 ps; ev_clk at most 330.2 ps; enable slack at least 540.6 ps
  flat-timing-eco    PASS           setup 12.7 ps (func SS), hold 0.7 ps (shift FF)
  gated-share-eco    PASS           85.5% of flops behind a regional gate, at least 85%
  vt-share-eco       PASS           10.6% of cells are SLVT, at most 28%
  xprop-eco          PASS           no control output unknown after reset
  xprop-netlist-eco  PASS           no control output unknown after reset; scan_out unknown in 871 of 871 samples, a test output
  scan-shift-eco     PASS           SCAN SHIFT PASS (paros_slice_south PASS, paros_slice_west PASS, paros_pmu_eco1 PASS, 300 s)

  signoff: 29 rows: 28 passed, 0 failed, 0 not run, 0 open and listed in signoff/pending, 1 not applicable
  signoff: PASS, every level and every own check

The run wrote the figures of every level into runs/signoff.csv
(``--record``): the rows of the slices and of the top came out unchanged,
and ``paros_pmu-eco1`` gained its rows. The four sign-offs' figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (sign-off)
     - Hold (sign-off)
     - Checks
   * - ``paros_slice_south``
     - +0.18 ps
     - +0.17 ps
     - 27 passed
   * - ``paros_slice_west``
     - +4.53 ps
     - +0.78 ps
     - 27 passed
   * - ``paros_pmu``
     - +33.7 ps (func, SS)
     - +0.7 ps (shift, FF)
     - 29 passed
   * - ``paros_pmu-eco1``
     - +33.3 ps (func, SS)
     - +0.7 ps (shift, FF)
     - 30 passed

``signoff run --release`` on the same databases, each in a folder of its
own, the slices' beside the first attempt and the tops' beside and after
the run:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``paros_slice_south``
     - SIGNOFF PASS, 28 passed (11:18 to 11:44 UTC, beside the first attempt)
   * - ``paros_slice_west``
     - SIGNOFF PASS, 28 passed (11:18 to 11:44 UTC, beside the first attempt)
   * - ``paros_pmu``
     - SIGNOFF PASS, 30 passed, the record among them (12:06 to 13:34 UTC, at 3 cores beside the run); the run that release 1.1 left unfinished
   * - ``paros_pmu-eco1``
     - SIGNOFF PASS, 31 passed, the record among them (12:49 to 13:28 UTC)

Release 1.1 run
===============

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone with an empty ``build/`` folder, at commit 8b43369, at 4 threads a
flow step, 4 threads a slice sign-off and 8 for the top's. It started at
01:31:01 UTC on 2026-12-26 and finished at 04:40:54 UTC, 3 h 10 min. Both
slices came out bit for bit as in release 1.0 (netlists and parasitics
identical past the SPEF's date line), and so did the top's tree and global
route (the same databases and guides), since every input of the slices and
of the top's layout is that of release 1.0 but the comments of the top's
shift constraints. A clean-checkout run of ``make ci`` at the same commit
passed 18 of 18 checks.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - build the west and the south slice, side by side
     - 3,503 and 5,354
     - both built to GDS with their views
   * - sign-off of the west and the south slice, beside the top's build
     - 1,254 and 1,252
     - SIGNOFF PASS, SIGNOFF PASS
   * - build the top on the slices' views
     - 3,710
     - built to GDS with its views, LEF and floorplan checks pass
   * - sign-off of the top
     - 2,319
     - SIGNOFF PASS, 29 checks passed
   * - own checks, beside the top's sign-off
     - 0 to 338 each
     - every one passes

The build and sign-off times are longer than in release 1.0 because
``signoff run --release`` of both slices and ``make handoff`` ran beside
them.

The summary table of the run::

  build-south        PASS           build/paros_slice_south/views/paros_slice_south.gds
  build-west         PASS           build/paros_slice_west/views/paros_slice_west.gds
  build-top          PASS           build/paros_pmu/views/paros_pmu.gds
  lef-top            PASS           all passed
  floorplan-top      PASS           all passed
  paros_slice_south  PASS           27 passed
  paros_slice_west   PASS           27 passed
  paros_pmu          PASS           29 passed
  clock-table-south  PASS           ev_clk 272.1 ps, skew 37.3 ps; prof_clk 182.2 ps, skew 20.4 ps; enable slack at least 523.1 ps
  clock-table-west   PASS           ev_clk 257.0 ps, skew 31.0 ps; prof_clk 162.1 ps, skew 7.6 ps; enable slack at least 470.4 ps
  clock-table-top    PASS           prof_clk 447.1 ps, skew 94.6 ps; ev_clk at most 330.2 ps; enable slack at least 541.1 ps
  flat-timing        PASS           setup 12.7 ps (func SS), hold 0.7 ps (shift FF)
  sync-proof         PASS           in paros_slice_south and paros_slice_west
  gated-share        PASS           85.5% of flops behind a regional gate, at least 85%
  vt-share           PASS           10.6% of cells are SLVT, at most 28%
  clock-slew         n/a            no SDC sets a clock-path slew limit
  xprop              PASS           no control output unknown after reset
  xprop-netlist      PASS           no control output unknown after reset; scan_out unknown in 871 of 871 samples, a test output
  scan-shift         PASS           SCAN SHIFT PASS (paros_slice_south PASS, paros_slice_west PASS, paros_pmu PASS, 250 s)

The top's sign-off figures, the same as in release 1.0: setup +33.7 ps
(func, SS), hold +0.7 ps (shift, FF), static drop 2.06% at most (VSS;
1.83% on VDD), clock-pin slew at most 28.8 ps at TT, no DRC violation,
23,397 placed cells and 111.1 mW over the workload.

The run wrote every level's figures into runs/signoff.csv (``--record``),
which came out unchanged. ``signoff run --release`` on the same databases
gave SIGNOFF PASS at both slices (28 checks passed, the record among them).
At the top it was started after the run and had not finished when this
record was written (26 checks passed, none failed, the rest still running),
so it is not counted here; in release 1.0 it gave SIGNOFF PASS on the same
layout. ``make handoff`` built and read back every level's views (every
clock-to-output table within 0.01 ps of the routed timing), and ``make
clock-table-doc`` wrote doc/clock_table.rst from the same databases.

Size and utilization
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Cell area at floorplan (synthesized)
     - Cell area routed
     - Rows
     - Utilization, floorplan / routed
   * - ``paros_slice_south``
     - 28,225
     - 3,477.5 um2
     - 3,909.3 um2
     - 6,680 um2
     - 52.1% / 58.5%
   * - ``paros_slice_west``
     - 27,892
     - 3,477.5 um2
     - 3,869.3 um2
     - 6,677 um2
     - 52.1% / 57.9%
   * - ``paros_pmu`` (beside 4 slices and 12 SRAMs)
     - 23,397
     - 1,746.3 um2
     - 2,955.2 um2
     - 15,364 um2
     - 11.4% / 19.2%

The die areas are 7,059.4 um2 (south), 7,056.1 um2 (west) and 83,275.4 um2
(top), against the goals of 7,060 and 83,280 um2.

Flat timing in release 1.1
--------------------------

Flat timing passes in both modes at SS and FF, with each level's final
netlist and SPEF (172 synchronizer first stages without a hold check in the
mode shift)::

  func   SS  all groups setup wns     12.7 ps    hold  13.8 ps
  func   FF  all groups setup wns    271.8 ps    hold   0.9 ps
  shift  SS  all groups setup wns    431.2 ps    hold  15.3 ps
  shift  FF  all groups setup wns    571.8 ps    hold   0.7 ps

The worst hold in flat func timing at FF is the top's own path from slice
0's ``smp_data[3]`` register into histogram lane 0 (+0.9 ps), and in shift
at FF the top's ``bridge_response[16]_reg`` to ``ahb_rdata[16]_reg``
(+0.7 ps, as in the top's sign-off). Register-to-register hold inside each
slice, as flat timing reads it::

  func   SS  south slices 20.1 ps, west slices 13.8 ps
  func   FF  south slices  9.9 ps, west slices  6.1 ps
  shift  SS  south slices 29.1 ps, west slices 25.9 ps
  shift  FF  south slices 10.6 ps, west slices  7.1 ps

Each reading keeps the release's aim of about 5 ps of hold margin inside a
slice.

Shift-mode synchronizer crossings
---------------------------------

Release 1.0 missed flat shift hold by 32.5 ps at FF on slice 1's crossings
from ``ev_clk`` registers into ``prof_clk`` synchronizers, because the top's
trees bring ``scan_clk`` to a slice's two clock pins up to 86 ps apart at
FF, while each slice's shift constraints put one clock on both pins. Every
failing path ended at a synchronizer's first stage. In the mode shift those
stages are on no chain, and what they capture reaches only the D pins of
scan flops, which ``scan_en`` held high deselects, so no shifted value
depends on them.

- ``make sync-proof`` (scripts/sync_proof.tcl, which replaces the epoch
  proof) traces this on each slice's routed netlist for every first stage:
  43 in each slice, in eight synchronizers (the epoch's 9, the tick Gray
  bus's 20, the sample FIFO's read and write pointers with 5 each, and the
  overflow, acknowledge, toggle and request flags). ``make
  sync-proof-selftest`` plants 12 faults (two new ones on the crossing
  synchronizers: a port and a clock pin on the overflow flag's first stage,
  and a scan flop as a first stage) and the proof names each one.
- Flat timing gives those first stages no hold check in the mode shift and
  prints how many it found (172 in the four slices). The top's shift
  constraints give the reason. Flat timing also reports the worst
  register-to-register hold inside each slice.
- On the release 1.0 databases, flat timing with the exception read shift
  hold +0.7 ps at FF (``bridge_response[16]_reg`` to ``ahb_rdata[16]_reg``,
  the top's own path, as in its sign-off) and +15.3 ps at SS, with func
  unchanged.

First attempt, not kept (commit 48e37ed): the exception stood in the
slices' shift constraints as well. The slices' shift repair after the tree
then left those crossings alone (269 hold buffers in place of 396 in the
south slice, 146 in place of 293 in the west), the layouts moved, and both
slices failed sign-off on setup at SS into the event capture flops::

  paros_slice_south:slack  FAIL  setup/func/SS: -0.000301 ns, events[25] to u_slice.u_capture.events_q[25]_reg/D
  paros_slice_west:slack   FAIL  setup/func/SS: -0.002597 ns, events[169] to u_slice.u_capture.events_q[169]_reg/D

  west, events[169] at SS:  reference taken_reg/CLK 244.2 ps, capture events_q[169]_reg/CLK 199.3 ps
    0.7300  0.9742 v input external delay
    0.0337  1.0102 v hold5136/Y (BUFx2_ASAP7_75t_R)
    0.0172  1.0274 v hold4412/Y (BUFx6f_ASAP7_75t_SL)
    0.0210  1.0484 v input154/Y (BUFx2_ASAP7_75t_L)
    0.0174  1.0657 v hold4413/Y (BUFx2_ASAP7_75t_SL)
           -0.0026   slack (VIOLATED)

The event inputs' window is the cause. Their budget counts from the mean
ev_clk arrival, and the capture flops' tiles see ev_clk about 45 ps before
that mean at SS (with the setup derates) and about 20 ps after it at FF
(with the hold derates). Each event input therefore needs about 33 ps of
delay at FF and may take at most about 90 ps at SS, and the kit's buffers,
whose SS delay is about 2.7 times their FF delay, fill that window to the
ps. Release 1.0's slices met it by 0.18 ps (setup, with hold at +0.17 ps
in the south slice); any change to a slice's layout can break it.

Second attempt, not kept (working tree after 48e37ed): the slices' hold
repair took SLVT HB4 cells alone, as the top's does, since their SS/FF ratio
of about 1.7 would leave room at SS. On the west slice's repair after the
tree, hold repair stopped with RSZ-0064 at -15.1 ps at SS and -7.8 ps at
FF (total -869 and -438 ps) on event inputs, where the kit's buffers reach
+11.9 and +3.3 ps, so the change was not taken further.

The run therefore keeps the hold check in the slices' own shift
constraints, which is stricter, and sets the exception in flat timing
alone. The slices' inputs are those of release 1.0.

The event inputs' window stays as thin in releases 1.1 and 1.2, whose
slices are those of release 1.0. Pre-placing delay cells with a lower SS/FF
ratio on the event inputs, or clocking the capture tiles at the budget's
reference, is the next step.


Release 1.0 run
===============

The release run is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone with an empty ``build/`` folder, on the 15 cores of the build machine
at 4 threads a flow step, 4 threads a slice sign-off and 8 for the top's. It
started at 19:56:30 UTC on 2026-12-25 at commit 5689e7f and finished at
22:32:59 UTC, 2 h 36 min. The
clone was moved to commit d09d9d4 while the slices were being built, before
the top's build began. The commits between change only the top's flow, its
shift constraints, the flat timing script, the hand-off and the documents,
none of which the slices' stages read, so the whole run is that of commit
d09d9d4. Both slices came out bit for bit as the slices signed off earlier
(netlists and parasitics identical).

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - build the west and the south slice, side by side
     - 3,354 and 5,118
     - both built to GDS with their views
   * - sign-off of the west and the south slice, beside the top's build
     - 912 and 930
     - SIGNOFF PASS, SIGNOFF PASS
   * - build the top on the slices' views
     - 2,679
     - built to GDS with its views, LEF and floorplan checks pass
   * - sign-off of the top
     - 1,584
     - SIGNOFF PASS, 29 checks passed
   * - own checks, beside the top's sign-off
     - 13 to 204 each
     - every one passes but flat timing (below)

The summary table of the run::

  paros_slice_south  PASS   27 passed
  paros_slice_west   PASS   27 passed
  paros_pmu          PASS   29 passed
  clock-table-south  PASS   ev_clk 272.1 ps, skew 37.3 ps; prof_clk 182.2 ps, skew 20.4 ps; enable slack at least 523.1 ps
  clock-table-west   PASS   ev_clk 257.0 ps, skew 31.0 ps; prof_clk 162.1 ps, skew 7.6 ps; enable slack at least 470.4 ps
  clock-table-top    PASS   prof_clk 447.1 ps, skew 94.6 ps; ev_clk at most 330.2 ps; enable slack at least 541.1 ps
  flat-timing        FAIL   setup 12.7 ps (func SS), hold -32.5 ps (shift FF); failing in shift SS, shift FF
  epoch-sync-proof   PASS   in paros_slice_south and paros_slice_west
  gated-share        PASS   85.5% of flops behind a regional gate, at least 85%
  vt-share           PASS   10.6% of cells are SLVT, at most 28%
  clock-slew         n/a    no SDC sets a clock-path slew limit
  xprop              PASS   no control output unknown after reset
  xprop-netlist      PASS   no control output unknown after reset
  scan-shift         PASS   SCAN SHIFT PASS (paros_slice_south PASS, paros_slice_west PASS, paros_pmu PASS, 201 s)

The top's sign-off figures: setup +33.7 ps (func, SS), hold +0.7 ps (shift,
FF), static drop 1.83% on VDD and 2.06% on VSS, clock-pin slew at most
28.8 ps at TT, no DRC violation, 23,397 placed cells and 111.1 mW over the
workload. Its worst paths::

  func SS setup  +33.7 ps  trace_ready -> u_trace_reader.skid_first[14]_reg
  func FF hold    +7.1 ps  u_group_a.g_bank[1].address[3]_reg -> u_group_a.g_bank[1].u_bank.u_ram
  shift FF hold   +0.7 ps  bridge_response[16]_reg -> ahb_rdata[16]_reg

The run wrote every level's figures into runs/signoff.csv
(``--record``). ``signoff run --release`` then gave SIGNOFF PASS at both
slices and at the top (30 checks passed, the record among them). After the
run,
``make handoff`` built and read back every level's views, and
``make clock-table-doc`` wrote doc/clock_table.rst from the same databases.

Flat timing
-----------

Flat timing passes in the mode func (setup +12.7 ps at SS, hold +0.9 ps at
FF) and fails in the mode shift: hold -32.5 ps at FF and -11.4 ps at SS on
slice 1's crossings from its ``ev_clk`` registers into its ``prof_clk``
synchronizers (``overflow_any`` into ``u_overflow_sync``, ``acknowledge``
and ``capture_toggle``). In the mode shift both slice pins take
``scan_clk``, and at FF slice 1's ``ev_clk`` pin saw it 86 ps before its
``prof_clk`` pin::

  51.8   75.4 ^ place4310/Y (BUFx3_ASAP7_75t_L)          toward the ev_clk muxes
  75.0  101.3 ^ u_prof_clk_mux.u_select/Y (AO22x2_ASAP7_75t_L)
  ...  125.6 ^ u_ev_clk1_mux.u_select/Y    against   211.3 ^ prof_clk_slice1_end/Y

The scan_clk port buffer drove an unbuffered 117 um wire to the feeder of
the south ``ev_clk`` muxes, and the prof_clk mux on the same net took 75 ps
at FF. In the third pass a routed repair had split that wire, the mux took
27 ps, and the same check passed (+4.9 ps at FF). The two builds differ only
in the shift repair, since commit d09d9d4 took the removal check of
``ahb_resetn`` out of the mode shift, so the pass depended on a repair
buffer that the flow did not plan.

A fourth pass after the release put a BUFx8 halfway along each scan_clk
wire longer than 60 um before the tree's balance (three of them). Flat
shift hold improved to +14.7 ps at SS and -6.8 ps at FF on the same slice 1
crossings, but the prof_clk skew rose to 103.6 ps against 100 and the top's
clock table failed, so the change was not kept. The slack is tight in both
directions: the third pass read +0.2 ps at SS on the opposite crossing
(slice 1's tick Gray bus from its prof_clk registers into its sampler's
synchronizer), so delaying one pin alone cannot serve both. The slices'
own shift constraints time these crossings with both pins on one ideal
clock, and the slices were repaired to within 5 ps of hold there, so the
top must deliver scan_clk to both pins within a few ps at every corner.
The next attempt should give the slices' shift constraints an allowance
for the skew between their two clock pins, so that each slice is repaired
to tolerate it, and balance the pins at FF as well as SS.
