Paros-PMU interface
===================

Paros-PMU counts events from the four GPU quadrants, samples request
latencies, takes periodic snapshots of every counter into SRAM and onto the
trace link, and bins the latency samples into histograms. This document is
what you verify the design against: every port, register and reset, and the
outcome wherever two requests can meet on one address or resource. The
parameter ``COUNTERS`` (written C below) is the number of counters in each
slice. Its value is given in the specification, section Sizes.

Top ports
---------

All ports of ``paros_pmu`` are listed below. ``q`` is the quadrant number,
0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ev_clk{q}``
     - in
     - 1
     - 
     - Quadrant clock, 1.1 GHz
   * - ``ev_rst{q}_n``
     - in
     - 1
     - async
     - Quadrant reset, active low
   * - ``q{q}_event``
     - in
     - 256
     - ``ev_clk{q}``
     - Event lines, one count per cycle while high
   * - ``q{q}_ctx``
     - in
     - 8
     - ``ev_clk{q}``
     - Context ID of the cycle
   * - ``q{q}_issue_valid``, ``q{q}_issue_tag``
     - in
     - 1, 5
     - ``ev_clk{q}``
     - Request issue and its tag
   * - ``q{q}_return_valid``, ``q{q}_return_tag``
     - in
     - 1, 5
     - ``ev_clk{q}``
     - Request return and its tag
   * - ``prof_clk``
     - in
     - 1
     - 
     - Main clock, 1.0 GHz
   * - ``prof_rst_n``
     - in
     - 1
     - async
     - Main reset, active low
   * - ``hclk``
     - in
     - 1
     - 
     - AHB clock, 500 MHz
   * - ``ahb_resetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released synchronously by the fabric
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``,
       ``ahb_size``, ``ahb_burst``, ``ahb_prot``, ``ahb_wdata``, ``ahb_ready``
     - in
     - 1, 16, 2, 1, 3, 3, 4, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HBURST,
       HPROT, HWDATA, HREADY)
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite slave outputs (HREADYOUT, HRESP, HRDATA)
   * - ``trace_valid``, ``trace_data``
     - out
     - 1, 64
     - ``prof_clk``
     - Snapshot records to the trace funnel
   * - ``trace_ready``
     - in
     - 1
     - ``prof_clk``
     - Funnel accepts the record
   * - ``irq``
     - out
     - 1
     - ``prof_clk``
     - Interrupt, active high, level
   * - ``scan_clk``
     - in
     - 1
     - 
     - Scan shift clock, 200 MHz
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - Both 0 in the mode func and both 1 in the mode shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``scan_clk``
     - Scan chains. Chains 4q to 4q+3 run through slice q, chains 16 to 19
       through the top. ``scan_out`` is 0 until the chains are stitched.

Every output is driven by a register. While its domain is in reset each
output is at its reset value: ``trace_valid`` 0, ``irq`` 0,
``ahb_readyout`` 1 and ``ahb_resp`` 0. ``irq`` and ``trace_valid`` take
their reset values on the third prof_clk edge after ``prof_rst_n`` falls.

Slice ports
-----------

