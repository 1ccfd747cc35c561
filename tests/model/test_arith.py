from model import arith, tables


def test_round_half_up():
    assert arith.round_shift(3, 1) == 2
    assert arith.round_shift(-3, 1) == -1
    assert arith.round_shift(-5, 2) == -1
    assert arith.round_shift(-6, 2) == -1
    assert arith.round_shift(-7, 2) == -2
    assert arith.round_shift(12, 0) == 12


def test_saturate():
    assert arith.saturate(46340) == 32767
    assert arith.saturate(-40000) == -32768
    assert arith.saturate(-32768) == -32768
    assert arith.saturate(123) == 123


def test_pack_round_trip():
    for i, q in [(0, 0), (-1, 1), (-32768, 32767), (12345, -23456)]:
        word = arith.pack(i, q)
        assert 0 <= word < 1 << 32
        assert arith.unpack(word) == (i, q)
    assert arith.pack(-1, 0) == 0xFFFF0000


def test_phasor_table_matches_tables():
    cos_table, sin_table = arith.phasor_table(16)
    for p in (0, 1, 127, 128, 255, 256, 300, 511, 512, 700, 1023):
        assert (cos_table[p], sin_table[p]) == tables.phasor(p, 16)
    assert (cos_table[128], sin_table[128]) == (23170, 23170)


def test_phasor_index_rounds_to_nearest():
    assert arith.phasor_index(0) == 0
    assert arith.phasor_index((1 << 21) - 1) == 0
    assert arith.phasor_index(1 << 21) == 1
    assert arith.phasor_index(0xFFFFFFFF) == 0
    assert arith.phasor_index(0x80000000) == 512
