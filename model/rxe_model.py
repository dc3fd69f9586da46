# Padauk-RXE reference model

from dataclasses import dataclass, field

# Status codes
OK = 0
GUARD = 1
APPTAG = 2
REFTAG = 3
INVALID_PI = 4
INVALID_CTX = 5
OFFSET = 6
WRITE = 7
LOST = 8
OTHER = 15

STATUS_NAMES = {
    OK: "OK",
    GUARD: "GUARD",
    APPTAG: "APPTAG",
    REFTAG: "REFTAG",
    INVALID_PI: "INVALID_PI",
    INVALID_CTX: "INVALID_CTX",
    OFFSET: "OFFSET",
    WRITE: "WRITE",
    LOST: "LOST",
    OTHER: "OTHER",
}

# PDU header fields
C2H_DATA = 0x07
FLAG_HDGST = 0x01
FLAG_DDGST = 0x02
FLAG_LAST_PDU = 0x04
FLAG_SUCCESS = 0x08

# Block formats as (data, metadata) bytes
FORMATS = {0: (512, 8), 1: (4096, 8), 2: (4096, 64)}

PAGE_FRAMES = 2048
WORD_BYTES = 16

# Steppings: A1 sets a STATUS flag for each slice that took an escape
REVISIONS = ("A0", "A1")


# CRC-16 T10-DIF
def _crc_table():
    table = []
    for value in range(256):
        crc = value << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8BB7) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = _crc_table()


def crc16_t10dif(data, crc=0):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


# Context entry
@dataclass
class Context:
    valid: int = 1
    strip: int = 0
    format: int = 0
    pi_last: int = 0
    pi_type: int = 1
    prchk: int = 7
    lbat: int = 0
    lbatm: int = 0xFFFF
    ilbrt: int = 0
    page_ptr: int = 0
    page_offset: int = 0
    reserved: int = 0

    FIELDS = (
        ("valid", 0, 1),
        ("strip", 1, 1),
        ("format", 2, 2),
        ("pi_last", 4, 1),
        ("pi_type", 5, 2),
        ("prchk", 7, 3),
        ("lbat", 16, 16),
        ("lbatm", 32, 16),
        ("ilbrt", 48, 32),
        ("page_ptr", 80, 11),
        ("page_offset", 96, 12),
    )

    @classmethod
    def used_mask(cls):
        mask = 0
        for _, low, width in cls.FIELDS:
            mask |= ((1 << width) - 1) << low
        return mask

    def bits(self):
        value = self.reserved & ~self.used_mask() & ((1 << 256) - 1)
        for name, low, width in self.FIELDS:
            value |= (getattr(self, name) & ((1 << width) - 1)) << low
        return value

    @classmethod
    def from_bits(cls, value):
        fields = {name: (value >> low) & ((1 << width) - 1) for name, low, width in cls.FIELDS}
        return cls(reserved=value & ~cls.used_mask(), **fields)

    @property
    def usable(self):
        return bool(self.valid) and self.format in FORMATS

    @property
    def data_size(self):
        return FORMATS[self.format][0]

    @property
    def meta_size(self):
        return FORMATS[self.format][1]

    @property
    def block_size(self):
        return sum(FORMATS[self.format])


# Port words
@dataclass
class PayloadWord:
    first: int
    last: int
    size: int
    conn: int
    data: bytes

    def bits(self):
        return (self.first << 142) | (self.last << 141) | (self.size << 136) | (self.conn << 128) \
            | int.from_bytes(self.data.ljust(WORD_BYTES, b"\0"), "little")

    @classmethod
    def from_bits(cls, value):
        size = (value >> 136) & 0x1F
        data = (value & ((1 << 128) - 1)).to_bytes(WORD_BYTES, "little")[:size]
        return cls((value >> 142) & 1, (value >> 141) & 1, size, (value >> 128) & 0xFF, data)


@dataclass
class HostWrite:
    src: int
    end: int
    page: int
    word: int
    strb: int
    data: bytes

    def bits(self):
        if not 0 <= self.src < 1 << 16:
            raise ValueError("payload line index does not fit the 16-bit src field")
        return (self.src << 164) | (self.end << 163) | (self.page << 152) | (self.word << 144) \
            | (self.strb << 128) | int.from_bytes(self.data, "little")


@dataclass
class Done:
    tag: int
    status: int
    last: int
    success: int

    def bits(self):
        return (self.tag << 6) | (self.status << 2) | (self.last << 1) | self.success


@dataclass
class Completion:
    tag: int
    slice: int
    success: int
    status: int

    def bits(self):
        return self.tag | (self.slice << 9) | (self.success << 11) | (self.status << 12)


# Partial block of a connection
@dataclass
class Held:
    tag: int
    position: int
    block: bytearray


