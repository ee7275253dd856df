"""Host protocol: request, response and result packets, and the board's protocol engine."""

import struct
from dataclasses import dataclass, field

from .sdram import LINE_SLOT_WORDS, RING_BASE, RING_ENTRY_WORDS, ChannelMemory
from .search import END_RESULTS_LOST, SheetEnd

# HEADERS

MAGIC = 0x4647
HEADER_BYTES = 16
RESULT_HEADER_BYTES = 16
UDP_PORT_DEFAULT = 0x4747

_HEADER = struct.Struct(">HHHBBHHI")
_RESPONSE = struct.Struct(">HHHBBHBBI")
_RESULT = struct.Struct(">HHHBBHBBHH")

# OPCODES

OPEN_SESSION = 0x01
REG_READ = 0x02
REG_WRITE = 0x03
MEM_WRITE = 0x04
MEM_READ = 0x05
RESULT_RESEND = 0x06
RESULT_ACK = 0x07
RESPONSE_BIT = 0x80
RESULT_DATA = 0x40
RESULT_END = 0x41

OPCODE_NAMES = {OPEN_SESSION: "OPEN_SESSION", REG_READ: "REG_READ", REG_WRITE: "REG_WRITE",
                MEM_WRITE: "MEM_WRITE", MEM_READ: "MEM_READ", RESULT_RESEND: "RESULT_RESEND",
                RESULT_ACK: "RESULT_ACK", RESULT_DATA: "RESULT_DATA", RESULT_END: "RESULT_END"}

# STATUS

OK = 0x00
BAD_SESSION = 0x01
BAD_OPCODE = 0x02
BAD_LENGTH = 0x03
BAD_ADDRESS = 0x04
INTERRUPTED = 0x05
NO_SHEET = 0x06
NOT_ENDED = 0x07
TABLE_LIVE = 0x08

STATUS_NAMES = {OK: "OK", BAD_SESSION: "BAD_SESSION", BAD_OPCODE: "BAD_OPCODE", BAD_LENGTH: "BAD_LENGTH",
                BAD_ADDRESS: "BAD_ADDRESS", INTERRUPTED: "INTERRUPTED", NO_SHEET: "NO_SHEET",
                NOT_ENDED: "NOT_ENDED", TABLE_LIVE: "TABLE_LIVE"}

# FLAGS

CHANNEL_0 = 0x01                # camera A
CHANNEL_1 = 0x02                # camera B
CHANNEL_BOTH = 0x03
CHANNEL_MASK = 0x03

REPEAT = 0x01
LOST = 0x02
RENUMBERED = 0x04

# SIZES

MAX_MEM_WORDS = 256
RECORD_WORDS = 8
RECORDS_PER_PACKET = 32
RING_SHEETS = 3
RING_RECORDS = RING_ENTRY_WORDS // RECORD_WORDS
JOB_TABLE_BASE = 0x400000
JOB_TABLE_WORDS = 0x20000           # one buffer, the sheets of one parity
SEQUENCE_MODULO = 1 << 16
EPOCH_MODULO = 1 << 8

# REGISTERS

RESET_CTRL = 0x000C
SCRATCH = 0x0010
MAC_HIGH = 0x0500
MAC_LOW = 0x0504
IP_ADDR = 0x0508
UDP_PORT = 0x050C
DEFERRED_REGISTERS = (RESET_CTRL, MAC_HIGH, MAC_LOW, IP_ADDR, UDP_PORT)

RESET_CAMERA_A = 1 << 0
RESET_CAMERA_B = 1 << 1
SYS_RESET = 1 << 2
RESET_ENGINE = 1 << 3


def _words_to_bytes(words):
    return b"".join(struct.pack(">I", word & 0xFFFFFFFF) for word in words)


def _bytes_to_words(data):
    return [word for (word,) in struct.iter_unpack(">I", data)]


