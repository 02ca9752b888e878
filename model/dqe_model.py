import collections

# SIZES

PORTS = 8
QUEUES = 128
CELL_BYTES = 32
CELLS = 2048
LARGEST_PACKET = 2048
ADMIT_CELLS = 64
IDLE_PID = 0xFFFF
HEC_GENERATOR = 0x1539  # x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1
RESPONSE_WORDS = {0: 1, 1: 1, 2: 1, 3: 1, 4: 4, 5: 4}

RESET_QUANTUM = 2048
RESET_FRAME_BYTES = 135424
RESET_CELL_LIMIT = 256

OP_NOP, OP_SET_QUEUE, OP_SET_FRAME, OP_SET_LIMIT, OP_GET_QUEUE, OP_GET_PORT = range(6)
STATUS_DONE, STATUS_REFUSED, STATUS_UNKNOWN = range(3)


# XGEM HEADER

def hec(top_bits):
    """HEC[12:0] of the 51 header bits h[63:13], given as an integer."""
    remainder = top_bits << 12
    for power in range(62, 11, -1):
        if remainder >> power & 1:
            remainder ^= HEC_GENERATOR << (power - 12)
    parity = (bin(top_bits).count("1") + bin(remainder).count("1")) & 1
    return remainder << 1 | parity


def header(pli, key, pid, lf):
    bits = (pli & 0x3FFF) << 50 | (key & 3) << 48 | (pid & 0xFFFF) << 32 | (lf & 1) << 13
    return bits | hec(bits >> 13)


def header_fields(word):
    return {
        "pli": word >> 50 & 0x3FFF,
        "key": word >> 48 & 3,
        "pid": word >> 32 & 0xFFFF,
        "options": word >> 14 & 0x3FFFF,
        "lf": word >> 13 & 1,
        "hec": word & 0x1FFF,
    }


def header_ok(word):
    return hec(word >> 13) == word & 0x1FFF


def round4(length):
    return (length + 3) & ~3


def cells_of(length):
    return (length + CELL_BYTES - 1) // CELL_BYTES


# TEST PAYLOAD

def payload_byte(ident, index):
    """Byte of a test packet; the testbench uses the same function."""
    return (ident * 167 + (ident >> 8) * 71 + index * 13 + (index >> 8) * 5) & 0xFF


def payload(ident, length):
    return bytes(payload_byte(ident, index) for index in range(length))


# QUEUES AND PORTS

class Packet:
    def __init__(self, port, queue, pid, data, ident=0):
        self.port = port
        self.queue = queue
        self.pid = pid
        self.data = bytes(data)
        self.ident = ident

    @property
    def length(self):
        return len(self.data)


class Queue:
    def __init__(self):
        self.packets = collections.deque()
        self.quantum = RESET_QUANTUM
        self.key = 0
        self.deficit = 0
        self.drops = 0
        self.sent = 0  # payload bytes of the head packet already sent

    def cells(self):
        queued = sum(cells_of(packet.length) for packet in self.packets)
        return queued - self.sent // CELL_BYTES if self.packets else 0


class Cut:
    def __init__(self, queue, packet, sent, key):
        self.queue = queue
        self.packet = packet
        self.sent = sent
        self.key = key

    @property
    def left(self):
        return self.packet.length - self.sent


class Port:
    def __init__(self):
        self.queues = [Queue() for _ in range(QUEUES)]
        self.frame_bytes = RESET_FRAME_BYTES
        self.cell_limit = RESET_CELL_LIMIT
        self.cells = 0
        self.misalignments = 0
        self.last_visited = QUEUES - 1  # first visit after reset goes to the lowest active queue
        self.visit = None
        self.cut = None


# BLOCK MODEL

