import rmg_model as m


def test_reset_values():
    registers = m.Registers()
    assert registers.read(0x0000) == 0x524D4701
    assert registers.read(0x0004) == 0x0040
    assert registers.read(0x0008) == 0
    assert registers.read(0x020C) == 0


def test_unmapped_and_byte_address():
    registers = m.Registers()
    assert registers.read(0x0002) == 0x524D4701
    registers.write(0x0800, 0xFFFFFFFF)
    assert registers.read(0x0800) == 0


def test_timeout_field():
    registers = m.Registers()
    registers.write(0x0004, 0x12345678)
    assert registers.read(0x0004) == 0x5678


def test_window_fields():
    registers = m.Registers()
    registers.write(0x0200 + 16 * 15, 0xF123_4567)
    registers.write(0x020C + 16 * 15, 0xFFFF_FFFF)
    assert registers.read(0x0200 + 16 * 15) == 0x0123_4567
    assert registers.read(0x020C + 16 * 15) == 0x71


def test_semaphore():
    registers = m.Registers()
    assert registers.read(0x0400 + 4 * 31) == 0
    assert registers.read(0x0400 + 4 * 31) == 1
    registers.write(0x0400 + 4 * 31, 2)
    assert registers.read(0x0400 + 4 * 31) == 0
    registers.write(0x0400, 1)
    assert registers.read(0x0400) == 1


def test_counters_saturate_and_clear():
    registers = m.Registers()
    registers.crc_errors[2] = 70000
    assert registers.read(0x0100 + 32) == 0xFFFF
    registers.write(0x0100 + 32, 0)
    assert registers.read(0x0100 + 32) == 0
    registers.link_up[0] = registers.link_up[7] = True
    assert registers.read(0x0008) == 0x81
