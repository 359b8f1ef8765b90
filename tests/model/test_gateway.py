import rmg_model as m


def gateway_with_window(dest=3):
    gateway = m.Gateway()
    gateway.registers.write(0x0200, 0x00100)
    gateway.registers.write(0x0204, 0x001FF)
    gateway.registers.write(0x0208, 0x08000)
    gateway.registers.write(0x020C, 1 | dest << 4)
    gateway.set_link(dest, True)
    return gateway


def test_translation():
    windows = [m.Window(base=0x100, limit=0x1FF, xlate=0x8000, dest=5, enable=True)]
    assert m.lookup(windows, 0x0010_0ABC) == (0, 5, 0x0800_0AB0)
    assert m.lookup(windows, 0x001F_FFF0) == (0, 5, 0x080F_FFF0)
    assert m.lookup(windows, 0x0020_0000) is None
    assert m.lookup(windows, 0x000F_FFF0) is None


def test_translation_wraps():
    windows = [m.Window(base=0x10, limit=0x20, xlate=m.MASK28, dest=0, enable=True)]
    assert m.lookup(windows, 0x11 << 12) == (0, 0, 0)


def test_lowest_window_wins():
    windows = [m.Window() for _ in range(m.WINDOWS)]
    windows[7] = m.Window(base=0, limit=0xFFF, xlate=0, dest=7, enable=True)
    windows[2] = m.Window(base=0x10, limit=0x10, xlate=0x20, dest=2, enable=True)
    windows[1] = m.Window(base=0x10, limit=0x10, xlate=0x30, dest=1, enable=False)
    assert m.lookup(windows, 0x10 << 12)[:2] == (2, 2)
    assert m.lookup(windows, 0x11 << 12)[:2] == (7, 7)


def test_burst_checks():
    assert m.burst_supported(0x00, 3, 4, 0b01)
    assert m.burst_supported(0x30, 0, 4, 0b01)
    assert not m.burst_supported(0x10, 3, 4, 0b01)
    assert not m.burst_supported(0x00, 4, 4, 0b01)
    assert not m.burst_supported(0x00, 0, 3, 0b01)
    assert not m.burst_supported(0x00, 0, 4, 0b10)


def test_write_then_read():
    gateway = gateway_with_window()
    beat = 0x00112233445566778899AABBCCDDEEFF
    assert gateway.write(0x0010_0040, [beat, beat], [0xFFFF, 0x00FF]) == m.OKAY
    resp, beats = gateway.read(0x0010_0040, 1)
    assert resp == m.OKAY
    assert beats == [beat, beat & ((1 << 64) - 1)]
    assert gateway.memories[3][0x0800_0040] == 0xFF


def test_error_codes():
    gateway = gateway_with_window()
    assert gateway.read(0x0030_0000, 3) == (m.DECERR, [0, 0, 0, 0])
    assert gateway.read(0x0010_0000, 255) == (m.SLVERR, [0] * 256)
    assert gateway.write(0x0010_0000, [1], [0xFFFF], burst=0b00) == m.SLVERR
    gateway.set_link(3, False)
    assert gateway.write(0x0010_0000, [1], [0xFFFF]) == m.SLVERR
    assert gateway.read(0x0010_0000, 0) == (m.SLVERR, [0])
    assert gateway.registers.read(0x010C + 16 * 3) == 1


def test_windows_disabled_after_reset():
    gateway = m.Gateway()
    assert gateway.read(0, 0) == (m.DECERR, [0])


def test_ordering_rule():
    # A write is accepted when both handshakes are done, and a read sees it only if that was a cycle before AR
    assert m.ordered_ahead(aw_cycle=10, last_w_cycle=10, ar_cycle=11)
    assert not m.ordered_ahead(aw_cycle=10, last_w_cycle=11, ar_cycle=11)
    assert m.ordered_ahead(aw_cycle=12, last_w_cycle=3, ar_cycle=13)
    assert not m.ordered_ahead(aw_cycle=13, last_w_cycle=3, ar_cycle=13)