class Dqe:
    """The block at its ports, one packet or operation at a time, without cycle timing."""

    def __init__(self):
        self.ports = [Port() for _ in range(PORTS)]
        self.free_cells = CELLS
        self.events = collections.Counter()  # frame-filling cases met, for test coverage

    # INGRESS

    def offer(self, packet):
        """Present a data packet; returns 'accepted', 'dropped' or 'too_long'."""
        port = self.ports[packet.port]
        queue = port.queues[packet.queue]
        admitted = self.free_cells >= ADMIT_CELLS and port.cells + ADMIT_CELLS <= port.cell_limit
        if not admitted:
            queue.drops = min(queue.drops + 1, 0xFFFF)
            return "dropped"
        if packet.length > LARGEST_PACKET or packet.length == 0:
            queue.drops = min(queue.drops + 1, 0xFFFF)
            return "too_long"
        cells = cells_of(packet.length)
        self.free_cells -= cells
        port.cells += cells
        queue.packets.append(packet)
        return "accepted"

    # CONFIGURATION

    def configure(self, op, port_index, onu, tag, value):
        """Apply one configuration operation; returns the answer words."""
        # Each operation acts whole before the next, so a GET_QUEUE shows every SET_QUEUE before it
        # whatever the lane does in between. Release 1.1 of the RTL gives the same answers.
        port = self.ports[port_index]
        queue = port.queues[onu]
        status = STATUS_DONE
        value0 = 0
        words = []
        if op == OP_SET_QUEUE:
            if value & 0xFFFF < RESET_QUANTUM:
                status = STATUS_REFUSED
            else:
                queue.quantum = value & 0xFFFF
                queue.key = value >> 16 & 3
        elif op == OP_SET_FRAME:
            frame_bytes = value & 0x3FFFF
            if frame_bytes % 8 or frame_bytes < 64:
                status = STATUS_REFUSED
            else:
                port.frame_bytes = frame_bytes
        elif op == OP_SET_LIMIT:
            limit = value & 0xFFF
            if limit == 0 or limit > CELLS:
                status = STATUS_REFUSED
            else:
                port.cell_limit = limit
        elif op == OP_GET_QUEUE:
            value0 = queue.cells() & 0xFFF
            empty = 0 if queue.packets else 1
            words = [
                queue.deficit & 0x1FFFF,
                queue.key << 16 | queue.quantum,
                queue.drops << 16 | empty << 15 | (queue.sent & 0x7FF),
            ]
        elif op == OP_GET_PORT:
            value0 = port.cells & 0xFFF
            words = [
                port.frame_bytes,
                (self.free_cells & 0xFFF) << 16 | port.cell_limit,
                port.misalignments & 0xFFFF,
            ]
        elif op != OP_NOP:
            status = STATUS_UNKNOWN
        first = (op & 0xF) << 28 | status << 24 | (tag & 0xFF) << 16 | value0
        return [first] + words

    # LANE: DEFICIT ROUND-ROBIN

    def _choose(self, port):
        """Next packet to start, or None; starts and ends visits as the lane does."""
        if port.visit is not None:
            queue = port.queues[port.visit]
            if queue.packets and queue.packets[0].length <= queue.deficit:
                return port.visit
            if not queue.packets:
                queue.deficit = 0
            else:
                self.events["visit_ends_on_deficit"] += 1
            port.visit = None
        for step in range(1, QUEUES + 1):
            index = (port.last_visited + step) % QUEUES
            queue = port.queues[index]
            if queue.packets:
                port.visit = index
                port.last_visited = index
                queue.deficit += queue.quantum
                return index
        return None

    def _release(self, port, queue, cells):
        port.cells -= cells
        self.free_cells += cells

    def _send(self, port, index, packet, start, length, out):
        """Copy payload bytes to the frame, free the finished cells."""
        queue = port.queues[index]
        out += packet.data[start:start + length]
        out += bytes(round4(length) - length)
        before = start // CELL_BYTES
        end = start + length
        if end == packet.length:
            self._release(port, queue, cells_of(packet.length) - before)
            queue.packets.popleft()
            queue.sent = 0
            if not queue.packets and port.visit == index:
                queue.deficit = 0
                port.visit = None
        else:
            self._release(port, queue, end // CELL_BYTES - before)
            queue.sent = end

    # LANE: FRAME FILLING

    def frame(self, port_index, idle_first=0):
        """Bytes of the port's next frame. idle_first 40-byte idle frames open it."""
        port = self.ports[port_index]
        space = port.frame_bytes
        out = bytearray()
        for _ in range(idle_first):
            out += idle(40)
            space -= 40
        while space > 0:
            if port.cut is not None:
                index = port.cut.queue
                packet = port.cut.packet
                sent = port.cut.sent
                key = port.cut.key
            else:
                index = self._choose(port)
                if index is None:
                    size = space if space <= 48 else 40
                    out += idle(size)
                    space -= size
                    continue
                packet = port.queues[index].packets[0]
                sent = 0
                key = port.queues[index].key
            left = packet.length - sent
            padded = round4(left)
            length = min(padded, space - 8) & ~3
            if space - 8 - length == 4:
                length -= 4
                self.events["space_left_4"] += 1
            if length == 0:
                self.events["idle_fill"] += 1
                out += idle(space)
                space = 0
                continue
            queue = port.queues[index]
            if sent == 0:
                queue.deficit -= packet.length
            last = length == padded
            pli = left if last else length
            if not last:
                self.events["cut_at_%d" % ((sent + pli) % CELL_BYTES)] += 1
                self.events["middle_fragment" if sent else "first_fragment"] += 1
            elif sent:
                self.events["remainder_mod4_%d" % (pli % 4)] += 1
            out += header(pli, key, packet.pid, 1 if last else 0).to_bytes(8, "big")
            self._send(port, index, packet, sent, pli, out)
            port.cut = None if last else Cut(index, packet, sent + pli, key)
            space -= 8 + length
        assert len(out) == port.frame_bytes
        return bytes(out)

    def drain(self, port_index, idle_first=0, extra_frames=0):
        """Frames until every queue of the port is empty, as (flag, word) pairs."""
        port = self.ports[port_index]
        frames = []
        first = True
        while first or port.cut is not None or any(q.packets for q in port.queues):
            frames.append(self.frame(port_index, idle_first if first else 0))
            first = False
        for _ in range(extra_frames):
            frames.append(self.frame(port_index))
        words = []
        for data in frames:
            for offset in range(0, len(data), 8):
                words.append((1 if offset == 0 else 0, int.from_bytes(data[offset:offset + 8], "big")))
        return words


def idle(size):
    return header(size - 8, 0, IDLE_PID, 1).to_bytes(8, "big") + bytes(size - 8)


# STREAM PARSER (for checks of the model itself)

def parse_frame(data):
    """Split frame bytes into (header fields, payload) pairs; raises on a malformed frame."""
    items = []
    offset = 0
    while offset < len(data):
        if offset + 8 > len(data):
            raise ValueError("header cut at frame end")
        word = int.from_bytes(data[offset:offset + 8], "big")
        if not header_ok(word):
            raise ValueError("bad HEC at offset %d" % offset)
        fields = header_fields(word)
        size = round4(fields["pli"])
        if offset + 8 + size > len(data):
            raise ValueError("XGEM frame runs past the frame end")
        body = data[offset + 8:offset + 8 + size]
        if any(body[fields["pli"]:]):
            raise ValueError("padding not zero")
        items.append((fields, body[:fields["pli"]]))
        offset += 8 + size
    return items
