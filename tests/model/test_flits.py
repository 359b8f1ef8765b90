import rmg_model as m


def test_header_fields():
    flit = m.encode_header(m.READ, length=3, entry=21, generation=2, address=0xAB_CDEF_1230)
    assert flit >> 60 == 0x2
    decode = m.decode_header(flit)
    assert decode["length"] == 3
    assert decode["entry"] == 21
    assert decode["generation"] == 2
    assert decode["error"] == 0
    assert decode["address"] == 0xAB_CDEF_1230


def test_header_bit_positions():
    assert m.encode_header(0, entry=1) == 1 << 53
    assert m.encode_header(0, generation=1) == 1 << 51
    assert m.encode_header(0, error=1) == 1 << 50
    assert m.encode_header(0, sequence=0x81) == 0x81 << 40
    assert m.encode_header(m.SYNC_ACK) == 0xA << 60


def test_address_must_be_beat_aligned():
    try:
        m.encode_header(m.READ, address=0x1008)
    except ValueError:
        return
    raise AssertionError("unaligned address accepted")


def test_write_message_layout():
    beats = [0x00112233445566778899AABBCCDDEEFF, (1 << 128) - 1]
    strobes = [0xFFFF, 0x00F0]
    flits = m.write_message(0x40, beats, strobes)
    assert len(flits) == 2 + 2 * 2
    assert flits[0][0] == 1 and all(sop == 0 for sop, _ in flits[1:])
    assert m.decode_header(flits[0][1])["length"] == 1
    assert flits[1][1] == 0x00F0_FFFF
    assert flits[2][1] == 0x8899AABBCCDDEEFF
    assert flits[3][1] == 0x0011223344556677
    # strobe 0x00F0 keeps bytes 4 to 7 of the second beat only
    assert flits[4][1] == 0xFFFF_FFFF_0000_0000
    assert flits[5][1] == 0


def test_write_sizes():
    for beats in range(1, 5):
        flits = m.write_message(0, [0] * beats, [0xFFFF] * beats)
        assert len(flits) == 2 + 2 * beats
        assert m.message_length(flits[0][1]) == len(flits)


def test_read_response_error_has_zero_data():
    flits = m.read_response_message(2, entry=3, generation=1, beats=[5, 6, 7], error=1)
    assert len(flits) == 1 + 2 * 3
    assert all(data == 0 for _, data in flits[1:])
    assert m.decode_header(flits[0][1])["error"] == 1


def test_receiver_assembles_messages():
    receiver = m.Receiver()
    flits = m.with_crc(m.read_response_message(0, entry=1, generation=0, beats=[0x1234]))
    results = [receiver.take(*flit) for flit in flits]
    assert results[:-1] == [None, None]
    assert results[-1] == [flits[0][1], 0x1234, 0]


def test_receiver_discards_to_next_sop_after_bad_crc():
    receiver = m.Receiver()
    response = m.with_crc(m.read_response_message(0, entry=1, generation=0, beats=[7]))
    sop, data, crc = response[1]
    assert receiver.take(*response[0]) is None
    assert receiver.take(sop, data, crc ^ 1) is None
    assert receiver.take(*response[2]) is None
    assert receiver.crc_errors == 1
    ack = m.with_crc(m.control_message(m.INIT_ACK, 5))[0]
    assert receiver.take(*ack) == [ack[1]]


def test_receiver_starts_discarding():
    receiver = m.Receiver()
    response = m.with_crc(m.read_response_message(0, entry=1, generation=0, beats=[7]))
    assert receiver.take(*response[1]) is None
    assert receiver.take(*response[2]) is None
    assert receiver.crc_errors == 0
