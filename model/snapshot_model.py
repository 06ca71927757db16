# Snapshot engine and trace reader model

from collections import deque
from dataclasses import dataclass, field

from paros_model import (BANK_WORDS, BANKS, EPOCH_MODULUS, SLICES, bank_slots, pack_record,
                         record_location, unpack_record, wrapping_increment)

MIN_INTERVAL = 16
MIN_DRAIN_TIMEOUT = 128
IRQ_SKIPPED = 1 << 4
IRQ_TRACE_LOST = 1 << 5
IRQ_SNAPSHOT = 1 << 6
IRQ_STICKY = IRQ_SKIPPED | IRQ_TRACE_LOST | IRQ_SNAPSHOT


@dataclass
class SnapStatus:
    epoch: int = 0
    missing: int = 0
    valid: bool = False

    def pack(self):
        return self.epoch | self.missing << 12 | int(self.valid) << 31


@dataclass
class Snapshot:
    index: int
    epoch: int
    slot: int
    missing: int = 0


@dataclass
class TraceEntry:
    snapshot: int
    locations: list
    position: int = 0


class SnapshotTop:
    """Interval timer, drain, banks and trace reader of the top, one prof_clk cycle per call."""

    def __init__(self, counters=16, interval=0x1000, drain_timeout=0x400):
        self.counters = counters
        self.slots = bank_slots(counters)
        self.interval = interval
        self.drain_timeout = drain_timeout
        self.run = False
        self.trace = False

        # Timer and drain
        self.timer = 0
        self.epoch = 0
        self.started = 0
        self.draining = False
        self.drain_age = 0
        self.delivered = [0] * SLICES
        self.current = None

        # Status registers
        self.skipped = 0
        self.snap_count = 0
        self.trace_skipped = 0
        self.trace_truncated = 0
        self.irq_status = 0
        self.status = [SnapStatus() for _ in range(self.slots)]
        self.completed = []
        self.discarded = 0

        # Banks and trace reader
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.link = None
        self.reader = deque()

    def set_trace(self, enable):
        # Forget queued snapshots, so that the reader starts with the next one to complete
        if enable != self.trace:
            self.reader.clear()
        self.trace = enable

    @property
    def epoch_register(self):
        return self.epoch | int(self.draining) << 16

    def cycle(self, record=None, trace_ready=False, irq_clear=0):
        """Take at most one record from the merge. Return the record sent on the trace link, or None."""
        # Clear the sticky bits written with 1 before this cycle's events, which win over the clear
        self.irq_status &= ~(irq_clear & IRQ_STICKY)

        sent = None
        if self.link is not None and trace_ready:
            sent = self.link
            self.link = None

        # Advance the interval timer
        interval_end = False
        if self.run:
            self.timer += 1
            if self.timer >= max(self.interval, MIN_INTERVAL):
                self.timer = 0
                interval_end = True
        else:
            self.timer = 0

        # Take the record and end the drain
        written_bank = None
        drain_in_progress = self.draining
        if record is not None:
            written_bank = self._write(record)
        if self.draining:
            self.drain_age += 1
            everyone = all(count == self.counters for count in self.delivered)
            if everyone or self.drain_age >= max(self.drain_timeout, MIN_DRAIN_TIMEOUT):
                self._end_drain()

        # An interval that ends in the cycle of the drain's last record still counts as skipped.
        if interval_end:
            if drain_in_progress:
                self.skipped = wrapping_increment(self.skipped)
                self.irq_status |= IRQ_SKIPPED
            else:
                self._start_drain()

        # Load the trace link from a bank that the writer leaves free
        if self.trace and self.link is None:
            self._load(written_bank)
        return sent

    def _write(self, record):
        fields = unpack_record(record)
        if not self.draining or fields.epoch != self.epoch:
            self.discarded += 1
            return None
        if fields.counter >= self.counters or self.delivered[fields.slice_number] >= self.counters:
            self.discarded += 1
            return None
        bank, address = record_location(fields.slice_number, fields.counter, self.current.slot, self.counters)
        self.banks[bank][address] = record
        self.delivered[fields.slice_number] += 1
        return bank

    def _start_drain(self):
        index = self.started
        self.started += 1
        self.epoch = (self.epoch + 1) % EPOCH_MODULUS
        self.current = Snapshot(index=index, epoch=self.epoch, slot=index % self.slots)
        self.draining = True
        self.drain_age = 0
        self.delivered = [0] * SLICES

        # End the reader's snapshot if this drain overwrites its slot
        if self.reader and self.reader[0].snapshot == index - self.slots:
            if self.reader[0].position > 0:
                self.trace_truncated = wrapping_increment(self.trace_truncated)
            else:
                self.trace_skipped = wrapping_increment(self.trace_skipped)
            self.irq_status |= IRQ_TRACE_LOST
            self.reader.popleft()

            # Resume at the newest completed snapshot, which stays stored longest
            while len(self.reader) > 1:
                self.trace_skipped = wrapping_increment(self.trace_skipped)
                self.reader.popleft()

    def _end_drain(self):
        snapshot = self.current
        snapshot.missing = sum(int(count < self.counters) << index
                               for index, count in enumerate(self.delivered))
        self.status[snapshot.slot] = SnapStatus(snapshot.epoch, snapshot.missing, True)
        self.snap_count = wrapping_increment(self.snap_count)
        self.irq_status |= IRQ_SNAPSHOT
        self.completed.append(snapshot)
        self.draining = False

        # Queue the records of present slices for the trace reader
        if self.trace:
            locations = [record_location(slice_number, counter, snapshot.slot, self.counters)
                         for slice_number in range(SLICES) if not snapshot.missing >> slice_number & 1
                         for counter in range(self.counters)]
            self.reader.append(TraceEntry(snapshot.index, locations))

    def _load(self, written_bank):
        while self.reader and self.reader[0].position == len(self.reader[0].locations):
            self.reader.popleft()
        if not self.reader:
            return
        entry = self.reader[0]
        bank, address = entry.locations[entry.position]
        if bank == written_bank:
            return
        self.link = self.banks[bank][address]
        entry.position += 1
        if entry.position == len(entry.locations):
            self.reader.popleft()


