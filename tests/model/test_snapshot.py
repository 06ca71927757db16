# Snapshot engine and trace reader tests

from paros_model import pack_record, record_location, unpack_record
from snapshot_model import IRQ_SNAPSHOT, SnapshotSystem, SnapshotTop


def run_system(system, cycles, trace_ready=lambda now: True):
    advances = []
    for _ in range(cycles):
        epoch = system.top.epoch
        system.cycle(trace_ready(system.now))
        if system.top.epoch != epoch:
            advances.append(system.now)
    return advances


def test_short_interval_skips_during_drain():
    # 48 records need about 58 cycles, so three of every four 16-cycle intervals end in a drain
    system = SnapshotSystem(counters=12, interval=16, capture_delay=10)
    system.top.run = True
    advances = run_system(system, 320)
    assert advances == [16, 80, 144, 208, 272]
    assert system.top.skipped == 15
    assert system.top.snap_count == 4
    assert [(snapshot.epoch, snapshot.missing) for snapshot in system.top.completed] == [(1, 0), (2, 0), (3, 0), (4, 0)]


def test_interval_below_minimum_acts_as_16():
    system = SnapshotSystem(counters=12, interval=3, capture_delay=10)
    system.top.run = True
    assert run_system(system, 100) == [16, 80]


def test_dead_slice_is_missing_after_timeout():
    system = SnapshotSystem(counters=16, interval=200, drain_timeout=100, capture_delay=10)
    system.feeds[2].alive = False
    system.top.run = True
    run_system(system, 400)
    first = system.top.completed[0]
    assert first.missing == 0b0100
    assert system.top.status[0].pack() == 1 | 0b0100 << 12 | 1 << 31
    assert system.top.skipped == 0


def test_drain_ends_on_timeout_cycle():
    top = SnapshotTop(counters=16, interval=16, drain_timeout=200)
    top.run = True
    for _ in range(16):
        top.cycle()
    assert top.draining
    for _ in range(199):
        top.cycle()
    assert top.draining
    top.cycle()
    assert not top.draining and top.completed[0].missing == 0b1111


def test_timeout_below_minimum_acts_as_128():
    top = SnapshotTop(counters=16, interval=16, drain_timeout=10)
    top.run = True
    for _ in range(16 + 127):
        top.cycle()
    assert top.draining
    top.cycle()
    assert not top.draining


def test_snapshot_bit_sets_with_snap_count():
    # Every drain times out with no records, so completions come one interval apart
    top = SnapshotTop(counters=16, interval=300, drain_timeout=128)
    top.run = True
    changes = []
    for now in range(1000):
        count = top.snap_count
        top.cycle(irq_clear=IRQ_SNAPSHOT if now % 100 == 0 else 0)
        if top.snap_count != count:
            changes.append(now)
            assert top.irq_status & IRQ_SNAPSHOT and top.completed[-1].missing == 0b1111
        elif now % 100 == 0:
            assert not top.irq_status & IRQ_SNAPSHOT
    assert changes == [427, 727]


def test_snapshot_bit_clear_meets_completion():
    # The completion falls on cycle 427, as above
    for offset, kept in [(-1, True), (0, True), (1, False)]:
        top = SnapshotTop(counters=16, interval=300, drain_timeout=128)
        top.run = True
        for now in range(430):
            top.cycle(irq_clear=IRQ_SNAPSHOT if now == 427 + offset else 0)
        assert top.snap_count == 1
        assert bool(top.irq_status & IRQ_SNAPSHOT) == kept


def test_record_beyond_slice_count_is_discarded():
    top = SnapshotTop(counters=12, interval=16, drain_timeout=200)
    top.run = True
    for _ in range(16):
        top.cycle()
    for counter in range(12):
        top.cycle(pack_record(1, 0, counter, 100 + counter))
    top.cycle(pack_record(1, 0, 0, 999))
    assert top.discarded == 1
    assert top.banks[0][0] == pack_record(1, 0, 0, 100)
    assert top.draining


def test_reader_waits_for_bank_that_writer_uses():
    top = SnapshotTop(counters=16, interval=100, drain_timeout=1000)
    top.run = True
    top.set_trace(True)
    for _ in range(100):
        top.cycle()
    for slice_number in range(4):
        for counter in range(16):
            top.cycle(pack_record(1, slice_number, counter, counter))
    while top.epoch == 1:
        top.cycle()

    # The reader wants bank 1 next, and the writer takes bank 1 in the same cycle
    assert top.reader[0].locations[top.reader[0].position] == (1, 0)
    assert top.cycle(pack_record(2, 0, 1, 7), trace_ready=True) == pack_record(1, 0, 0, 0)
    assert top.link is None
    top.cycle()
    assert top.link == pack_record(1, 0, 1, 1)