def payload_words(opcode, length):
    """Payload words a request of this opcode carries, or None for an unknown opcode."""
    if opcode == REG_WRITE:
        return 1
    if opcode == MEM_WRITE:
        return length
    if opcode in (OPEN_SESSION, REG_READ, MEM_READ, RESULT_RESEND, RESULT_ACK):
        return 0
    return None


# PACKETS

@dataclass
class Request:
    opcode: int
    session: int
    seq: int
    flags: int = 0
    address: int = 0
    payload: list = field(default_factory=list)
    length: int | None = None   # header length field, None for what the opcode implies
    reserved: int = 0           # the zero field at offset 10

    def header_length(self):
        if self.length is not None:
            return self.length
        if self.opcode in (REG_READ, REG_WRITE):
            return 1
        return len(self.payload)

    def encode(self):
        header = _HEADER.pack(MAGIC, self.session & 0xFFFF, self.seq & 0xFFFF, self.opcode & 0xFF,
                              self.flags & 0xFF, self.header_length() & 0xFFFF, self.reserved & 0xFFFF,
                              self.address & 0xFFFFFFFF)
        return header + _words_to_bytes(self.payload)

    @classmethod
    def decode(cls, data, strict=True):
        """Request from a UDP payload. strict=False keeps a payload that does not fit the opcode."""
        data = bytes(data)
        if len(data) < HEADER_BYTES:
            raise ValueError(f"request of {len(data)} bytes")
        magic, session, seq, opcode, flags, length, reserved, address = _HEADER.unpack_from(data)
        if magic != MAGIC:
            raise ValueError(f"magic {magic:#06x}")
        body = data[HEADER_BYTES:]
        expected = payload_words(opcode, length)
        if strict and (len(body) % 4 or expected is not None and len(body) != 4 * expected):
            raise ValueError(f"{len(body)} payload bytes with opcode {opcode:#04x} and length {length}")
        return cls(opcode, session, seq, flags, address, _bytes_to_words(body[:len(body) & ~3]), length,
                   reserved)


@dataclass
class Response:
    opcode: int                 # as sent, with RESPONSE_BIT set
    session: int
    seq: int
    status: int = OK
    epoch: int = 0
    flags: int = 0
    payload: list = field(default_factory=list)
    address: int = 0

    @property
    def request_opcode(self):
        return self.opcode & ~RESPONSE_BIT & 0xFF

    def encode(self):
        return _RESPONSE.pack(MAGIC, self.session & 0xFFFF, self.seq & 0xFFFF, (self.opcode | RESPONSE_BIT) & 0xFF,
                              self.flags & 0xFF, len(self.payload), self.status & 0xFF, self.epoch & 0xFF,
                              self.address & 0xFFFFFFFF) + _words_to_bytes(self.payload)

    @classmethod
    def decode(cls, data):
        data = bytes(data)
        if len(data) < HEADER_BYTES:
            raise ValueError(f"response of {len(data)} bytes")
        magic, session, seq, opcode, flags, length, status, epoch, address = _RESPONSE.unpack_from(data)
        if magic != MAGIC:
            raise ValueError(f"magic {magic:#06x}")
        if not opcode & RESPONSE_BIT:
            raise ValueError(f"opcode {opcode:#04x} without the response bit")
        if len(data) != HEADER_BYTES + 4 * length:
            raise ValueError(f"response of {len(data)} bytes with length {length}")
        return cls(opcode, session, seq, status, epoch, flags, _bytes_to_words(data[HEADER_BYTES:]), address)

    def packet(self):
        """The result packet that a RESULT_RESEND response carries."""
        return ResultPacket.decode(_words_to_bytes(self.payload))