# Slice feeds and the record merge

def default_value(epoch, slice_number, counter):
    return (epoch << 16 | slice_number << 8 | counter) * 0x1_0001


@dataclass
class SliceFeed:
    """Records of one slice, sent with slice bits 54:53 at 0 after a fixed capture delay."""
    counters: int = 16
    capture_delay: int = 12
    alive: bool = True
    value: object = default_value
    number: int = 0
    seen_epoch: int = 0
    captures: deque = field(default_factory=deque)
    queue: deque = field(default_factory=deque)

    def observe(self, now, epoch):
        if not self.alive:
            self.captures.clear()
            self.queue.clear()
            self.seen_epoch = epoch
            return
        if epoch != self.seen_epoch:
            self.seen_epoch = epoch
            self.captures.append((now + self.capture_delay, epoch))
        while self.captures and self.captures[0][0] <= now:
            _, captured = self.captures.popleft()
            self.queue = deque(pack_record(captured, 0, counter, self.value(captured, self.number, counter))
                               for counter in range(self.counters))


class SnapshotSystem:
    """The top with four slice feeds behind a round-robin merge."""

    def __init__(self, counters=16, interval=0x1000, drain_timeout=0x400, capture_delay=12):
        self.top = SnapshotTop(counters, interval, drain_timeout)
        self.feeds = [SliceFeed(counters, capture_delay, number=index) for index in range(SLICES)]
        self.last_granted = SLICES - 1
        self.now = 0
        self.trace_records = []

    def cycle(self, trace_ready=False):
        for feed in self.feeds:
            feed.observe(self.now, self.top.epoch)

        # Grant the next slice with a record, round-robin
        record = None
        for step in range(1, SLICES + 1):
            candidate = (self.last_granted + step) % SLICES
            if self.feeds[candidate].queue:
                record = self.feeds[candidate].queue.popleft() | candidate << 53
                self.last_granted = candidate
                break

        sent = self.top.cycle(record, trace_ready)
        if sent is not None:
            self.trace_records.append(sent)
        self.now += 1
        return sent

    def run(self, cycles, trace_ready=lambda now: True):
        for _ in range(cycles):
            self.cycle(trace_ready(self.now))
