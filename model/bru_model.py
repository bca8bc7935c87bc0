# -----------------------------------------------------------------------------
# bru_model.py : BRU reference model and fragment builders
# -----------------------------------------------------------------------------
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Event and counter numbering
# -----------------------------------------------------------------------------
EVENTS = ["FRAG", "DELIVERED", "DROP_FORMAT", "DROP_LENGTH", "DROP_CHECK", "DROP_IDLE",
          "DROP_NOCELL", "DROP_LABEL", "DROP_RING", "ABORT_RESTART", "EXPIRED"]
EVENT = {name: index for index, name in enumerate(EVENTS)}
COUNTER_BASE = 0x100
LABEL_BASE = 0x800
ID_VALUE = 0x42520300
AGE_PERIOD_RESET = 1 << 23

CELLS = 128
CELL_BYTES = 128
RING_ENTRIES = 16
BEAMS = 32

IDLE, LIVE, DISCARD = "IDLE", "LIVE", "DISCARD"
LABEL_BYTES = {0: 6, 1: 3, 2: 0}


# -----------------------------------------------------------------------------
# CRC-32 and label hashes
# -----------------------------------------------------------------------------
def crc32(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
    return crc


def rotl8(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def label_tag(label):
    value = int.from_bytes(bytes(label), "big")
    if len(label) == 6:
        return (value >> 24) ^ (value & 0xFFFFFF)
    return value & 0xFFFFFF


def label_sets(tag):
    low, mid, high = tag & 0xFF, (tag >> 8) & 0xFF, (tag >> 16) & 0xFF
    set0 = low ^ mid ^ high
    set1 = low ^ rotl8(mid, 1) ^ rotl8(high, 2) ^ 0x5A
    return set0, set1


def label_rows(label):
    set0, set1 = label_sets(label_tag(label))
    return set0, 256 + set1


def label_entry(label, beam, klass):
    return (1 << 31) | (beam << 26) | (klass << 24) | label_tag(label)


# -----------------------------------------------------------------------------
# Fragment builders
# -----------------------------------------------------------------------------
@dataclass
class Alpdu:
    """One packet before fragmentation."""
    pdu: bytes
    label: bytes = b""
    label_type: int = 2
    ptype: bytes = b""          # empty when suppressed (T = 1)

    @property
    def suppressed(self):
        return len(self.ptype) == 0

    def head(self):
        return bytes(self.ptype) + bytes(self.label)


def protocol_code(ptype, compressed):
    if len(ptype) == 0:
        return 3
    value = int.from_bytes(ptype, "big")
    if value == (0x0D if compressed else 0x0800):
        return 0
    if value == (0x11 if compressed else 0x86DD):
        return 1
    return 2


def ppdu_header(start, end, length, fragment_id):
    assert 0 <= length < 2048
    return bytes([(start << 7) | (end << 6) | (length >> 5), ((length & 0x1F) << 3) | (fragment_id & 7)])


def full_ppdu(alpdu, length_adjust=0, label_type=None):
    body = alpdu.head() + alpdu.pdu
    kind = alpdu.label_type if label_type is None else label_type
    low = (kind << 1) | int(alpdu.suppressed)
    return ppdu_header(1, 1, len(body) + length_adjust, low) + body


def fragmented(alpdu, fragment_id, sizes, use_crc=True, sequence=0, total_adjust=0, label_type=None,
               corrupt_crc=False):
    """PPDUs of one ALPDU; sizes are the payload bytes of every fragment but the last."""
    body = alpdu.head() + alpdu.pdu
    if use_crc:
        check = crc32(body) ^ (1 if corrupt_crc else 0)
        trailer = check.to_bytes(4, "big")
    else:
        trailer = bytes([sequence & 0xFF])
    whole = body + trailer
    total = len(whole) + total_adjust
    kind = alpdu.label_type if label_type is None else label_type
    pieces, offset = [], 0
    for size in sizes:
        pieces.append(whole[offset:offset + size])
        offset += size
    pieces.append(whole[offset:])
    assert all(len(piece) > 0 for piece in pieces) and len(pieces) >= 2
    frames = []
    for index, piece in enumerate(pieces):
        first, last = index == 0, index == len(pieces) - 1
        header = ppdu_header(int(first), int(last), len(piece), fragment_id)
        if first:
            header += bytes([(int(use_crc) << 7) | (total >> 5), ((total & 0x1F) << 3) | (kind << 1) | int(alpdu.suppressed)])
        frames.append(header + piece)
    return frames


# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------
@dataclass
class Packet:
    pdu: bytes
    beam: int
    klass: int
    proto: int
    cells: int
    source: str = ""

    @property
    def length(self):
        return len(self.pdu)


@dataclass
class Delivery:
    packet: Packet
    number: int

    @property
    def descriptor(self):
        return (self.number << 16) | (self.packet.klass << 14) | (self.packet.proto << 12) | self.packet.length


@dataclass
class Context:
    state: str = IDLE
    total: int = 0
    received: int = 0
    use_crc: bool = True
    head: int = 0
    proto: int = 3
    data: bytearray = field(default_factory=bytearray)
    route: tuple = None
    cells: int = 0
    sequence: int = 0
    sequence_valid: bool = False


class Bru:
    def __init__(self):
        self.table = [0] * 512
        self.reset_core()

    def reset_core(self):
        self.ctrl = 0
        self.age_period = AGE_PERIOD_RESET
        self.counters = [0] * len(EVENTS)
        self.contexts = [Context() for _ in range(512)]
        self.used_cells = 0
        self.queue = []             # completed, not yet taken by egress
        self.rings = [[] for _ in range(BEAMS)]
        self.number = 0
        self.delivered = []         # Delivery, in egress order
        self.log = []

    # configuration
    @property
    def compressed(self):
        return self.ctrl & 1

    def apb_write(self, address, value):
        if address & 3:
            return
        if address == 0x004:
            self.ctrl = value & 0x31F01
        elif address == 0x008:
            self.age_period = value
        elif COUNTER_BASE <= address < COUNTER_BASE + 4 * len(EVENTS):
            self.counters[(address - COUNTER_BASE) // 4] = 0
        elif LABEL_BASE <= address <= 0xFFC:
            self.table[(address - LABEL_BASE) // 4] = value

    def apb_read(self, address):
        if address & 3:
            return 0
        if address == 0x000:
            return ID_VALUE
        if address == 0x004:
            return self.ctrl
        if address == 0x008:
            return self.age_period
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(EVENTS):
            return self.counters[(address - COUNTER_BASE) // 4]
        if LABEL_BASE <= address <= 0xFFC:
            return self.table[(address - LABEL_BASE) // 4]
        return 0

    def count(self, name):
        self.counters[EVENT[name]] = min(self.counters[EVENT[name]] + 1, 0xFFFFFFFF)
        self.log.append(name)

    @property
    def free_cells(self):
        return CELLS - self.used_cells

    # label lookup
    def lookup(self, label_type, label):
        if label_type == 2:
            return (self.ctrl >> 8) & 0x1F, (self.ctrl >> 16) & 3
        tag = label_tag(label)
        for row in label_rows(label):
            entry = self.table[row]
            if entry >> 31 and entry & 0xFFFFFF == tag:
                return (entry >> 26) & 0x1F, (entry >> 24) & 3
        return None

    def head_bytes(self, label_type, suppressed):
        return (0 if suppressed else (1 if self.compressed else 2)) + LABEL_BYTES[label_type]

    def abort(self, context, state):
        self.used_cells -= context.cells
        context.cells = 0
        context.state = state

    # fragments
    def fragment(self, terminal, data):
        data = bytes(data)
        self.count("FRAG")
        if len(data) < 2:
            self.count("DROP_FORMAT")
            return
        start, end = data[0] >> 7, (data[0] >> 6) & 1
        length = ((data[0] & 0x3F) << 5) | (data[1] >> 3)
        low = data[1] & 7
        if start and end:
            return self.full(data, length, low)
        context = self.contexts[(terminal << 3) | low]
        header = 4 if start else 2
        if len(data) != header + length or len(data) < header:
            return self.format_drop(context)
        payload = data[header:]
        if start:
            return self.start(context, data, payload)
        if context.state == IDLE:
            self.count("DROP_IDLE")
            return
        if context.state == DISCARD:
            if end:
                context.state = IDLE
            return
        trailer = 4 if context.use_crc else 1
        context.received += len(payload)
        context.data += payload
        if not end:
            if context.received > context.total:
                self.count("DROP_LENGTH")
                self.abort(context, DISCARD)
            return
        whole = bytes(context.data)
        if context.use_crc:
            good = crc32(whole[:-4]) == int.from_bytes(whole[-4:], "big")
        elif whole:
            # The sequence state moves on at every end of a live context, whatever the other checks find.
            received = whole[-1]
            good = not context.sequence_valid or received == context.sequence
            context.sequence, context.sequence_valid = (received + 1) & 0xFF, True
        else:
            # No ALPDU byte came, so there is no received number and the sequence state stays.
            good = True
        if context.received != context.total:
            self.count("DROP_LENGTH")
            return self.abort(context, IDLE)
        if not good:
            self.count("DROP_CHECK")
            return self.abort(context, IDLE)
        if context.route is None:
            self.count("DROP_LABEL")
            return self.abort(context, IDLE)
        pdu = whole[context.head:len(whole) - trailer]
        self.complete(Packet(pdu, context.route[0], context.route[1], context.proto, context.cells))
        context.cells = 0
        context.state = IDLE

    def format_drop(self, context):
        self.count("DROP_FORMAT")
        self.abort(context, IDLE)

    def start(self, context, data, payload):
        use_crc = bool(data[2] >> 7)
        total = ((data[2] & 0x7F) << 5) | (data[3] >> 3)
        label_type, suppressed = (data[3] >> 1) & 3, data[3] & 1
        if label_type == 3:
            return self.format_drop(context)
        head = self.head_bytes(label_type, suppressed)
        pdu_length = total - head - (4 if use_crc else 1)
        if pdu_length <= 0 or len(payload) < head:
            return self.format_drop(context)
        if context.state == LIVE:
            self.count("ABORT_RESTART")
            self.abort(context, IDLE)
        if len(payload) > total:
            self.count("DROP_LENGTH")
            context.state = DISCARD
            return
        need = -(-pdu_length // CELL_BYTES)
        if need > self.free_cells:
            self.count("DROP_NOCELL")
            context.state = DISCARD
            return
        self.used_cells += need
        ptype = payload[:head - LABEL_BYTES[label_type]]
        label = payload[head - LABEL_BYTES[label_type]:head]
        context.state, context.total, context.received = LIVE, total, len(payload)
        context.use_crc, context.head, context.cells = use_crc, head, need
        context.data = bytearray(payload)
        context.proto = protocol_code(ptype, self.compressed)
        context.route = self.lookup(label_type, label)

    def full(self, data, length, low):
        label_type, suppressed = low >> 1, low & 1
        if len(data) != 2 + length or label_type == 3:
            self.count("DROP_FORMAT")
            return
        head = self.head_bytes(label_type, suppressed)
        pdu = data[2 + head:]
        if len(pdu) <= 0:
            self.count("DROP_FORMAT")
            return
        need = -(-len(pdu) // CELL_BYTES)
        if need > self.free_cells:
            self.count("DROP_NOCELL")
            return
        ptype = data[2:2 + head - LABEL_BYTES[label_type]]
        route = self.lookup(label_type, data[2 + head - LABEL_BYTES[label_type]:2 + head])
        if route is None:
            self.count("DROP_LABEL")
            return
        self.used_cells += need
        self.complete(Packet(pdu, route[0], route[1], protocol_code(ptype, self.compressed), need))

    def expire(self, index):
        """A context with no fragment for a whole age period."""
        context = self.contexts[index]
        if context.state != IDLE:
            self.count("EXPIRED")
            self.abort(context, IDLE)

    # egress and rings
    def complete(self, packet):
        self.queue.append(packet)

    def egress(self, ring_limit=True):
        """Egress takes every completed packet; ring_limit False when pops keep the rings short."""
        taken = []
        while self.queue:
            packet = self.queue.pop(0)
            if ring_limit and len(self.rings[packet.beam]) >= RING_ENTRIES:
                self.count("DROP_RING")
                self.used_cells -= packet.cells
                continue
            delivery = Delivery(packet, self.number)
            self.number = (self.number + 1) & 0xFFFF
            self.rings[packet.beam].append(delivery.descriptor)
            self.delivered.append(delivery)
            self.used_cells -= packet.cells
            self.count("DELIVERED")
            taken.append(delivery)
        return taken

    def pop(self, beam):
        ring = self.rings[beam]
        return ring.pop(0) if ring else None

    def forget_rings(self):
        self.rings = [[] for _ in range(BEAMS)]


def stream_words(data):
    """(tdata, tkeep, tlast) beats of a byte string, first byte in lane 0."""
    beats = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        last = offset + 8 >= len(data)
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1 if last else 0xFF, int(last)))
    return beats


# -----------------------------------------------------------------------------
# Worked examples of the interface specification, sections 2.4, 2.5 and 4.3
# -----------------------------------------------------------------------------
def self_test():
    assert crc32(b"123456789") == 0x0376E6E7

    alpdu = Alpdu(bytes(range(10)), bytes.fromhex("C0FFEE"), 1, b"\x08\x00")
    assert crc32(alpdu.head() + alpdu.pdu) == 0xCD1ACB37
    start, end = fragmented(alpdu, 5, [8], True)
    assert stream_words(start) == [(0xFFC000089A804580, 0xFF, 0), (0x00000000020100EE, 0x0F, 1)]
    assert stream_words(end) == [(0x0807060504035D40, 0xFF, 0), (0x00000037CB1ACD09, 0x1F, 1)]
    model = Bru()
    model.table[label_rows(alpdu.label)[0]] = label_entry(alpdu.label, 5, 1)
    model.fragment(9, start)
    model.fragment(9, end)
    (delivery,) = model.egress()
    assert stream_words(delivery.packet.pdu) == [(0x0706050403020100, 0xFF, 0), (0x0908, 0x03, 1)]
    assert delivery.packet.beam == 5 and delivery.descriptor == 0x0000400A

    full = full_ppdu(Alpdu(bytes.fromhex("A0A1A2A3A4")))
    assert stream_words(full) == [(0x00A4A3A2A1A02DC0, 0x7F, 1)]
    model.fragment(0, full)
    (delivery,) = model.egress()
    assert delivery.packet.proto == 3 and delivery.packet.beam == 0

    six, three = bytes.fromhex("0A1B2C3D4E5F"), bytes.fromhex("C0FFEE")
    assert label_tag(six) == 0x375573 and label_sets(0x375573) == (0x11, 0x5F)
    assert label_rows(six) == (17, 351) and label_entry(six, 17, 2) == 0xC6375573
    assert label_tag(three) == 0xC0FFEE and label_sets(0xC0FFEE) == (0xD1, 0x48)
    assert label_rows(three) == (209, 328) and label_entry(three, 5, 1) == 0x95C0FFEE


if __name__ == "__main__":
    self_test()
    print("model matches the worked examples of the interface specification")