``paros_slice`` and its two wrappers, ``paros_slice_south`` and
``paros_slice_west``, have the same ports. Slice q of the top is driven by
the quadrant ports of q. Because ``event`` is a keyword of SystemVerilog, the
slice's event input is named ``events``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ev_clk``, ``ev_rst_n``
     - in
     - 1, 1
     - 
     - Quadrant clock and reset
   * - ``events``, ``ctx``
     - in
     - 256, 8
     - ``ev_clk``
     - Event lines and context ID
   * - ``issue_valid``, ``issue_tag``, ``return_valid``, ``return_tag``
     - in
     - 1, 5, 1, 5
     - ``ev_clk``
     - Request issue and return
   * - ``prof_clk``, ``prof_rst_n``
     - in
     - 1, 1
     - 
     - Main clock and reset
   * - ``epoch``
     - in
     - 9
     - async
     - Epoch number, Gray code, from the top's epoch register
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - ``prof_clk``
     - Snapshot record, slice number bits 54:53 sent as 0
   * - ``rec_ready``
     - in
     - 1
     - ``prof_clk``
     - Top takes the record
   * - ``smp_valid``, ``smp_data``
     - out
     - 1, 16
     - ``prof_clk``
     - Latency sample
   * - ``smp_ready``
     - in
     - 1
     - ``prof_clk``
     - Top takes the sample
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - ``prof_clk``
     - Register access request, word address
   * - ``cfg_ack``, ``cfg_rdata``, ``cfg_err``
     - out
     - 1, 32, 1
     - ``prof_clk``
     - Access done, read data, error response
   * - ``irq``
     - out
     - 1
     - ``prof_clk``
     - Any overflow flag of the slice is set
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``scan_clk``
     - Scan chains, ``scan_out`` 0 until stitched

The two valid/ready links follow one rule. The sender holds valid and its
data unchanged from the cycle that valid rises until the cycle in which
ready is high, and a transfer takes place in each cycle in which both are
high. The top may raise ready whether or not valid is high. A reset of
either domain withdraws a waiting record or sample.

On the configuration port the top raises ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``, and holds all four until ``cfg_ack`` is high.
``cfg_ack`` is high for exactly one cycle, and ``cfg_rdata`` and ``cfg_err``
are valid in that cycle. ``cfg_rdata`` is 0 with an error. The top drops ``cfg_req`` in the next cycle, and can
raise it again one cycle later.

Snapshot records
----------------

A record is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:55
     - Epoch, binary
   * - 54:53
     - Slice number
   * - 52:48
     - Counter number within the slice
   * - 47:0
     - Counter value taken into the shadow

Counting
--------

A counter counts once in each ev_clk cycle in which its ``enable`` bit is
set, its selected event line is high, and ``((ctx ^ match) & mask) == 0``.
Here ``ctx`` is the context ID registered in the same cycle as the event.
The count becomes visible exactly four ev_clk edges after the edge that
registers the event at the slice edge, so an event sampled at edge n is in
the counter after edge n+4. This latency is the same for every counter. The
counter is 48 bits wide and wraps to 0 after 2^48 - 1.

A ``CTRL`` write that takes effect on ev_clk edge w judges every event
registered on edge w or later by its new fields. The events registered on
the three edges before it, w-3 to w-1, are still in the counter's pipeline
and are discarded. An event registered on edge w-4 or earlier has been
counted by edge w, and a write that sets ``clear`` removes it.

The overflow flag of a counter is set by the increment that makes the value
equal to its threshold (``THRESH``). A threshold of 0 is therefore reached
only by wrapping. The flag is sticky and is cleared by writing 1 to its bit
of ``OVERFLOW``. If an increment reaches the threshold in the same ev_clk
cycle in which the clearing write takes effect, the flag stays set. The
flag is set one ev_clk edge after the increment, because the compare is
registered. A write of ``CTRL.clear`` wins over an increment in the same
cycle.

The slice's ``irq`` output is the OR of its flags. The OR is registered on
the ungated ev_clk and that register alone is synchronized into prof_clk, so
``irq`` follows the flags 3 to 4 prof_clk cycles late and never drops while
any flag stays set.

Snapshots
---------

The top's interval timer counts prof_clk cycles while ``CTRL.run`` is set.
It is held at its start while ``CTRL.run`` is clear. When it reaches
``INTERVAL`` it restarts, and then one of two things happens. If no drain is in progress, the epoch advances by one (modulo 512)
and a drain starts. Otherwise ``SKIPPED`` counts the interval and the epoch
stays. An interval is never queued. A new ``INTERVAL`` takes effect when
the next interval starts.

