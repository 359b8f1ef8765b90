"""Transaction-level reference model of the Iwerne-RMG gateway."""

OKAY = 0b00
SLVERR = 0b10
DECERR = 0b11

BEAT_BYTES = 16
LINE_BYTES = 64
DESTINATIONS = 8
WINDOWS = 16
SEMAPHORES = 32
TAGS = 64

ID_VALUE = 0x524D4701
TIMEOUT_RESET = 0x0040

# Flit kinds
WRITE = 0x1
READ = 0x2
INIT = 0x3
SYNC = 0x4
READ_RSP = 0x8
INIT_ACK = 0x9
SYNC_ACK = 0xA

MASK64 = (1 << 64) - 1
MASK28 = (1 << 28) - 1


# CRC-16

CRC_POLYNOMIAL = 0x1021
CRC_INITIAL = 0xFFFF


def crc16_bits(bits, crc=CRC_INITIAL):
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ (bit & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def flit_bits(sop, data):
    return [sop & 1] + [(data >> position) & 1 for position in range(63, -1, -1)]


def flit_crc(sop, data):
    return crc16_bits(flit_bits(sop, data))


# Flit formats

def encode_header(kind, length=0, entry=0, generation=0, error=0, sequence=0, address=0):
    if address & 0xF:
        raise ValueError("remote address bits 3:0 must be zero")
    return ((kind & 0xF) << 60
            | (length & 0x3) << 58
            | (entry & 0x1F) << 53
            | (generation & 0x3) << 51
            | (error & 0x1) << 50
            | (sequence & 0xFF) << 40
            | (address & ((1 << 40) - 1)))


def decode_header(flit):
    return {
        "kind": (flit >> 60) & 0xF,
        "length": (flit >> 58) & 0x3,
        "entry": (flit >> 53) & 0x1F,
        "generation": (flit >> 51) & 0x3,
        "error": (flit >> 50) & 0x1,
        "sequence": (flit >> 40) & 0xFF,
        "address": flit & ((1 << 40) - 1),
    }


def strobe_flit(strobes):
    flit = 0
    for beat, strobe in enumerate(strobes):
        flit |= (strobe & 0xFFFF) << (16 * beat)
    return flit


def masked_beat(data, strobe):
    result = 0
    for byte in range(BEAT_BYTES):
        if (strobe >> byte) & 1:
            result |= data & (0xFF << (8 * byte))
    return result


def beat_flits(data):
    return [data & MASK64, (data >> 64) & MASK64]


def write_message(address, beats, strobes):
    """Flits of a WRITE as (sop, data) pairs: header, strobe flit, then low and high half of each beat."""
    header = encode_header(WRITE, length=len(beats) - 1, address=address)
    flits = [(1, header), (0, strobe_flit(strobes))]
    for data, strobe in zip(beats, strobes):
        flits += [(0, half) for half in beat_flits(masked_beat(data, strobe))]
    return flits


def read_message(address, length, entry, generation):
    return [(1, encode_header(READ, length=length, entry=entry, generation=generation, address=address))]


def read_response_message(length, entry, generation, beats=None, error=0):
    header = encode_header(READ_RSP, length=length, entry=entry, generation=generation, error=error)
    flits = [(1, header)]
    for beat in range(length + 1):
        data = 0 if error or beats is None else beats[beat]
        flits += [(0, half) for half in beat_flits(data)]
    return flits


def control_message(kind, sequence):
    return [(1, encode_header(kind, sequence=sequence))]


def with_crc(flits):
    return [(sop, data, flit_crc(sop, data)) for sop, data in flits]


class Receiver:
    """Framing of the receive side: a bad CRC drops the flit and everything up to the next good sop."""

    def __init__(self):
        self.discarding = True
        self.message = []
        self.crc_errors = 0

    def flush(self):
        self.discarding = True
        self.message = []

    def take(self, sop, data, crc):
        """Returns a complete message as a list of flit data, or None."""
        if crc != flit_crc(sop, data):
            self.crc_errors += 1
            self.flush()
            return None
        if sop:
            self.discarding = False
            self.message = [data]
        elif self.discarding or not self.message:
            return None
        else:
            self.message.append(data)
        if self.message and len(self.message) == message_length(self.message[0]):
            message = self.message
            self.message = []
            return message
        return None


def message_length(header):
    fields = decode_header(header)
    if fields["kind"] == WRITE:
        return 2 + 2 * (fields["length"] + 1)
    if fields["kind"] == READ_RSP:
        return 1 + 2 * (fields["length"] + 1)
    return 1


# Window table

class Window:
    def __init__(self, base=0, limit=0, xlate=0, dest=0, enable=False):
        self.base = base & MASK28
        self.limit = limit & MASK28
        self.xlate = xlate & MASK28
        self.dest = dest & 0x7
        self.enable = enable


def lookup(windows, address):
    """Lowest enabled window that maps the address, as (index, dest, remote address), or None."""
    page = (address >> 12) & MASK28
    for index, window in enumerate(windows):
        if window.enable and window.base <= page <= window.limit:
            remote_page = (page - window.base + window.xlate) & MASK28
            remote = (remote_page << 12) | (address & 0xFF0)
            return index, window.dest, remote
    return None


def burst_supported(address, length, size, burst):
    return (burst == 0b01 and size == 4 and length <= 3
            and ((address >> 4) & 0x3) + length <= 3)


# Ordering rule (N = 1)

def ordered_ahead(aw_cycle, last_w_cycle, ar_cycle):
    """True when the write must be seen by the read; otherwise the order is free."""
    return max(aw_cycle, last_w_cycle) < ar_cycle


# Link completion rules of one port

class Tracker:
    """Read tracker of one port: issue order, timeouts, held entries, SYNC and link down."""

    def __init__(self, depth=16):
        self.depth = depth
        self.generation = [0] * depth
        self.owner = [None] * depth
        self.awaiting = [False] * depth
        self.result = [None] * depth
        self.marked = [False] * depth
        self.issue = []
        self.link_up = False
        self.sync_sequence = 0
        self.sync_outstanding = False
        self.init_sequence = 0
        self.stale = 0
        self.timeouts = 0

    def free_entry(self):
        for entry in range(self.depth):
            if self.owner[entry] is None and not self.awaiting[entry]:
                return entry
        return None

    def held(self, entry):
        return self.awaiting[entry] and self.result[entry] is not None

    def issue_read(self, tag):
        """Allocates an entry; returns (entry, generation) of the READ to send, or None while the link is down."""
        entry = self.free_entry()
        if entry is None:
            raise RuntimeError("no free tracker entry")
        self.generation[entry] = (self.generation[entry] + 1) & 0x3
        self.owner[entry] = tag
        self.issue.append(entry)
        if not self.link_up:
            self.result[entry] = ("error", None)
            return None
        self.awaiting[entry] = True
        self.result[entry] = None
        return entry, self.generation[entry]

    def response(self, entry, generation, data=None, error=False):
        """Returns "complete", "late" or "stale"."""
        if not self.link_up or not self.awaiting[entry] or self.generation[entry] != generation:
            self.stale += 1
            return "stale"
        self.awaiting[entry] = False
        self.marked[entry] = False
        if self.result[entry] is not None:
            self.stale += 1
            return "late"
        self.result[entry] = ("error", None) if error else ("data", data)
        return "complete"

    def timeout(self, entry):
        if self.awaiting[entry] and self.result[entry] is None:
            self.result[entry] = ("error", None)
            self.timeouts += 1

    def all_held(self):
        return all(self.held(entry) for entry in range(self.depth))

    def send_sync(self):
        """Marks the held entries; returns the SYNC sequence number."""
        self.sync_sequence = (self.sync_sequence + 1) & 0xFF
        self.sync_outstanding = True
        for entry in range(self.depth):
            if self.held(entry):
                self.marked[entry] = True
        return self.sync_sequence

    def sync_ack(self, sequence):
        if not self.link_up or not self.sync_outstanding or sequence != self.sync_sequence:
            return False
        self.sync_outstanding = False
        for entry in range(self.depth):
            if self.marked[entry]:
                self.marked[entry] = False
                self.awaiting[entry] = False
        return True

    def link_down(self):
        """Outstanding reads complete with error, held entries are freed; returns the next INIT number."""
        self.link_up = False
        self.sync_outstanding = False
        for entry in range(self.depth):
            if self.awaiting[entry]:
                if self.result[entry] is None:
                    self.result[entry] = ("error", None)
                self.awaiting[entry] = False
                self.marked[entry] = False
        self.init_sequence = (self.init_sequence + 1) & 0xFF
        return self.init_sequence

    def init_ack(self, sequence):
        if self.link_up or sequence != self.init_sequence:
            return False
        self.link_up = True
        return True

    def forward(self):
        """Forwards completed reads in issue order; returns a list of (tag, kind, data)."""
        completed = []
        while self.issue and self.result[self.issue[0]] is not None:
            entry = self.issue.pop(0)
            kind, data = self.result[entry]
            completed.append((self.owner[entry], kind, data))
            self.owner[entry] = None
            if not self.awaiting[entry]:
                self.result[entry] = None
        return completed


# Registers

class Registers:
    def __init__(self):
        self.timeout = TIMEOUT_RESET
        self.link_up = [False] * DESTINATIONS
        self.crc_errors = [0] * DESTINATIONS
        self.timeouts = [0] * DESTINATIONS
        self.stale = [0] * DESTINATIONS
        self.discards = [0] * DESTINATIONS
        self.windows = [Window() for _ in range(WINDOWS)]
        self.semaphores = [0] * SEMAPHORES

    @staticmethod
    def count(value):
        return min(value, 0xFFFF)

    def read(self, address):
        address &= 0xFFFC
        if address == 0x0000:
            return ID_VALUE
        if address == 0x0004:
            return self.timeout
        if address == 0x0008:
            return sum(1 << port for port in range(DESTINATIONS) if self.link_up[port])
        if 0x0100 <= address < 0x0100 + 16 * DESTINATIONS:
            port, field = divmod(address - 0x0100, 16)
            counters = [self.crc_errors, self.timeouts, self.stale, self.discards]
            return self.count(counters[field // 4][port])
        if 0x0200 <= address < 0x0200 + 16 * WINDOWS:
            index, field = divmod(address - 0x0200, 16)
            window = self.windows[index]
            if field == 12:
                return int(window.enable) | window.dest << 4
            return [window.base, window.limit, window.xlate][field // 4]
        if 0x0400 <= address < 0x0400 + 4 * SEMAPHORES:
            index = (address - 0x0400) // 4
            old = self.semaphores[index]
            self.semaphores[index] = 1
            return old
        return 0

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == 0x0004:
            self.timeout = data & 0xFFFF
        elif 0x0100 <= address < 0x0100 + 16 * DESTINATIONS:
            port, field = divmod(address - 0x0100, 16)
            counters = [self.crc_errors, self.timeouts, self.stale, self.discards]
            counters[field // 4][port] = 0
        elif 0x0200 <= address < 0x0200 + 16 * WINDOWS:
            index, field = divmod(address - 0x0200, 16)
            window = self.windows[index]
            if field == 0:
                window.base = data & MASK28
            elif field == 4:
                window.limit = data & MASK28
            elif field == 8:
                window.xlate = data & MASK28
            else:
                window.enable = bool(data & 1)
                window.dest = (data >> 4) & 0x7
        elif 0x0400 <= address < 0x0400 + 4 * SEMAPHORES:
            self.semaphores[(address - 0x0400) // 4] = data & 1


# Gateway, one transaction at a time in acceptance order

class Gateway:
    def __init__(self):
        self.registers = Registers()
        self.memories = [dict() for _ in range(DESTINATIONS)]

    def set_link(self, dest, up):
        self.registers.link_up[dest] = up

    def route(self, address, length, size, burst):
        """Returns (resp, dest, remote)."""
        if not burst_supported(address, length, size, burst):
            return SLVERR, None, None
        match = lookup(self.registers.windows, address)
        if match is None:
            return DECERR, None, None
        _, dest, remote = match
        if not self.registers.link_up[dest]:
            return SLVERR, dest, None
        return OKAY, dest, remote

    def write(self, address, beats, strobes, size=4, burst=0b01):
        """Returns BRESP. The W beats are always drained."""
        resp, dest, remote = self.route(address, len(beats) - 1, size, burst)
        if resp != OKAY:
            if dest is not None:
                self.registers.discards[dest] += 1
            return resp
        memory = self.memories[dest]
        for beat, (data, strobe) in enumerate(zip(beats, strobes)):
            for byte in range(BEAT_BYTES):
                if (strobe >> byte) & 1:
                    memory[remote + BEAT_BYTES * beat + byte] = (data >> (8 * byte)) & 0xFF
        return resp

    def read(self, address, length, size=4, burst=0b01):
        """Returns (RRESP, beats); an error read has length + 1 beats of zero."""
        resp, dest, remote = self.route(address, length, size, burst)
        if resp != OKAY:
            return resp, [0] * (length + 1)
        memory = self.memories[dest]
        beats = []
        for beat in range(length + 1):
            data = 0
            for byte in range(BEAT_BYTES):
                data |= memory.get(remote + BEAT_BYTES * beat + byte, 0) << (8 * byte)
            beats.append(data)
        return resp, beats

    def link_down(self, dest, queued_records):
        """Discards the records still queued for a destination whose link went down."""
        self.registers.link_up[dest] = False
        self.registers.discards[dest] += queued_records