@dataclass
class Pdu:
    conn: int
    data: bytes
    lines: list
    pdu_type: int = 0
    flags: int = 0
    pdo: int = 0
    tag: int = 0
    datao: int = 0
    datal: int = 0

    @property
    def last_pdu(self):
        return int(bool(self.flags & FLAG_LAST_PDU))

    @property
    def success(self):
        return int(bool(self.flags & FLAG_SUCCESS))

    def parse(self):
        header = self.data
        self.pdu_type = header[0]
        self.flags = header[1]
        self.pdo = header[3]
        self.tag = int.from_bytes(header[8:10], "little") & 0x1FF
        self.datao = int.from_bytes(header[12:16], "little")
        self.datal = int.from_bytes(header[16:20], "little")
        return self


def split_pdus(words):
    """Group payload words into PDUs, keeping the line index of every byte."""
    pdus = []
    current = None
    for line, word in enumerate(words):
        if word.first:
            current = Pdu(word.conn, bytearray(), [])
        current.data += word.data[:word.size]
        current.lines.extend([line] * word.size)
        if word.last:
            pdus.append(current)
            current = None
    if current is not None:
        raise ValueError("payload ends inside a PDU")
    return pdus


def check_block(ctx, block, index):
    """Return (status, escaped) for one whole extended block."""
    if ctx.pi_type == 0:
        return OK, False
    data_size = ctx.data_size
    meta_size = ctx.meta_size
    pi_start = data_size + meta_size - 8 if ctx.pi_last else data_size
    pi = block[pi_start:pi_start + 8]
    guard = int.from_bytes(pi[0:2], "big")
    apptag = int.from_bytes(pi[2:4], "big")
    reftag = int.from_bytes(pi[4:8], "big")

    # Take the escapes
    if ctx.pi_type in (1, 2) and apptag == 0xFFFF:
        return OK, True
    if ctx.pi_type == 3 and apptag == 0xFFFF and reftag == 0xFFFFFFFF:
        return OK, True

    # Check in priority order
    if ctx.prchk & 4 and crc16_t10dif(block[:pi_start]) != guard:
        return GUARD, False
    if ctx.prchk & 2 and (apptag ^ ctx.lbat) & ctx.lbatm:
        return APPTAG, False
    if ctx.prchk & 1 and ctx.pi_type in (1, 2) and reftag != (ctx.ilbrt + index) & 0xFFFFFFFF:
        return REFTAG, False
    return OK, False