Each slice sees the Gray-coded epoch at its ``epoch`` port. The change is
sampled by a two-stage ev_clk synchronizer. Counting the ev_clk edge that
first samples the new value as edge 1, every shadow of the slice takes its
counter's value on edge 5, all on the same edge. If the first stage resolves
late, the shadows take it on edge 6. Since the first sampling edge comes at
most one ev_clk period after the change at the port, every shadow is loaded
within 6 ev_clk periods (5,454 ps) of the change. The shadow takes the value
that the counter holds just before edge 5.

After a capture the slice sends C records of that epoch in counter order,
one per prof_clk cycle while ``rec_ready`` is high. If a new capture arrives
during a slice's drain, the slice restarts with the new epoch at counter 0.
The slice reads its next record from the shadows while a record waits at the
port, also when the next record is the first of a new drain. So a waiting
record costs the one behind it no cycle: when the top takes a record 16 or
more prof_clk cycles after the epoch last changed at the slice's ``epoch``
port (with both clocks at their periods in this document), and the slice has
another record to send, its ``rec_valid`` is high again in the next cycle
with that record. This holds whether the waiting record belongs to the same
drain or to the drain that the capture ended or restarted.

The top takes records from the four slices round-robin, one record per
prof_clk cycle, and writes each into the snapshot banks whatever
``trace_ready`` does. A record whose epoch differs from the current epoch,
or that arrives while no drain is in progress, is taken and discarded. A
drain ends when every slice has delivered its C records, or when
``DRAIN_TIMEOUT`` prof_clk cycles have passed since the epoch changed. A
slice that has not delivered all C records by then is marked missing in the
snapshot. A drain uses the ``DRAIN_TIMEOUT`` in force when its epoch
changes. Its records of that epoch that have reached the banks stay there,
but the snapshot's ``missing`` bit tells software to ignore them. Records
that the slice sends later are discarded until it answers a new epoch. A
slice whose ev_clk domain is in reset, or whose ev_clk is stopped, is
therefore marked missing and the other slices go on.

When a stopped ev_clk restarts, the slice can see the epoch change made
during the stop and the next change within a few cycles of each other. It
captures each on edge 5 of its change, and sends the C records of the newest
epoch once each, in counter order. Records of the older epoch that leave
before the newer capture restarts the drain carry the older epoch, so the
top discards them.

Between records the top keeps ``rec_ready`` high at the slice whose record it
took last, and low at the other three, until another slice offers a record.
A record from that slice is taken in the cycle in which its ``rec_valid``
rises, with no wait, also after cycles in which no slice offered a record.
A record that another slice offers while no other record waits is taken one
cycle after its ``rec_valid`` rises. After a reset of the prof_clk domain
every ``rec_ready`` is low, so the first record waits one cycle too.

Snapshot k (counted from 0 after reset) carries epoch ``(k + 1) mod 512``
and is stored in slot ``k mod SLOTS``. Each slice's records alternate
between the two banks of its pair: slice s writes counter c to bank
``2s + (c mod 2)`` at address ``slot * STRIDE + floor(c / 2)``, where
``STRIDE = ceil(C / 2)`` and ``SLOTS = floor(256 / STRIDE)``. With C = 16 the
banks hold 32 snapshots. When the drain ends, the snapshot's entry in the
status table (``SNAP_STATUS``) is written with its epoch and missing mask,
and ``SNAP_COUNT`` increments.

Trace link
----------

While ``CTRL.trace`` is set, a reader sends every completed snapshot on
the trace link, oldest first, whole and in the order slice 0 to 3, counter 0
to C-1, leaving out the records of missing slices. When ``CTRL.trace`` is
set, the reader starts with the next snapshot to complete. Clearing it ends
the reader's snapshot without a count, and a record already on the link
stays there until ``trace_ready`` takes it. It reads the banks
in cycles that the writer leaves free. A record on the link stays there,
unchanged, until ``trace_ready`` takes it.