def test_late_and_stray_records_are_discarded():
    top = SnapshotTop(counters=16, interval=1000, drain_timeout=128)
    top.run = True
    top.cycle(pack_record(0, 1, 0, 5))
    for _ in range(999):
        top.cycle()
    top.cycle(pack_record(0, 1, 0, 5))
    top.cycle(pack_record(1, 1, 0, 7))
    for _ in range(134):
        top.cycle()
    top.cycle(pack_record(1, 1, 1, 9))
    bank, address = record_location(1, 1, 0, 16)
    assert top.discarded == 3
    assert top.banks[bank][address] == 0
    assert top.banks[2][0] == pack_record(1, 1, 0, 7)


def test_trace_sends_whole_snapshots_in_order():
    system = SnapshotSystem(counters=12, interval=80, capture_delay=10)
    system.top.run = True
    system.top.set_trace(True)
    run_system(system, 440)
    records = [unpack_record(word) for word in system.trace_records]
    assert len(records) == 4 * 48
    order = [(record.epoch, record.slice_number, record.counter) for record in records]
    assert order == [(epoch, slice_number, counter) for epoch in range(1, 5)
                     for slice_number in range(4) for counter in range(12)]


def test_trace_leaves_out_missing_slice():
    system = SnapshotSystem(counters=12, interval=200, drain_timeout=100, capture_delay=10)
    system.feeds[1].alive = False
    system.top.run = True
    system.top.set_trace(True)
    run_system(system, 600)
    records = [unpack_record(word) for word in system.trace_records]
    assert len(records) == 2 * 36
    assert all(record.slice_number != 1 for record in records)


def test_stalled_trace_truncates_then_skips():
    # 32 slots, so snapshot 32 overwrites the one whose first record waits on the link
    system = SnapshotSystem(counters=16, interval=80, capture_delay=10)
    system.top.run = True
    system.top.set_trace(True)
    run_system(system, 80 * 41, trace_ready=lambda now: False)
    assert system.top.started == 41
    assert system.top.trace_truncated == 1
    assert system.top.trace_skipped == 30
    assert system.top.irq_status & 1 << 5

    # The waiting record goes out as it stood, then the newest snapshot completed at the overwrite
    run_system(system, 200)
    records = [unpack_record(word) for word in system.trace_records]
    assert (records[0].epoch, records[0].slice_number, records[0].counter) == (1, 0, 0)
    assert [(record.epoch, record.slice_number, record.counter) for record in records[1:65]] == \
        [(32, slice_number, counter) for slice_number in range(4) for counter in range(16)]


def test_trace_starts_with_next_snapshot_to_complete():
    # Snapshot epochs complete near cycles 137, 217 and 297
    system = SnapshotSystem(counters=12, interval=80, capture_delay=10)
    system.top.run = True
    run_system(system, 140)
    system.top.set_trace(True)
    run_system(system, 220)
    assert sorted({unpack_record(word).epoch for word in system.trace_records}) == [2, 3]


def test_trace_set_during_drain_takes_that_snapshot():
    system = SnapshotSystem(counters=12, interval=80, capture_delay=10)
    system.top.run = True
    run_system(system, 170)
    assert system.top.draining
    system.top.set_trace(True)
    run_system(system, 190)
    assert sorted({unpack_record(word).epoch for word in system.trace_records}) == [2, 3]


def test_half_rate_trace_counts_every_snapshot_once():
    # The reader sends 0.5 records per cycle against 0.8 written, so it falls a whole bank ring behind
    system = SnapshotSystem(counters=16, interval=80, capture_delay=10)
    system.top.run = True
    system.top.set_trace(True)
    run_system(system, 80 * 150, trace_ready=lambda now: now % 2 == 0)
    system.top.run = False
    run_system(system, 3000)
    assert system.top.trace_truncated + system.top.trace_skipped > 0

    # Split the stream into runs of one epoch
    runs = []
    for word in system.trace_records:
        record = unpack_record(word)
        if not runs or runs[-1][0].epoch != record.epoch:
            runs.append([])
        runs[-1].append(record)
    whole = [(slice_number, counter) for slice_number in range(4) for counter in range(16)]
    complete = [run for run in runs if [(r.slice_number, r.counter) for r in run] == whole]
    partial = [run for run in runs if len(run) < len(whole)]
    assert len(complete) + len(partial) == len(runs)
    assert len(partial) == system.top.trace_truncated
    assert len(runs) + system.top.trace_skipped == len(system.top.completed)