class Slice:
    def __init__(self, number, contexts, enabled=True):
        self.number = number
        self.contexts = contexts
        self.enabled = enabled
        self.held = {}
        self.host_writes = []
        self.done = []
        self.blocks = []
        self.esc_count = 0
        self.pdu_count = 0
        self.other_count = 0
        self.error_count = 0
        self.rewrite_at = None

    # Note which done events come before the context entries are written again at line stop
    def run(self, words, stop=None):
        if not self.enabled:
            return self
        for pdu in split_pdus(words):
            if stop is not None and self.rewrite_at is None and pdu.lines[0] >= stop:
                self.rewrite_at = len(self.done)
            self.process(pdu.parse())
        if stop is not None and self.rewrite_at is None:
            self.rewrite_at = len(self.done)
        return self

    def report(self, tag, status, last, success):
        self.done.append(Done(tag, status, last, success))
        if status == OTHER:
            self.other_count += 1
            return
        self.pdu_count += 1
        if status != OK:
            self.error_count += 1

    def process(self, pdu):
        if pdu.pdu_type != C2H_DATA:
            self.report(0, OTHER, 0, 0)
            return

        # Drop another command's partial block. A PDU at DATAO 0 starts a command, so a block of its own tag
        # was left by an earlier command of that tag.
        held = self.held.get(pdu.conn)
        if held is not None and (held.tag != pdu.tag or pdu.datao == 0):
            self.report(held.tag, LOST, 0, 0)
            del self.held[pdu.conn]
            held = None

        status = self.admit(pdu, held)
        if status != OK:
            self.held.pop(pdu.conn, None)
            self.report(pdu.tag, status, pdu.last_pdu, pdu.success)
            return

        status = self.transfer(pdu, held)
        self.report(pdu.tag, status, pdu.last_pdu, pdu.success)

    def admit(self, pdu, held):
        ctx = self.contexts.get(pdu.tag)
        if ctx is None or not ctx.usable:
            return INVALID_CTX
        if ctx.pi_type == 3 and ctx.prchk & 1:
            return INVALID_PI
        size = ctx.block_size
        if held is not None and pdu.datao != held.position:
            return OFFSET
        if held is None and pdu.datao % size:
            return OFFSET
        if pdu.last_pdu and (pdu.datao + pdu.datal) % size:
            return OFFSET
        return OK

    def transfer(self, pdu, held):
        ctx = self.contexts[pdu.tag]
        size = ctx.block_size
        data_size = ctx.data_size
        payload = bytes(pdu.data[pdu.pdo:pdu.pdo + pdu.datal])
        lines = pdu.lines[pdu.pdo:pdu.pdo + pdu.datal]
        if len(payload) != pdu.datal:
            raise ValueError("PDU shorter than PDO + DATAL")
        begin = pdu.datao
        end = begin + pdu.datal

        # Join the held partial block
        block = held.block if held is not None else bytearray()
        block_start = begin - len(block)
        carry = len(block) % WORD_BYTES
        stream = bytes(block[len(block) - carry:]) + payload
        stream_start = begin - carry

        # Check every block that ends in this PDU
        status = OK
        position = block_start
        offset = 0
        while position + size <= end:
            whole = bytes(block) + payload[offset:offset + size - len(block)]
            offset += size - len(block)
            block = bytearray()
            result, escaped = check_block(ctx, whole, position // size)
            self.esc_count += escaped
            if status == OK:
                status = result
            position += size
        block += payload[offset:]

        # Record block starts for throughput spans
        starts = [lines[s - begin] for s in range(-(-begin // size) * size, end, size)]
        if len(starts) >= 32:
            self.blocks.extend(starts)

        # Emit whole aligned words
        run_start = None
        run = bytearray()
        sources = []
        position = stream_start
        while True:
            within = position % size
            length = min(WORD_BYTES, size - within)
            if position + length > end:
                break
            if not ctx.strip or within < data_size:
                host = (position // size) * data_size + within if ctx.strip else position
                if run_start is None:
                    run_start = host
                run += stream[position - stream_start:position - stream_start + length]
                sources.extend([lines[position + length - 1 - begin]] * length)
            position += length

        # Keep the partial block
        if end % size:
            self.held[pdu.conn] = Held(pdu.tag, end, block)
        else:
            self.held.pop(pdu.conn, None)

        if run_start is not None:
            self.emit(ctx, run_start, bytes(run), sources)
        return status

    def emit(self, ctx, host, run, sources):
        first = ctx.page_offset + host
        last = first + len(run) - 1
        for word_index in range(first // WORD_BYTES, last // WORD_BYTES + 1):
            low = max(first, word_index * WORD_BYTES)
            high = min(last + 1, (word_index + 1) * WORD_BYTES)
            data = bytearray(WORD_BYTES)
            strb = 0
            for position in range(low, high):
                data[position % WORD_BYTES] = run[position - first]
                strb |= 1 << (position % WORD_BYTES)
            word = word_index & 0xFF
            end = int(high - 1 == last or word == 0xFF)
            page = (ctx.page_ptr + (word_index >> 8)) % PAGE_FRAMES
            self.host_writes.append(HostWrite(sources[high - 1 - first], end, page, word, strb, bytes(data)))


class Top:
    def __init__(self, contexts, pfl, addr_hi=0, control=0xF, revision="A0", stops=None):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.contexts = contexts
        self.pfl = pfl
        self.addr_hi = addr_hi & 0x1FFF
        self.control = control
        self.revision = revision
        self.stops = stops
        self.status = 0
        self.slices = []
        self.completions = []
        self.host = {}

    def run(self, streams):
        for number, words in enumerate(streams):
            enabled = bool(self.control >> number & 1)
            stop = None if self.stops is None else self.stops[number]
            self.slices.append(Slice(number, self.contexts, enabled).run(words, stop))
        for unit in self.slices:
            self.completions.append(self.complete(unit))
            self.write_host(unit)
            self.take_escapes(unit)
        return self

    # STATUS escape flags, bits 3:0
    def take_escapes(self, unit):
        if self.revision == "A1" and unit.esc_count:
            self.status |= 1 << unit.number

    def write_status(self, value):
        if self.revision == "A1":
            self.status &= ~value & 0xF

    def reset_registers(self):
        self.status = 0

    # Charge the events in the order that the slice gives them out. Writing the context entries clears their
    # tags' first errors, and an event given out before that write never marks the command that follows, also
    # when its own writes are answered after the write.
    def complete(self, unit):
        first_error = {}
        completions = []
        for index, event in enumerate(unit.done):
            if index == unit.rewrite_at:
                for tag in self.contexts:
                    first_error.pop(tag, None)
            if event.status == OTHER:
                continue
            if event.status not in (OK, LOST):
                first_error.setdefault(event.tag, event.status)
            if event.last:
                status = first_error.pop(event.tag, OK)
                completions.append(Completion(event.tag, unit.number, event.success, status))
        return completions

    def address(self, page, word):
        if page not in self.pfl:
            raise KeyError(f"page-frame list entry {page} is not set")
        return (self.addr_hi << 51) | ((self.pfl[page] & ((1 << 39) - 1)) << 12) | (word << 4)

    def write_host(self, unit):
        for write in unit.host_writes:
            address = self.address(write.page, write.word)
            strb, data = self.host.setdefault(address, [0, bytearray(WORD_BYTES)])
            for lane in range(WORD_BYTES):
                if write.strb >> lane & 1:
                    data[lane] = write.data[lane]
            self.host[address][0] = strb | write.strb

    def host_image(self):
        return [(address, strb, bytes(data)) for address, (strb, data) in sorted(self.host.items())]