When the writer starts the drain that overwrites the slot of the snapshot
the reader is on, that snapshot ends. If some of its records have been sent,
it counts in ``TRACE_TRUNCATED``. If none have, it counts in
``TRACE_SKIPPED``. The reader then resumes at the first record of the newest
completed snapshot, because that one stays in the banks longest, and every
completed snapshot that it passes over counts in ``TRACE_SKIPPED``. Under a
sustained shortfall of ``trace_ready`` whole snapshots therefore still get
through. The receiver finds each snapshot's start from the epoch field. A
record is sent once it has been put on the link, and a record that is
already on the link when its slot is overwritten is sent as it stood.

Latency sampler
---------------

A free-running prof_clk tick counter of 20 bits is sent Gray-coded into each
slice's ev_clk domain. An issue writes the tick that the slice sees into the
table entry of its tag and marks the tag outstanding. A return on an
outstanding tag makes a sample of ``min(tick - issue_tick mod 2^20, 65535)``
and clears the tag. The sample is within one tick of the true number of
prof_clk periods between the ev_clk edges that registered the issue and the
return. A request outstanding for more than 2^20 ticks (1.05 ms) gives the
difference modulo 2^20, saturated.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Issue and return on one tag in one cycle
     - The return is taken against the old entry first: a sample if the tag
       was outstanding, an orphan count if not. Then the issue writes the
       entry, and the tag is outstanding.
   * - Second issue on an outstanding tag
     - The new issue time replaces the old one. The first issue makes no
       sample.
   * - Return on a tag that is not outstanding
     - No sample. ``ORPHANS`` counts it.
   * - Sample with the FIFO full
     - The sample is dropped and ``DROPS`` counts it.

Samples cross into prof_clk through a 16-entry FIFO. With ``smp_ready``
low, a slice holds 17 samples, 16 in the FIFO and one on ``smp_data``. The
FIFO holds 32 back-to-back returns without a drop while the top takes one
sample per cycle. A longer train at one return per ev_clk cycle loses about
one sample in eleven, since returns can come at 1.1 per ns and the top takes
1.0. Every lost sample is counted in ``DROPS``.

The sampler takes issues and returns only while ``SAMPLER.enable`` is set.
A write of ``SAMPLER`` that takes effect on ev_clk edge w applies to the
issues and returns registered on edge w-2 and later. After ``prof_rst_n``
rises, the sampler waits until it has seen the tick counter count again, and
ignores issues and returns until then. Every issue and return registered 9
ns or more after the rise is taken. The sample stays within one tick of the
true time when ev_clk stops and restarts, also for a request registered on
the first edge after the restart.

Histogram
---------

Each slice's samples are binned into its own bank of 128 bins. The bin is
``min(sample >> HIST_CTRL.shift, 127)``. The count of a bin is 48 bits and
wraps. Every sample is counted, also when one bin is hit in consecutive
cycles. While ``HIST_CTRL.enable`` is clear the top takes no samples, so
they wait in the slices' FIFOs. Writing 1 to ``HIST_CTRL.clear`` sets every
bin of every bank to 0 in 128 prof_clk cycles, during which no sample is
taken. ``HIST_CTRL.clear`` reads 1 until the clearing is done. A clear
written while one runs does not restart it.

An AHB read of a bin takes the bank's read port for one cycle, and the
sample link of that slice is held for that cycle. The read returns the count
with or without the samples that are still in the three-stage pipeline at
that moment.

Control and status registers
----------------------------

The AHB-Lite slave accepts 32-bit accesses (``ahb_size`` = 2) to
word-aligned addresses. Any other size, a misaligned address, an unmapped
address, a write to a read-only area, and an access that the design cannot
complete return the two-cycle ERROR response. ``ahb_burst`` and ``ahb_prot``
are not used, and a burst is taken as single transfers. BUSY transfers get
a zero-wait OKAY. Every transfer has wait states while it crosses to
prof_clk. No register has a side effect on read.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Area
   * - 0x0000 to 0x01FF
     - Top registers
   * - 0x1000 + q * 0x400
     - Registers of slice q, 256 words
   * - 0x8000 + b * 0x800 + a * 8
     - Snapshot bank b, word a: low half at +0, high half at +4, read-only
   * - 0xC000 + s * 0x400 + n * 8
     - Histogram of slice s, bin n: count bits 31:0 at +0 and 47:32 at +4,
       read-only

