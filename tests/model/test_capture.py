from model import capture


def test_channel_window_holds_the_useful_samples():
    window = capture.channel_window(3, 0)
    assert (window[0], window[-1]) == (3 * 288 + 32, 3 * 288 + 287)
    window = capture.channel_window(3, 287)
    assert window[0] == 4 * 288 + 31 and window[-1] == 4 * 288 + 286
    assert len(window) == 256


def test_sync_window_follows_the_frame():
    window = capture.sync_window(2, 5, 32)
    assert window[0] == 2 * 5 * 288 + 32 and len(window) == 256


def test_slot_addresses_split_between_buffers():
    assert capture.slot_address(0, 0) == (0, 0)
    assert capture.slot_address(2, 127) == (0, 383)
    assert capture.slot_address(3, 128) == (1, 384)
    assert capture.slot_address(3, 255) == (1, 511)


def test_time_base_keeps_an_expected_mark_and_restarts_on_another():
    base = capture.TimeBase(5)
    assert not base.sample(False) and not base.locked
    assert not base.sample(True)
    assert base.locked and base.count == 0
    for _ in range(5 * 288 - 1):
        base.sample(False)
    assert not base.sample(True)
    assert base.count == 5 * 288 and base.period == 5 and base.symbol == 0
    for _ in range(100):
        base.sample(False)
    assert base.sample(True)
    assert base.count == 0 and base.period == 0


def test_slot_pool_takes_the_lowest_free_slot():
    pool = capture.SlotPool()
    assert [pool.take() for _ in range(4)] == [0, 1, 2, 3]
    assert pool.take() == -1 and pool.drops == 1
    pool.release(2)
    pool.release(0)
    assert pool.take() == 0


def test_overlap_example_of_the_capture_section():
    windows = [(capture.channel_window(9, 287), 1), (capture.channel_window(10, 0), 2),
               (capture.sync_window(2, 5, 40), 3)]
    assert [(w[0], w[-1]) for w, _ in windows] == [(2911, 3166), (2912, 3167), (2920, 3175)]
    assert [capture.slot_address(slot, 2950 - w[0]) for w, slot in windows] == [(0, 167), (0, 294), (0, 414)]