@dataclass
class ResultPacket:
    sheet: int
    index: int
    records: list = field(default_factory=list)   # eight-word lists
    opcode: int = RESULT_DATA
    flags: int = 0
    count: int = 0              # packets of the sheet, end packet only
    epoch: int = 0
    session: int = 0

    @property
    def end(self):
        return self.opcode == RESULT_END

    def encode(self):
        header = _RESULT.pack(MAGIC, self.session & 0xFFFF, self.sheet & 0xFFFF, self.opcode & 0xFF,
                              self.flags & 0xFF, len(self.records), 0, self.epoch & 0xFF, self.index & 0xFFFF,
                              self.count & 0xFFFF)
        body = b""
        for record in self.records:
            if len(record) != RECORD_WORDS:
                raise ValueError(f"record of {len(record)} words")
            body += _words_to_bytes(record)
        return header + body

    @classmethod
    def decode(cls, data):
        data = bytes(data)
        if len(data) < RESULT_HEADER_BYTES:
            raise ValueError(f"result packet of {len(data)} bytes")
        magic, session, sheet, opcode, flags, records, _, epoch, index, count = _RESULT.unpack_from(data)
        if magic != MAGIC:
            raise ValueError(f"magic {magic:#06x}")
        if opcode not in (RESULT_DATA, RESULT_END):
            raise ValueError(f"opcode {opcode:#04x} in a result packet")
        if not 1 <= records <= RECORDS_PER_PACKET or len(data) != RESULT_HEADER_BYTES + 4 * RECORD_WORDS * records:
            raise ValueError(f"result packet of {len(data)} bytes with {records} records")
        words = _bytes_to_words(data[RESULT_HEADER_BYTES:])
        return cls(sheet, index, [words[i:i + RECORD_WORDS] for i in range(0, len(words), RECORD_WORDS)],
                   opcode, flags, count, epoch, session)


# BOARD

@dataclass
class RingEntry:
    sheet: int
    written: int = 0            # records in the ring, whole packets only
    ended: bool = False
    acknowledged: bool = False
    lost: bool = False
    renumbered: bool = False
    end_records: list = field(default_factory=list)