A 64-bit word is read in two accesses, which can see different contents.
Read the high half, the low half and the high half again, and repeat if the
two high halves differ.

Bits that no field names read 0 and ignore writes.

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5041_0300 + C
     - Identification: 7:0 C, 15:8 revision, 31:16 0x5041
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``run`` (interval timer), 1 ``trace`` (trace reader)
   * - 0x008
     - ``INTERVAL``
     - RW
     - 0x0000_1000
     - 31:0 interval in prof_clk cycles; values below 16 act as 16
   * - 0x00C
     - ``EPOCH``
     - RO
     - 0
     - 8:0 current epoch, 16 drain in progress
   * - 0x010
     - ``SKIPPED``
     - RO
     - 0
     - Intervals that ended during a drain
   * - 0x014
     - ``TRACE_SKIPPED``
     - RO
     - 0
     - Whole snapshots that the trace reader skipped
   * - 0x018
     - ``TRACE_TRUNCATED``
     - RO
     - 0
     - Partly sent snapshots that were overwritten
   * - 0x01C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 3:0 slice overflow (level, read-only), 4 interval skipped, 5 trace
       snapshot lost, 6 snapshot completed
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Enables for the bits of ``IRQ_STATUS``
   * - 0x024
     - ``SNAP_COUNT``
     - RO
     - 0
     - Snapshots completed since reset
   * - 0x028
     - ``DRAIN_TIMEOUT``
     - RW
     - 0x0000_0400
     - 31:0 prof_clk cycles that the top waits for the slices; values below
       128 act as 128, which covers a full drain of 4 x 20 records and the
       capture latency
   * - 0x030
     - ``HIST_CTRL``
     - RW
     - 0
     - 0 ``enable``, 1 ``clear`` (write 1, reads 1 while clearing), 11:8
       ``shift`` (0 to 9)
   * - 0x100 + 4k
     - ``SNAP_STATUS[k]``
     - RO
     - 0
     - Slot k: 8:0 epoch, 15:12 missing mask, 31 valid

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered.

