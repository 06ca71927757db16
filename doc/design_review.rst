Paros-PMU design review
=======================

The plan behind the Paros-PMU specification was reviewed before design work
by working concrete cases through it, and every fault below was shown with a
failing case. Rows R1 to R12 come from that review, rows S1 to S4 from a
later reading of the plan, rows S5 to S8 from the model, the RTL and the
first placement, rows S9 and S10 from the first routed pass, rows S11
to S13 from the second, row S14 from the release run's flat timing, row
S15 from the rebuild of release 1.1, rows S16 to S19 from the plan of
release 2.0, rows S20 to S23 from cases driven at a slice's ports against
release 2.0's first RTL, rows S24 and S25 from the first layouts of the
mended slices, and rows S26 and S27 from a slice bench with a late
synchronizer model and from release 2.0's release build. The specification, the flow or the release checks carry
each fix. A run named
test=NAME is the top-level testbench run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's 256x64 model ORs each write into the old word and powers up
       as X. A value of 5 written after power-up reads back with 61 unknown
       bits, and epoch 33's record written over epoch 1's reads back as a
       value of 15 under a plausible epoch.
     - high
     - The project models both macros itself, with the Liberty pin names,
       overwrite on write and read data registered after the edge.
     - test=ring, which wraps the banks (epoch 33 over epoch 1) and compares
       every record read over AHB exactly
   * - R2
     - Snapshot latency had no margin. A ``prof_clk`` register ahead of the
       synchronizer gives 1,000 + 909 + 5 x 909 = 6,454 ps (7.1 cycles) at
       worst, and even without it a late first stage puts the shadow load on
       the 7th edge, against 6 x 909 = 5,454 ps.
     - high
     - The epoch pins feed the ``ev_clk`` synchronizer directly, the change
       is detected in the stage that loads the first enable rank, and the
       shadows load on edge 5 (edge 6 with a late first stage).
     - latency run of the slice testbench (``tb/paros_slice_tb.sv``,
       ``make bench-slice``) over changes at many phases, and the
       ``set_max_delay`` on the epoch inputs in the slice constraints
   * - R3
     - Each slice decided its own skip. At C = 16 the feeds finish in cycles
       60 to 63, so an epoch change in cycle 62 is taken by slices 0 to 2 and
       skipped by slice 3, and the banks keep a 48-record snapshot.
     - high
     - Only the top decides. It advances the epoch once every record of the
       previous snapshot is written and counts a skipped interval once.
       Slices never skip.
     - test=skips, with the interval at the shortest drain and trace stalls,
       checking that every stored snapshot has 4 x C records of one epoch and
       that ``SKIPPED`` is exact
   * - R4
     - Bank writes were paced by ``trace_ready``. With the funnel ready every
       second cycle a 64-record snapshot took 128 cycles (2.0 per counter),
       and with ready held low the banks stopped filling.
     - high
     - The banks take one record per cycle whatever ``trace_ready`` does. A
       reader feeds the trace link from the banks and skips whole snapshots,
       counted, when it falls behind.
     - test=skips and test=workload, with ``trace_ready`` low for a long
       stretch and at 50% duty (drain_cycles_per_counter 1.0, skip counts
       exact)
   * - R5
     - A reset of one domain alone broke crossings that are not four-phase
       handshakes. ``ev_rst0_n`` clearing the shadow-ready toggle made the
       feed drain a false epoch, and ``prof_rst_n`` clearing a FIFO read
       pointer at 13 (Gray 1011) made the read side see 13 entries in an
       8-entry FIFO and bin old samples again.
     - high
     - Each reset is synchronized into the far end of every crossing that it
       touches, both ends are held while either is, and the minimum reset
       lengths cover it.
     - test=resets, with each reset alone in mid-traffic at its minimum
       length in each cycle of a transfer between clocks, and an access in
       the first cycle after release
   * - R6
     - A synchronizer on the AHB reset held the slave in reset through the
       first address phase after release, so a write there was dropped while
       HREADYOUT answered OKAY.
     - medium
     - ``ahb_resetn`` is used directly as a synchronous reset and timed as an
       ``hclk`` input within the 40% budget.
     - test=ahbreset, with a write and a read in the first address phase
       after ``ahb_resetn`` rises
   * - R7
     - A slice cannot know its number, because ``u_slice0`` and ``u_slice1``
       (and ``u_slice2`` and ``u_slice3``) are one macro. Counter 3 of slices
       0 and 1 sent the same ID on the trace link.
     - medium
     - The slice sends ID bits 54:53 as 0, and the merge fills them from the
       feed's number.
     - test=ids, checking the ID of every record of all four slices in the
       banks and on the trace link
   * - R8
     - The 8-entry sample FIFO dropped about the 26th of 32 back-to-back
       returns, because the pointer round trip is about 5.7 ns.
     - medium
     - 16 entries, a stated sustained rate, and every drop counted in
       ``DROPS``.
     - test=fifo, with 32 back-to-back returns and no drop, then a long train
       at one return per ``ev_clk`` cycle whose drop count matches the model
   * - R9
     - The overflow flags were ORed ahead of the synchronizer, so its first
       stage saw 16 foreign flops, and the OR could glitch low when software
       cleared flag 3 as counter 7 reached its threshold.
     - medium
     - The OR is registered on ungated ``ev_clk`` and that register alone is
       synchronized.
     - test=irq (``irq`` stays high when one flag clears as another sets),
       and the sign-off crossings check on the final netlists
   * - R10
     - An enable register on the ungated trunk beside its gate is clocked 105
       to 140 ps before the region's flops at SS (gate, one buffer level,
       leaves), beyond the 80 ps skew limit of a slice.
     - high
     - Every ungated sink, enable registers included, is padded to the gated
       leaf latency, with one leaf-latency target per tree tuned after the
       leaves are built. The enable path keeps 582 ps.
     - per-region clock tables from the routed databases: both slice
       outlines pass (skew at most 37.3 ps, enable slack at least 470 ps),
       and the top's table passes (``prof_clk`` 445.6 ps and 95.4 ps of
       skew from the top pin, enable slack at least 458 ps) once early
       registers of each branch got a delay cell of their own
   * - R11
     - A 2.0% IR share for the top did not close. The south band carries
       22 mW of macros in about 6,600 um2 (3.3 W/mm2). That is twice the
       density at which a 50 um bump pitch gives drops of 1.3 to 2.7% on
       this kit, which scale to 2.7 to 5.6% there.
     - medium
     - Slice 0.5% and top 2.5%, with feed points at 45 um pitch or less,
       each spread over a 16 um pad.
     - static IR of the top on the floorplan (``make top-ir``, 1.18%) and
       sign-off's ir at each level: both slices pass, and the routed top
       reads 3.73% on VSS under the histogram register files, where the
       east arm's M8 and M9 straps end 9 um below the notch (open)
   * - R12
     - Making the die the bounding box loses the L. The hand-off LEF would be
       a 248 x 315 um block obstructing the 144 x 197 um notch, and the
       funnel would overlap it at integration.
     - medium
     - The LEF carries the L as an OVERLAP polygon with no obstruction over
       the notch. The ``die_area_um2`` goal counts the box, and the
       floorplan check measures the L.
     - floorplan check script in CI (notch free of rows, cells and signal
       wires), which also passes on the routed top, and the check of the
       written LEF (``make top-check-lef``), which passes on the hand-off
       LEF and fails on the bare abstract
   * - S1
     - One stopped ``ev_clk`` ended snapshots for all four slices, because
       the timer waits for every record. With ``ev_clk2`` stopped after epoch
       6, slice 2 never sends its 16 records of epoch 7, the drain never ends
       and ``SNAP_COUNT`` stays at 6.
     - high
     - ``DRAIN_TIMEOUT`` bounds the top's wait. The slice is marked missing,
       and its late records are discarded until it answers a new epoch.
     - test=corners
   * - S2
     - A reset of one quadrant could corrupt snapshots through the shared
       epoch bus. If ``ev_rst1_n`` cleared the top's epoch register, slices
       0, 2 and 3 saw a change and captured in mid-drain. If the register was
       exempt, slice 1 leaving reset saw a change from its cleared copy and
       captured an epoch that was never issued.
     - high
     - No ``ev_clk`` reset clears the epoch register, and a slice leaving
       reset takes the synchronized epoch as its previous one without a
       capture.
     - test=epoch
   * - S3
     - An asynchronous reset assertion reached synchronous logic in running
       domains. A copy of ``ev_rst0_n`` in ``prof_clk`` that falls inside the
       setup window of the feed's pointer registers clears some bits and not
       others, and the merge takes a corrupt record.
     - high
     - Two further plain register stages follow each reset synchronizer, so
       both edges reach the logic synchronously. Their cycles are added to
       the minimum reset lengths.
     - test=resets, and the sign-off crossings check
   * - S4
     - A stalled trace link let the writer overwrite a snapshot that was
       partly sent. At C = 16 with 32 slots, a reader held after record 20
       of snapshot k meets the writer starting snapshot k + 32 in the same
       slot, and the rest of the link would carry records of another epoch.
     - medium
     - The snapshot ends there and counts in ``TRACE_TRUNCATED``. The reader
       resumes at the first record of the newest completed snapshot, and the
       receiver finds snapshot boundaries from the epoch field.
     - test=skips
   * - S5
     - Resuming at the oldest stored snapshot after an overwrite lets no
       whole snapshot through under a sustained stall. In the reference
       model at C = 16, INTERVAL 80 and ``trace_ready`` at 50%, 68 of 149
       snapshots were truncated and none arrived whole once the reader fell
       behind.
     - medium
     - The reader resumes at the newest completed snapshot, which stays in
       the banks longest, and counts the snapshots it passes over in
       ``TRACE_SKIPPED``.
     - test=skips; the model's test of a stalled link
   * - S6
     - ``SNAP_STATUS`` placed the epoch at bits 8:0 and the missing mask at
       11:8, so bit 8 read as the OR of epoch bit 8 and slice 0's missing
       bit.
     - low
     - The missing mask moves to bits 15:12.
     - test=corners and test=epoch read the missing mask
   * - S7
     - A ``DRAIN_TIMEOUT`` floor of 64 cycles is shorter than a full drain
       (4 x C records plus about 12 cycles of capture latency, 76 cycles at
       C = 16), so at the floor every slice would be marked missing.
     - low
     - The floor is 128 cycles, which covers 4 x 20 records and the capture
       latency.
     - test=skips with a timeout written below the floor
   * - S8
     - At placement 84.2% of the flops sit behind a regional gate against
       the 85% required, because the top's trace reader and its 64-bit link
       registers run on the ungated prof_clk.
     - medium
     - The trace reader moves onto bank group A's gated clock, whose gate
       opens while ``CTRL.trace`` is set or a record waits on the link.
     - make gated-share
   * - S9
     - The quadrant budget read two ways. The top's sign-off sees the slices
       as Liberty views and no top register on ``ev_clk{q}``, so 455 ps
       counts from the edge at the top pin, and hold into the slices' capture
       flops, which see the clock about 240 ps later at SS, needs about
       220 ps of delay. Flat timing counted the same 455 ps from the slices'
       register mean (308 ps) and missed setup by 217 ps through that delay.
     - high
     - The top's constraints count the quadrant budget from the top pin in
       every view, the top places the hold delay cells, and the integration
       notes state the window at the pin.
     - the top's sign-off (slack) and the flat timing across the hierarchy
       (make flat-timing)
   * - S10
     - In the mode shift the top's flow held ``test_mode`` at 1, so OpenSTA
       passed no edge through the regional gates and left their registers
       untimed, while sign-off timed them. The routed top missed shift hold
       by 50 ps at SS from ``scan_in[16]`` into bank group A.
     - medium
     - The flow frees ``test_mode`` after reading the mode and takes it out
       of timing, so every shift repair sees the gated registers.
     - the top's sign-off in the mode shift
   * - S11
     - The quadrant inputs' hold delay ate their setup window. Five RVT HB4
       cells give the 160 ps that hold needs at FF but about 550 ps at SS,
       and the slices' Liberty views read the capture 21 ps earlier than
       flat timing does, so flat timing missed setup by 17.5 ps at SS where
       the top's own view read +3.6 ps.
     - high
     - Hold repair at the top uses SLVT HB4 cells alone, whose SS delay is
       1.7 times their FF delay. The specification's budgets derive the
       window.
     - the top's sign-off (slack) and make flat-timing
   * - S12
     - In the mode shift the top's constraints timed hold into the slices'
       epoch synchronizers, which the slices' own constraints leave to the
       synchronizer in every mode. Flat timing missed shift hold there by
       32.1 ps at SS.
     - medium
     - The top's shift constraints give the epoch pins the slices'
       exception, and a netlist trace shows that nothing that shifts out
       depends on the synchronizers.
     - make sync-proof and its self-test, make flat-timing
   * - S13
     - Sign-off powers each 128x64 bank at 5.1 mW, twice the estimate, and
       reads M8 and M9 at 0.4 ohm a square. With 1.6 um straps at a 10.8 um
       pitch the histogram corner dropped 3.73% on VSS against 2.5%.
     - high
     - The top's mesh takes eight strap pairs to a pad pitch, 1.6 um wide
       and 1 um apart, and every pad covers three straps of its own net.
     - the top's sign-off (ir)
   * - S14
     - In the mode shift scan_clk reaches each slice's ev_clk and prof_clk
       pins through different top trees, while the slices' shift
       constraints put one ideal clock on both pins. Flat timing missed
       shift hold by 32.5 ps at FF on slice 1's crossings from ev_clk
       registers into prof_clk synchronizers. Buffering the scan_clk wires
       cut the miss to 6.8 ps but pushed the prof_clk skew past its limit,
       and the opposite crossings had no slack to give.
     - medium
     - In the mode shift, flat timing gives every first synchronizer stage
       of the slices no hold check, with the reason in the top's shift
       constraints. The stages are on no chain, and a netlist trace shows
       that nothing that shifts out depends on them. The slices' own shift
       constraints keep the check, which is stricter: with the exception
       there too, the slices' shift repair changed and their event inputs
       missed setup at SS by 0.3 and 2.6 ps.
     - make sync-proof and its self-test, make flat-timing
   * - S15
     - The top's grid stage gave one of two grids from the same inputs. Its
       core VSS M5 strap ran 12 nm from histogram lane 3's grid edge and was
       cut, and pdngen filled the channel with a repair strap whose place it
       takes from the order of an R-tree query, which follows the process's
       memory layout. An environment variable that nothing reads moved the
       strap 96 nm, and release 1.1 was not rebuilt bit for bit. Release
       1.1's grid held 27 repair strap segments in all.
     - high
     - The core grid's strap sets put a pair of each net in every channel
       between macro grids and no track within 0.2 um of a macro grid's or
       an obstruction's edge, so pdngen repairs nothing. The grid stage
       fails on any strap off its track or any track near an edge.
     - make pdn-check (in the grid stage) and pdn-check-faults, make
       pdn-repeat and pdn-repeat-test
   * - S16
     - The first repeat check of the grid stage compared its runs with one
       another, and its planted fault moved a strap in every run. The runs
       then agreed, so the check passed on its own bad input.
     - medium
     - Every run is compared with the build's own grid database, and the
       planted copy of the stage moves a strap only when ``OLDPWD`` is 14
       characters long, which the check must name.
     - make pdn-repeat-test
   * - S17
     - Release 1.1's reference hashes came from a rebuild whose grid no
       later run gave, so a rebuild that was right could fail against them.
     - medium
     - The top's hashes of a release are written only from a build from an
       empty folder, at the release run's thread counts, in which
       pdn-check and pdn-repeat passed, and the manifest names that build.
     - make release-rebuilt in the release run
   * - S18
     - Taking ECO 1 into the RTL removed its patches, while its stages,
       configuration, self-tests and summary rows stayed, so ``make ci`` and
       ``make signoff`` would have run targets that could not work.
     - medium
     - The ECO's stages, targets, self-tests and summary rows are removed
       at release 2.0. They stay buildable at commit 3b347c7, from which a
       next ECO starts.
     - make ci and make signoff-selftest, whose lists name no ECO target,
       and the sign-off summary
   * - S19
     - An aim of 2 ps of hold everywhere included the slices' own paths,
       which release 2.0's plan did not rebuild. The south slice met hold on
       its event inputs by 0.17 ps, so the aim could not be met.
     - low
     - The aim covers the top's own sign-off and the paths of flat timing
       that start or end in the top. The slices' own margins come from
       their flow (S24).
     - the top's sign-off (hold) and make flat-timing
   * - S20
     - A ``CTRL`` write to a counting counter, from select 0x12 to 0x56
       with only line 0x52 high, counted one event: the event in flight was
       picked by the old ``select[3:0]`` and judged by the new
       ``select[7:4]``, ``match`` and ``mask``, and landed after the clear.
     - medium
     - The write discards the three events in the counter's pipeline, and
       the interface (Counting) states which fields judge which event.
     - slice bench run ctrl, test=ids
   * - S21
     - Samples of requests issued 2 to 5 ev_clk edges after ``prof_rst_n``
       rose read up to 4 ticks short, because they were stamped with the
       tick counter's held reset value.
     - medium
     - After a reset the sampler takes no request until its synchronized
       tick has changed, from at most 9 ns after the release.
     - slice bench run sampler, test=resets
   * - S22
     - Requests registered on the first two edges after a stopped ev_clk
       restarted were stamped with a tick from before the stop, and their
       samples were off by the whole stop time.
     - high
     - Requests pass two ev_clk stages before they are stamped, with the
       tick sampled on their own edge.
     - slice bench runs sampler and enable, test=corners
   * - S23
     - After an ev_clk restart the epoch synchronizer still held the epoch
       from before the stop, so an epoch change soon after the restart made
       two captures 1 to 4 cycles apart: a lost toggle and no drain, or a
       drain whose first record already carried the new epoch, so counter 0
       came twice.
     - high
     - A two-bit Gray count replaces the toggle, and the feed holds a
       drain's first record for three cycles, the time a capture that raced
       its read of ``LAST_EPOCH`` takes to reach it.
     - slice bench run restart, test=epoch
   * - S24
     - The slices' hold in the mode shift was repaired only after the tree,
       on estimated wires. Routed, the south outline missed shift hold at
       FF by 8.1 ps on 52 outputs.
     - medium
     - The routed ECO repairs the mode shift too, with the shift
       constraints read so that the gated registers count in the budgets'
       reference, and a last stage trims func hold by threshold swaps.
     - each slice's sign-off (slack)
   * - S25
     - The floorplan sized each slice from its synthesized area, so the
       mended RTL grew both outlines to 7,069 um2, over the 7,060 um2 goal,
       and moved the top's macros against its core straps.
     - medium
     - The core is sized from the cell area at RTL freeze.
     - each slice's sign-off (goals), the top's grid check in CI
   * - S26
     - A capture that changed ``LAST_EPOCH`` 13 ps before the prof_clk edge
       on which the feed took it reached the synchronized count one edge
       late when the first synchronizer stage resolved to the old value.
       The held first record then left on the edge that restarted the drain,
       so counter 0 of the newest epoch came twice (1 to 3 of 400 restarts
       at each seed with a late model).
     - high
     - The feed sends no record in a cycle in which the synchronized count
       changes. The other qualified crossings of the slice and the top hold
       their data until the far side answers, or read only below a
       synchronized pointer, so a late first stage only delays them. Every
       slice bench run passes with the late model, and so did the sign-off
       bench's 12 runs on a build of the top with it.
     - late slice bench, run late
   * - S27
     - The top's tree builder hung leaves on branch buffers far from them:
       one histogram buffer drove ten leaves over 89 um and one of bank
       group B's drove six over 128 um. Routed, their farthest registers
       saw prof_clk up to 57 ps after the rest of the branch, and the skew
       read 101.5 ps in the top's clock table and 105.6 ps over the
       hierarchy, against 100.
     - medium
     - A branch buffer whose buffer loads span more than 60 um is split
       into copies on its input net, each at the centroid of its part.
     - the top's clock table (clock-table-top), ``make clock-table-doc``