class Board:
    """The bridge's protocol engine, one datagram at a time."""

    def __init__(self, memories=None):
        self.memories = tuple(memories) if memories is not None else (ChannelMemory(), ChannelMemory())
        if len(self.memories) != 2:
            raise ValueError("two channel memories")
        self.executed = 0
        self.live_buffers = set()           # job table buffers of sheets handed off and not ended
        self.registers = {}
        self.requested_resets = []          # RESET_CTRL values written through the protocol
        self.global_reset()

    # RESETS

    def global_reset(self):
        self.session = 0
        self.last_seq = 0
        self.stored = None
        self.destination = None
        self.epoch = 0
        self.registers.clear()
        self.ring = [None] * RING_SHEETS
        self.sheet_count = 0
        self.open_entry = None
        self.open_tag = None
        self.pending = []
        self.lost_records = 0
        self.rebuilt_ends = 0
        self.table_refusals = 0
        self._interrupt = None

    def domain_reset(self):
        """A reset of sys_clk alone, between two requests. Sealed packets are kept, the one being filled is lost.

        Records that were in the result FIFO are simply never pushed by the caller.
        """
        self.epoch = (self.epoch + 1) % EPOCH_MODULO
        self.pending = []
        self.table_refusals = 0

    @property
    def results_lost(self):
        """The RESULTS_LOST register: records lost (15:0), end-of-sheet records rebuilt (31:16)."""
        return (self.lost_records & 0xFFFF) | (self.rebuilt_ends & 0xFFFF) << 16

    def interrupt_next(self, taken=False):
        """Cut the next executed request by a sys_clk reset after its commit, its effect taken or not."""
        self._interrupt = bool(taken)

    # REQUESTS

    def receive(self, request, source=None):
        """UDP payloads sent in reply to one request datagram, empty when it is dropped."""
        data = bytes(request)
        try:
            req = Request.decode(data, strict=False)
        except ValueError:
            return []

        if req.session == 0:
            return [self._bad_session(req)]
        if req.opcode == OPEN_SESSION and req.session != self.session:
            return self._execute(req, data, source)
        if req.session != self.session:
            return [self._bad_session(req)]
        if req.seq == (self.last_seq + 1) % SEQUENCE_MODULO:
            return self._execute(req, data, source)
        if req.seq == self.last_seq and self.stored is not None:
            return [self._replay()]
        return []

    def _bad_session(self, req):
        return Response(req.opcode | RESPONSE_BIT, req.session, req.seq, BAD_SESSION, self.epoch, req.flags,
                        [], req.address).encode()

    def _replay(self):
        self.stored.epoch = self.epoch
        return self.stored.encode()

    def _execute(self, req, data, source):
        # Commit
        self.session = req.session
        self.last_seq = req.seq
        self.stored = Response(req.opcode | RESPONSE_BIT, req.session, req.seq, INTERRUPTED, self.epoch,
                               req.flags, [], req.address)
        if req.opcode == OPEN_SESSION:
            self.destination = source
        self.executed += 1

        # Execute
        status = self._check(req, len(data))
        if status == OK and self._touches_live_table(req):
            status = TABLE_LIVE
            self.table_refusals = (self.table_refusals + 1) & 0xFFFF
        interrupt, self._interrupt = self._interrupt, None
        if interrupt is not None:
            # A deferred register write waits for finish, so a reset before finish never takes it.
            deferred_write = req.opcode == REG_WRITE and req.address in DEFERRED_REGISTERS
            if interrupt and status == OK and not deferred_write:
                self._perform(req)
            self.domain_reset()
            return []
        payload, deferred = [], None
        if status == OK:
            status, payload, deferred = self._perform(req)

        # Finish and transmit
        self.stored.status = status
        self.stored.payload = payload if status == OK else []
        self.stored.epoch = self.epoch
        sent = [self.stored.encode()]
        if deferred is not None:
            self._write_deferred(*deferred)
        return sent

    def _check(self, req, datagram_bytes):
        opcode, length, address, flags = req.opcode, req.length, req.address, req.flags
        words = payload_words(opcode, length)
        if words is None:
            return BAD_OPCODE

        if opcode in (REG_READ, REG_WRITE):
            length_ok = length == 1
        elif opcode in (MEM_WRITE, MEM_READ):
            length_ok = 1 <= length <= MAX_MEM_WORDS
        else:
            length_ok = length == 0
        if not length_ok or datagram_bytes != HEADER_BYTES + 4 * words:
            return BAD_LENGTH

        if opcode == OPEN_SESSION:
            address_ok = address == 0 and flags == 0
        elif opcode in (REG_READ, REG_WRITE):
            address_ok = address & 0xFFFF0003 == 0 and flags == 0
        elif opcode in (MEM_WRITE, MEM_READ):
            mask = flags & CHANNEL_MASK
            mask_ok = mask != 0 if opcode == MEM_WRITE else mask in (CHANNEL_0, CHANNEL_1)
            address_ok = (address >> 23 == 0 and flags >> 2 == 0 and mask_ok
                          and address % LINE_SLOT_WORDS + length <= LINE_SLOT_WORDS)
        elif opcode == RESULT_RESEND:
            address_ok = flags == 0
        else:
            address_ok = address & 0xFFFF == 0 and flags == 0
        if not address_ok or req.reserved != 0:
            return BAD_ADDRESS
        return OK

    def _touches_live_table(self, req):
        """A MEM_WRITE lies in one line slot, so in one job table buffer or none."""
        if req.opcode != MEM_WRITE:
            return False
        offset = req.address - JOB_TABLE_BASE
        return 0 <= offset < 2 * JOB_TABLE_WORDS and offset // JOB_TABLE_WORDS in self.live_buffers

    def _perform(self, req):
        """Status, response payload and deferred register write of a checked request."""
        opcode, address = req.opcode, req.address
        if opcode == REG_READ:
            return OK, [self.registers.get(address, 0)], None
        if opcode == REG_WRITE:
            if address in DEFERRED_REGISTERS:
                return OK, [], (address, req.payload[0])
            self.registers[address] = req.payload[0]
            return OK, [], None
        if opcode == MEM_WRITE:
            for channel in (0, 1):
                if req.flags >> channel & 1:
                    self.memories[channel].write_words(address, req.payload)
            return OK, [], None
        if opcode == MEM_READ:
            channel = 0 if req.flags & CHANNEL_MASK == CHANNEL_0 else 1
            return OK, self.memories[channel].read_words(address, req.length), None
        if opcode == RESULT_RESEND:
            return self._resend(address >> 16, address & 0xFFFF) + (None,)
        if opcode == RESULT_ACK:
            return self._acknowledge(address >> 16) + (None,)
        return OK, [], None

    def _write_deferred(self, address, value):
        if address != RESET_CTRL:
            self.registers[address] = value
            return
        self.requested_resets.append(value)
        if value & SYS_RESET:
            self.domain_reset()

    # RESULT RING

    def _entry(self, sheet):
        entry = self.ring[sheet % RING_SHEETS]
        return entry if entry is not None and entry.sheet == sheet else None

    def _resend(self, sheet, index):
        entry = self._entry(sheet)
        if entry is None:
            return NO_SHEET, []
        first = RECORDS_PER_PACKET * index
        last = first + RECORDS_PER_PACKET
        if last <= entry.written and not (entry.ended and last == entry.written):
            packet = ResultPacket(sheet, index, self._ring_records(sheet, first, RECORDS_PER_PACKET),
                                  RESULT_DATA, 0, 0, self.epoch, self.session)
        elif entry.ended and first < entry.written:
            packet = ResultPacket(sheet, index, self._ring_records(sheet, first, entry.written - first),
                                  RESULT_END, self._end_flags(entry), index + 1, self.epoch, self.session)
        else:
            return (BAD_ADDRESS if entry.ended else NOT_ENDED), []
        return OK, _bytes_to_words(packet.encode())

    def _acknowledge(self, sheet):
        entry = self._entry(sheet)
        if entry is None:
            return NO_SHEET, []
        if not entry.ended:
            return NOT_ENDED, []
        entry.acknowledged = True
        return OK, []

    def _ring_records(self, sheet, first, count):
        address = RING_BASE + RING_ENTRY_WORDS * (sheet % RING_SHEETS) + RECORD_WORDS * first
        words = self.memories[0].read_words(address, RECORD_WORDS * count)
        return [words[i:i + RECORD_WORDS] for i in range(0, len(words), RECORD_WORDS)]

    @staticmethod
    def _end_flags(entry):
        return (LOST if entry.lost else 0) | (RENUMBERED if entry.renumbered else 0)

    def _claim(self, sheet, tag=None):
        if sheet is not None:
            self.sheet_count = sheet % SEQUENCE_MODULO
        self.open_entry = self.sheet_count % RING_SHEETS
        self.open_tag = tag
        self.ring[self.open_entry] = RingEntry(self.sheet_count)
        self.pending = []

    def _check_tag(self, tag):
        """End packet of the open sheet when a record of another sheet tag shows that its end record was lost."""
        if tag is None or self.open_entry is None or self.open_tag is None or (tag & 3) == self.open_tag:
            return []
        return self.close_lost_sheet()

    def close_lost_sheet(self):
        """Close the open sheet with a rebuilt end-of-sheet record, as the tag change or the idle time does."""
        if self.open_entry is None:
            return []
        entry = self.ring[self.open_entry]
        self.rebuilt_ends += 1
        self.pending.append(SheetEnd(entry.sheet, 0, results_lost=True, rebuilt=True).words())
        return self._seal(True)

    def _seal(self, end):
        entry = self.ring[self.open_entry]
        records, self.pending = self.pending, []
        first = entry.written
        packet = ResultPacket(entry.sheet, first // RECORDS_PER_PACKET, records, RESULT_END if end else RESULT_DATA,
                              0, 0, self.epoch, self.session)

        # A packet that does not fit the ring entry is still pushed.
        if first + len(records) <= RING_RECORDS:
            address = RING_BASE + RING_ENTRY_WORDS * self.open_entry + RECORD_WORDS * first
            self.memories[0].write_words(address, [word for record in records for word in record])
            entry.written = first + len(records)
        if end:
            entry.ended = True
            entry.lost = bool(records[-1][4] & END_RESULTS_LOST)
            entry.end_records = [list(record) for record in records]
            packet.count = packet.index + 1
            end_sheet = records[-1][0] & 0xFFFF
            entry.renumbered = end_sheet != entry.sheet
            packet.flags = self._end_flags(entry)
            self.sheet_count = (end_sheet + 1) % SEQUENCE_MODULO
            self.open_entry = None
        return [packet.encode()] if self.session != 0 else []

    def push_records(self, records, sheet=None, tag=None):
        """Job records of the open sheet. Returns the packets pushed. sheet sets the count of a new sheet.

        tag is the sheet tag that the records carry through the result FIFO.
        """
        pushed = self._check_tag(tag)
        if self.open_entry is not None and sheet is not None and sheet != self.ring[self.open_entry].sheet:
            raise ValueError(f"sheet {self.ring[self.open_entry].sheet} is still open")
        for record in records:
            if len(record) != RECORD_WORDS:
                raise ValueError(f"record of {len(record)} words")
            if self.open_entry is None:
                self._claim(sheet, tag)
            self.pending.append([int(word) & 0xFFFFFFFF for word in record])
            if len(self.pending) == RECORDS_PER_PACKET:
                pushed += self._seal(False)
        return pushed

    def end_sheet(self, end_record=None, sheet=None, tag=None):
        """Seal the end packet with the end-of-sheet record, by default one made from the bridge's count.

        The bridge fills word 4: the job count less the records before it in the sheet's packets.
        """
        pushed = self._check_tag(tag)
        if self.open_entry is None:
            self._claim(sheet, tag)
        entry = self.ring[self.open_entry]
        if sheet is not None and sheet != entry.sheet:
            raise ValueError(f"sheet {entry.sheet} is still open")
        index = self._packed(entry)
        if end_record is None:
            end_record = SheetEnd(entry.sheet, index).words()
        if len(end_record) != RECORD_WORDS or end_record[0] >> 30 != 2:
            raise ValueError("not an end-of-sheet record")
        record = [int(word) & 0xFFFFFFFF for word in end_record]
        lost = max(0, (record[1] & 0xFFFF) - index)
        record[4] = lost | (END_RESULTS_LOST if lost else 0)
        self.lost_records += lost
        self.pending.append(record)
        return pushed + self._seal(True)

    def _packed(self, entry):
        """Records of the open sheet in its packets so far, the first index of the next one."""
        return entry.written + len(self.pending)

    def push_results(self, sheet, records, end_record=None):
        """Result packets pushed for a whole sheet, data packets first, the end packet last."""
        return self.push_records(records, sheet) + self.end_sheet(end_record, sheet)

    def repeat_end_packets(self):
        """End packets that one tick of the 2 ms repeat timer pushes, oldest sheet first."""
        if self.session == 0:
            return []
        due = [entry for entry in self.ring if entry is not None and entry.ended and not entry.acknowledged]
        due.sort(key=lambda entry: (self.sheet_count - entry.sheet) % SEQUENCE_MODULO, reverse=True)
        packets = []
        for entry in due:
            index = (entry.written - 1) // RECORDS_PER_PACKET
            packets.append(ResultPacket(entry.sheet, index, entry.end_records, RESULT_END,
                                        REPEAT | self._end_flags(entry), index + 1, self.epoch,
                                        self.session).encode())
        return packets
