from model import packets


def test_header_fields():
    word = packets.header(packets.OPCODE_WRITE, 15, packets.TARGET_CHAN_STATE, 0x00AB)
    assert word == 0x1FC000AB
    parsed = packets.parse_header(word)
    assert (parsed.opcode, parsed.count, parsed.target, parsed.reserved, parsed.address) == (1, 15, 3, 0, 0xAB)


def test_long_loads_split_into_packets_of_fifteen():
    bins = [(i, -i) for i in range(512)]
    loads = packets.replica_packets(bins)
    assert len(loads) == 35
    assert all(len(p) <= 16 for p in loads)
    assert packets.parse_header(loads[1][0]).address == 15
    assert loads[0][2] == 0x0001FFFF
    assert packets.parse_header(loads[-1][0]).count == 512 - 34 * 15
    pairs = packets.with_last(loads[0])
    assert [last for _, last in pairs] == [False] * 15 + [True]


def test_field_encoders():
    assert packets.ctrl(run=True, irq_en=True) == 5
    assert packets.frame(16, 100) == 0x00640010
    assert packets.acq_shift(-3, 0, 3) == 0x000300FD
    low, high = packets.slot_map(list(range(16)))
    assert (low, high) == (0x76543210, 0xFEDCBA98)


def test_registers_keep_their_fields_only():
    registers = packets.Registers()
    registers.write(packets.CTRL, 0xFFFFFFFF)
    registers.write(packets.FRAME, 0xFFFFFFFF)
    registers.write(packets.ID, 0)
    registers.write(0x30, 5)
    assert registers.read(packets.CTRL) == 7
    assert registers.frame_len == 255 and registers.sync_offset == 511
    assert registers.read(packets.ID) == 0x4D54524B
    assert registers.read(0x30) == 0
    registers.write(packets.SLOT_MAP_HI, 0x000000C0)
    assert registers.slot_channel(9) == 0xC and registers.slot_channel(8) == 0


def test_track_registers_return_their_fields_only():
    registers = packets.Registers()
    for _, address, value in packets.write_operations(packets.check_packet([0x14000010] + [0xFFFFFFFF] * 4)):
        registers.write(address, value)
    assert [registers.read(0x10 + i) for i in range(4)] == [0x00FFFFFF, 0x0000FFFF, 0xFFFF0FFF, 0x000FFFFF]


def test_bad_packets_are_dropped():
    good = packets.register_write(packets.CTRL, 1)
    assert packets.check_packet(good).error == ""
    assert packets.check_packet([good[0] | 0x30000000, 1]).error == "opcode"
    assert packets.check_packet([good[0] & 0xF0FFFFFF]).error == "count"
    assert packets.check_packet([packets.header(2, 1, 1, 0)]).error == "target"
    assert packets.check_packet([good[0]]).error == "last"
    assert packets.check_packet([good[0], 1, 2]).error == "last"
    assert packets.check_packet(packets.register_read(packets.ID, 3)).error == ""


def test_stream_framing_and_read_response():
    stream = packets.with_last(packets.register_write(1, 2)) + packets.with_last(packets.register_read(0x28, 2))
    found, rest = packets.split_stream(stream)
    assert rest == [] and len(found) == 2
    response = packets.read_response(found[1][0], [0x4D54524B, 0])
    assert response[0] == 0x32000028
    reports = packets.split_reports(packets.with_last(response))
    assert reports[0].kind == packets.REPORT_READ


def test_memory_writes_wrap_to_the_target_size():
    packet = packets.check_packet(packets.channel_state_packets(15, [1, 2], first=15)[0])
    assert packets.write_operations(packet) == [(3, 255, 1), (3, 0, 2)]


def test_port_frames_long_packets_at_sixteen_words():
    long_write = [packets.header(1, 15, 1, 0)] + list(range(19))
    stream = packets.with_last(long_write) + packets.with_last(packets.register_write(packets.CTRL, 1))
    found, rest = packets.input_packets(stream)
    assert rest == [] and len(found) == 2
    assert len(found[0]) == 17 and packets.check_packet(found[0]).error == "length"
    assert packets.check_packet(found[1]).error == ""
    exact = [packets.header(1, 15, 1, 0)] + list(range(15))
    found, _ = packets.input_packets(packets.with_last(exact))
    assert packets.check_packet(found[0]).error == ""


def test_register_addresses_wrap_at_sixteen_bits():
    packet = packets.check_packet([packets.header(1, 2, 0, 0xFFFF), 5, 6])
    assert packets.write_operations(packet) == [(0, 0xFFFF, 5), (0, 0, 6)]
    registers = packets.Registers()
    registers.write(0x0100, 1)
    assert registers.read(packets.CTRL) == 0


def test_report_decoders():
    fields = packets.decode_detection_report([0x25C0FE03, 3000, 4000, 900, 700, 12])
    assert (fields["resync"], fields["seq"], fields["rate_index"], fields["shift"], fields["position"]) == (1, 1, 0, -2, 3)
    assert (fields["peak"], fields["lower"], fields["upper"], fields["period"]) == (3000, 900, 700, 12)
    fields = packets.decode_channel_report([0x15350020, 0xFFFF0000, 5, 0xFFFFFFFF, 7, 0x02000100])
    assert (fields["channel"], fields["pullin"], fields["coasted"], fields["period"]) == (3, 1, 1, 0x20)
    assert (fields["timing"], fields["cycles"], fields["pilots"], fields["amplitude"]) == (-65536, -1, 2, 256)
