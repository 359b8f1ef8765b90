import rmg_model as m


def up_tracker(depth=2):
    tracker = m.Tracker(depth)
    sequence = tracker.link_down()
    assert tracker.init_ack(sequence)
    return tracker


def test_issue_order_and_data():
    tracker = up_tracker()
    first = tracker.issue_read(tag=10)
    second = tracker.issue_read(tag=11)
    assert tracker.response(*second, data=0xB) == "complete"
    assert tracker.forward() == []
    assert tracker.response(*first, data=0xA) == "complete"
    assert tracker.forward() == [(10, "data", 0xA), (11, "data", 0xB)]


def test_late_response_after_timeout_is_dropped():
    tracker = up_tracker()
    entry, generation = tracker.issue_read(tag=1)
    tracker.timeout(entry)
    assert tracker.forward() == [(1, "error", None)]
    assert tracker.held(entry)
    assert tracker.free_entry() != entry
    assert tracker.response(entry, generation, data=5) == "late"
    assert tracker.free_entry() == entry


def test_response_wins_over_timeout_in_same_cycle():
    tracker = up_tracker()
    entry, generation = tracker.issue_read(tag=1)
    assert tracker.response(entry, generation, data=5) == "complete"
    tracker.timeout(entry)
    assert tracker.forward() == [(1, "data", 5)]


def test_sync_frees_held_entries_only():
    tracker = up_tracker()
    first = tracker.issue_read(tag=1)
    tracker.timeout(first[0])
    tracker.forward()
    sequence = tracker.send_sync()
    second = tracker.issue_read(tag=2)
    tracker.timeout(second[0])
    tracker.forward()
    assert not tracker.sync_ack(sequence + 1)
    assert tracker.sync_ack(sequence)
    assert not tracker.held(first[0])
    assert tracker.held(second[0])


def test_stale_generation_and_link_state():
    tracker = up_tracker()
    entry, generation = tracker.issue_read(tag=1)
    assert tracker.response(entry, (generation + 1) & 3, data=0) == "stale"
    tracker.link_down()
    assert tracker.response(entry, generation, data=0) == "stale"
    assert tracker.stale == 2


def test_link_down_completes_in_order_with_error():
    tracker = up_tracker()
    first = tracker.issue_read(tag=1)
    second = tracker.issue_read(tag=2)
    assert tracker.response(*second, data=9) == "complete"
    sequence = tracker.link_down()
    assert tracker.forward() == [(1, "error", None), (2, "data", 9)]
    assert not tracker.init_ack(sequence - 1)
    assert tracker.init_ack(sequence)


def test_reads_while_down_complete_with_error():
    tracker = m.Tracker(2)
    assert tracker.issue_read(tag=4) is None
    assert tracker.forward() == [(4, "error", None)]


def test_all_held():
    tracker = up_tracker()
    for tag in range(2):
        entry, _ = tracker.issue_read(tag)
        tracker.timeout(entry)
    tracker.forward()
    assert tracker.all_held()
    tracker.link_down()
    assert not tracker.all_held()
    assert tracker.free_entry() is not None