The revision in ``ID`` bits 15:8 tells software which release it runs on
and which registers exist, and reads 0x03 in release 2.0. Bit 6 of
``IRQ_STATUS`` and ``IRQ_ENABLE`` exists from revision 0x02 on, so software
that uses it should check for a revision of 0x02 or higher.

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - Release
     - What software may infer
   * - 0x01
     - 1.1
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` hold bits 5:0. Bit 6 of both reads 0
       and ignores writes.
   * - 0x02
     - 1.2
     - Bit 6 (snapshot completed) of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is
       present. It was added to release 1.1's layout by a metal-layer ECO.
   * - 0x03
     - 2.0
     - Bit 6 is built in the base layers. No register differs from revision
       0x02. A ``CTRL`` write discards the events in its counter's pipeline
       (Counting), and the sampler follows the rules on ``SAMPLER`` writes,
       resets and stopped clocks given in Latency sampler.

Bits 4 to 6 of ``IRQ_STATUS`` are sticky. Each is set on its event and
cleared by a write with a 1 in its position; a write with a 0 leaves it
alone. Bit 6 is set by the prof_clk edge that ends a drain, the same edge
that writes the snapshot's ``SNAP_STATUS`` entry and increments
``SNAP_COUNT``, whether or not a slice was marked missing in it. A read of
``IRQ_STATUS`` and a read of ``SNAP_COUNT`` therefore never disagree about
a completed snapshot. If a clearing write and an event meet on the same
edge, the bit stays set, so no event is lost. A drain that ends while bit 6
is already set leaves it set, and ``SNAP_COUNT`` tells how many snapshots
completed.

``irq`` is registered one prof_clk cycle behind ``IRQ_STATUS``. After the
edge that sets an enabled bit, ``irq`` rises on the next prof_clk edge. It
falls on the edge after the one that clears the bit or its enable, when no
other enabled bit is set.

.. list-table:: Interrupt bits in each reset
   :header-rows: 1

   * - Reset
     - ``IRQ_STATUS`` bits 4 to 6 and ``IRQ_ENABLE``
     - ``irq``
   * - ``prof_rst_n``
     - Cleared
     - 0
   * - ``ev_rst{q}_n``
     - Kept
     - Follows the bits, with bit q of ``IRQ_STATUS`` at 0 while slice q is
       in reset
   * - ``ahb_resetn``
     - Kept
     - Follows the bits

A drain that has started when ``ev_rst{q}_n`` is asserted still completes,
with slice q marked missing, and so still sets bit 6. After ``prof_rst_n``
the first access, like every access, is answered once the release has
reached hclk; it reads ``IRQ_STATUS`` and ``IRQ_ENABLE`` as 0.

Bits that no field names read 0 and ignore writes.

.. list-table:: Slice registers (word address within the slice's window)
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 8c + 0
     - ``CTRL[c]``
     - RW
     - 0
     - 0 ``enable``, 1 ``clear`` (write 1 clears the value, reads 0), 15:8
       ``select``, 23:16 ``match``, 31:24 ``mask``
   * - 8c + 1
     - ``THRESH_LO[c]``
     - RW
     - 0
     - Threshold bits 31:0
   * - 8c + 2
     - ``THRESH_HI[c]``
     - RW
     - 0
     - Threshold bits 47:32 in 15:0
   * - 8c + 3
     - ``VALUE_LO[c]``
     - RO
     - 0
     - Live value bits 31:0
   * - 8c + 4
     - ``VALUE_HI[c]``
     - RO
     - 0
     - Live value bits 47:32 in 15:0
   * - 8c + 5
     - ``SHADOW_LO[c]``
     - RO
     - 0
     - Shadow bits 31:0
   * - 8c + 6
     - ``SHADOW_HI[c]``
     - RO
     - 0
     - Shadow bits 47:32 in 15:0
   * - 0xF0
     - ``OVERFLOW``
     - RW1C
     - 0
     - Bit c is the overflow flag of counter c
   * - 0xF1
     - ``SAMPLER``
     - RW
     - 0
     - 0 ``enable``
   * - 0xF2
     - ``DROPS``
     - RO
     - 0
     - Samples lost to a full FIFO, saturating at 2^32 - 1
   * - 0xF3
     - ``ORPHANS``
     - RO
     - 0
     - Returns on tags that were not outstanding, saturating
   * - 0xF4
     - ``INFO``
     - RO
     - C
     - 7:0 number of counters
   * - 0xF5
     - ``LAST_EPOCH``
     - RO
     - 0
     - 8:0 epoch of the last capture

Words 8c + 7, words of counters at or above C, and every other word of the
window read 0 and ignore writes, with an OKAY response. A write to a
read-only slice word is ignored with an OKAY response. Counter c's select
picks event line ``select``, which is line 16g + i for group g =
``select[7:4]`` and position i = ``select[3:0]``.

Every slice register lives in the slice's ev_clk domain. An access crosses
there by a four-phase handshake. At the rated clocks ``cfg_ack`` rises 8 to
10 prof_clk cycles after ``cfg_req`` rises. A write
takes effect on one ev_clk edge. A read of ``VALUE_LO`` and then
``VALUE_HI`` of a counting counter can see two different values. Use the
shadows or the snapshot for a consistent value.

If the slice's ev_clk domain is in reset, an access gets an error at once.
If the ev side does not answer within 64 prof_clk cycles, for example because
ev_clk is stopped, the access ends with an error. A write that ended with an
error may or may not have taken effect. The next access waits until the
handshake has returned to idle, and ends with an error too if that takes
longer than 64 cycles.

The AHB bridge has its own bound. A transfer that the prof_clk side has not
answered in 256 hclk cycles ends with an ERROR response, as does every
transfer while the prof_clk domain is in reset and until the release of
``prof_rst_n`` reaches hclk, 3 to 4 hclk cycles after it rises. After a
timeout, every transfer ends with ERROR at once until the prof_clk side has
answered the expired request. A write to a read-only top register ends
with ERROR, and so does any access to ``SNAP_STATUS[k]`` with k at or above
``SLOTS``. The top's
counters (``SKIPPED``, ``TRACE_SKIPPED``, ``TRACE_TRUNCATED`` and
``SNAP_COUNT``) wrap at 2^32.

Bank access
-----------

Each snapshot bank has one port. In each cycle its user is the writer, else
the trace reader, else an AHB read. An AHB read therefore waits for a cycle
in which neither uses that bank. Since the writer and the reader each move
to the other bank of a pair with every record, the wait is short. An AHB
read returns the word as it stands in the bank in the cycle of the read, so
a read of a slot that is being overwritten returns either the old or the
new record, each whole.
A read is answered in the same way while the timer is stopped, ``CTRL.trace``
is clear and the link is empty, when the AHB read is the only user of the
banks.

Resets
------

Every reset is active low. ``prof_rst_n`` and ``ev_rst{q}_n`` are asserted
asynchronously and can be released at any time. Inside each domain they pass
through a synchronizer that asserts at once and releases on its second
edge, and then through two further register stages, so that both the
assertion and the release reach the logic synchronously. The assertion
reaches the logic 1 to 2 cycles after the port falls, and the release 3 to 4
cycles after it rises. ``ahb_resetn`` is taken directly as a
synchronous reset on ``hclk``. A transfer in the first address phase after
``ahb_resetn`` rises is accepted normally.

A reset of one domain also holds the far end of every crossing it touches.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - What the other domains see while it is held
     - Minimum length
   * - ``prof_rst_n``
     - Top registers, timer, epoch, merge, reader, histogram pipelines, each
       slice's feed, the bridge's prof_clk side, the tick counter, and each
       slice's sampler table and outstanding bits (``DROPS`` and ``ORPHANS``
       are kept)
     - AHB transfers end with ERROR. The slices' ev_clk sides of the epoch,
       tick and handshake crossings and their sample FIFO write sides are
       held, so counting goes on but no capture and no sample is made.
       Issues and returns are ignored, and ``ORPHANS`` does not count.
       ``trace_valid`` and ``irq`` are 0.
     - 40 ns
   * - ``ev_rst{q}_n``
     - Slice q's capture, counters, shadows, flags, configuration and
       sampler, ``DROPS`` and ``ORPHANS`` included
     - Slice q sends no records, so its snapshots are marked missing after
       ``DRAIN_TIMEOUT``. Its registers answer with an error. Its FIFO read
       side is empty and its ``irq`` is 0.
     - 20 ns
   * - ``ahb_resetn``
     - The AHB slave and the bridge's hclk side
     - The bridge's prof_clk side is held, so no access is made.
     - 8 hclk cycles (16 ns)

After an ev_clk reset, a slice takes the epoch it then sees as its previous
one, without a capture, and captures again at the next change. The top's
epoch register is not cleared by an ev_clk reset.

After ``prof_rst_n`` the epoch register is 0, so each slice sees one change
to 0. A slice makes no capture for it, because its capture logic is held in
reset while ``prof_rst_n`` is low and loads the synchronized epoch as its
previous one when released. The top's epoch register is cleared only 8
prof_clk cycles after ``prof_rst_n`` falls, by which time every running
slice's capture logic is held. The minimum length of ``prof_rst_n`` covers
this.

Scan
----

In the mode shift ``test_mode`` is 1 and the clock muxes put ``scan_clk`` on
every functional clock. Every register except the synchronizers' is a scan
register. Each chain shifts on the rising edge of ``scan_clk`` while
``scan_en`` is 1. Chains 0 to 15 run through the slices and 16 to 19 through
the top. Scan registers in ASAP7 have only an inverted output, so a chain
may invert the data that it shifts.
