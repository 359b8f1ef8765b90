import rmg_model as m


def reference_crc(bits):
    # Long division of the message (first 16 bits inverted for the initial value) times x^16
    augmented = list(bits)
    for position in range(16):
        augmented[position] ^= 1
    value = int("".join(str(bit) for bit in augmented), 2) << 16
    divisor = 0x11021
    for shift in range(value.bit_length() - 17, -1, -1):
        if value >> (shift + 16) & 1:
            value ^= divisor << shift
    return value


def byte_bits(text):
    return [(byte >> position) & 1 for byte in text for position in range(7, -1, -1)]


def test_standard_check_value():
    # CRC-16 with polynomial 0x1021, initial 0xFFFF, no reflection and no final XOR
    assert m.crc16_bits(byte_bits(b"123456789")) == 0x29B1


def table_crc(sop, data):
    # One bit for sop, then the usual byte table over the eight data bytes, most significant first
    crc = m.crc16_bits([sop])
    table = []
    for index in range(256):
        value = index << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) if value & 0x8000 else value << 1
            value &= 0xFFFF
        table.append(value)
    for byte in data.to_bytes(8, "big"):
        crc = ((crc << 8) & 0xFFFF) ^ table[((crc >> 8) ^ byte) & 0xFF]
    return crc


# Values agreed by the bit loop, long division and the byte table
KNOWN_FLITS = [
    (1, 0x0000000000000000, 0x895F),
    (0, 0x0000000000000000, 0x627C),
    (0, 0xFFFFFFFFFFFFFFFF, 0xC49D),
    (1, 0x3000000000000000, 0xCF83),
    (1, 0x0123456789ABCDEF, 0x200A),
]


def test_known_flit_values():
    for sop, data, crc in KNOWN_FLITS:
        assert m.flit_crc(sop, data) == crc
        assert table_crc(sop, data) == crc
        assert reference_crc(m.flit_bits(sop, data)) == crc


def test_matches_long_division():
    values = [0, 1, m.MASK64, 0x0123456789ABCDEF, 0x8000000000000000, 0xFEDCBA9876543210]
    for sop in (0, 1):
        for data in values:
            assert m.flit_crc(sop, data) == reference_crc(m.flit_bits(sop, data))


def test_sop_is_covered():
    assert m.flit_crc(0, 0x1234) != m.flit_crc(1, 0x1234)


def test_residue_is_zero():
    bits = m.flit_bits(1, 0x0123456789ABCDEF)
    crc = m.crc16_bits(bits)
    crc_bits = [(crc >> position) & 1 for position in range(15, -1, -1)]
    assert m.crc16_bits(bits + crc_bits) == 0


def test_single_bit_errors_detected():
    sop, data = 1, 0x0123456789ABCDEF
    good = m.flit_crc(sop, data)
    assert m.flit_crc(sop ^ 1, data) != good
    for position in range(64):
        assert m.flit_crc(sop, data ^ (1 << position)) != good
