import json
import pathlib

import pytest

from model import host_protocol as protocol
from model.sdram import ChannelMemory

import host_expected as he
from host_expected import (BAD_ADDRESS, BAD_LENGTH, BAD_OPCODE, BAD_SESSION, NO_SHEET, OK, RESET_CTRL, SCRATCH,
                           SYS_RESET)

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases" / "host_protocol"


# BOARD HELPERS

class Bench:
    def __init__(self):
        self.memories = [ChannelMemory(), ChannelMemory()]
        self.board = protocol.Board(memories=self.memories)

    def send(self, data):
        replies = self.board.receive(data)
        assert isinstance(replies, list)
        return [bytes(reply) for reply in replies]

    def answer(self, data):
        replies = self.send(data)
        assert len(replies) == 1, f"expected one reply, got {len(replies)}"
        return replies[0]

    def silent(self, data):
        executed = self.board.executed
        assert self.send(data) == []
        assert self.board.executed == executed

    def executes(self, data, status=OK, payload=()):
        executed = self.board.executed
        reply = self.answer(data)
        assert reply == he.response(data, status, self.board.epoch, payload)
        assert self.board.executed == executed + 1
        return reply

    def replays(self, data, stored):
        executed = self.board.executed
        reply = self.answer(data)
        assert reply == he.with_epoch(stored, self.board.epoch)
        assert self.board.executed == executed
        return reply

    def open(self, session=1, sequence=0):
        return self.executes(he.open_session(session, sequence))

    def scratch(self, session, sequence):
        reply = he.parse_response(self.answer(he.reg_read(session, sequence, SCRATCH)))
        assert reply["status"] == OK
        return reply["words"][0]


@pytest.fixture
def bench():
    return Bench()


def sheet_records(sheet, total):
    """Job records and the end-of-sheet record, `total` records in all."""
    return he.job_records(sheet, total - 1), he.end_record(sheet, total - 1)


def push(bench, sheet, total):
    records, end = sheet_records(sheet, total)
    return [bytes(packet) for packet in bench.board.push_results(sheet, records, end)], records + [end]


# CONSTANTS

def test_constants_have_the_values_of_the_note():
    assert protocol.MAGIC == 0x4647
    opcodes = (protocol.OPEN_SESSION, protocol.REG_READ, protocol.REG_WRITE, protocol.MEM_WRITE, protocol.MEM_READ,
               protocol.RESULT_RESEND, protocol.RESULT_ACK)
    assert opcodes == (1, 2, 3, 4, 5, 6, 7)
    statuses = (protocol.OK, protocol.BAD_SESSION, protocol.BAD_OPCODE, protocol.BAD_LENGTH, protocol.BAD_ADDRESS,
                protocol.INTERRUPTED, protocol.NO_SHEET, protocol.NOT_ENDED)
    assert statuses == (0, 1, 2, 3, 4, 5, 6, 7)
    assert (protocol.RESULT_DATA, protocol.RESULT_END) == (0x40, 0x41)
    assert (protocol.REPEAT, protocol.LOST, protocol.RENUMBERED) == (1, 2, 4)


# HEADERS

def test_encoder_matches_hand_written_request_bytes():
    # MEM_WRITE of two words to channel 1, typed from the request table
    wire = bytes.fromhex("4647 1234 abcd 04 02 0002 0000 00012345 44332211 deadbeef")
    assert he.mem_write(0x1234, 0xABCD, he.CHANNEL_1, 0x12345, [0x44332211, 0xDEADBEEF]) == wire


def test_request_round_trips_through_decode_and_encode():
    wire = bytes.fromhex("4647 1234 abcd 04 02 0002 0000 00012345 44332211 deadbeef")
    assert protocol.Request.decode(wire).encode() == wire
    for data in (he.open_session(0xFFFF, 0xFFFF), he.reg_read(1, 2, SCRATCH), he.result_ack(9, 0x8000, 0xFEDC),
                 he.result_resend(3, 4, 0x0102, 0x0304)):
        assert protocol.Request.decode(data).encode() == data


def test_request_fields_land_where_the_request_table_puts_them():
    wire = bytes.fromhex("4647 1234 abcd 04 02 0002 0000 00012345 44332211 deadbeef")
    built = protocol.Request(opcode=protocol.MEM_WRITE, session=0x1234, seq=0xABCD, flags=0b10, address=0x12345,
                             payload=[0x44332211, 0xDEADBEEF])
    assert built.encode() == wire
    decoded = protocol.Request.decode(wire)
    assert (decoded.opcode, decoded.session, decoded.seq, decoded.flags, decoded.address, decoded.payload) == (
        0x04, 0x1234, 0xABCD, 0x02, 0x12345, [0x44332211, 0xDEADBEEF])
    read = protocol.Request(opcode=protocol.REG_READ, session=0xFFFF, seq=1, address=0x0504, length=1)
    assert read.encode() == bytes.fromhex("4647 ffff 0001 02 00 0001 0000 00000504")


def test_response_fields_land_where_the_response_table_puts_them():
    wire = bytes.fromhex("4647 0102 0304 85 01 0002 00 fe 00300400 00000001 80000000")
    decoded = protocol.Response.decode(wire)
    assert (decoded.opcode, decoded.session, decoded.seq, decoded.flags, decoded.status, decoded.epoch,
            decoded.address, decoded.payload) == (0x85, 0x0102, 0x0304, 0x01, 0, 0xFE, 0x300400, [1, 0x80000000])
    assert decoded.encode() == wire
    refused = protocol.Response(opcode=0x87, session=9, seq=0xFFFF, status=protocol.NO_SHEET, epoch=3,
                                address=0x00050000)
    assert refused.encode() == bytes.fromhex("4647 0009 ffff 87 00 0000 06 03 00050000")


def test_result_packet_fields_land_where_the_packet_table_puts_them():
    records = [[0x11223344 + i for i in range(8)], he.end_record(0xBEEF, 1)]
    wire = he.packets(0x0A0B, 0xBEEF, records, 0x7E, end_flags=he.LOST)[0]
    assert wire[:16] == bytes.fromhex("4647 0a0b beef 41 02 0002 00 7e 0000 0001")
    built = protocol.ResultPacket(sheet=0xBEEF, index=0, records=records, opcode=protocol.RESULT_END,
                                  flags=protocol.LOST, count=1, epoch=0x7E, session=0x0A0B)
    assert built.encode() == wire
    decoded = protocol.ResultPacket.decode(wire)
    assert (decoded.sheet, decoded.index, decoded.records, decoded.opcode, decoded.flags, decoded.count,
            decoded.epoch, decoded.session) == (0xBEEF, 0, records, 0x41, 0x02, 1, 0x7E, 0x0A0B)


def test_response_header_is_byte_exact(bench):
    bench.open(0x0102, 0x0304)
    bench.board.domain_reset()
    bench.board.domain_reset()
    bench.executes(he.reg_write(0x0102, 0x0305, SCRATCH, 0xCAFEF00D))
    reply = bench.answer(he.reg_read(0x0102, 0x0306, SCRATCH))
    assert reply == bytes.fromhex("4647 0102 0306 82 00 0001 00 02 00000010 cafef00d")
    assert protocol.Response.decode(reply).encode() == reply


def test_bad_session_response_is_built_from_the_request(bench):
    bench.open(5, 0)
    reply = bench.answer(he.mem_read(6, 0x1111, he.CHANNEL_1, 0x300010, 4))
    assert reply == bytes.fromhex("4647 0006 1111 85 02 0000 01 00 00300010")


@pytest.mark.parametrize("data", [
    b"",
    he.open_session(1, 0)[:15],
    he.request(1, 0, he.OPEN_SESSION, magic=0x4746),
    he.request(1, 0, he.OPEN_SESSION, magic=0x0000),
], ids=["empty", "15 bytes", "swapped magic", "zero magic"])
def test_malformed_request_is_refused_by_decode_and_dropped_by_the_board(bench, data):
    with pytest.raises(ValueError):
        protocol.Request.decode(data)

    bench.open(1, 0)
    bench.silent(data)
    bench.executes(he.open_session(1, 1))


# SEQUENCE RULES

def test_next_number_executes(bench):
    bench.open(1, 10)
    for sequence in range(11, 15):
        bench.executes(he.reg_write(1, sequence, SCRATCH, sequence))
    assert bench.scratch(1, 15) == 14


def test_repeat_returns_stored_response_without_executing_again(bench):
    bench.open(1, 0)
    bench.executes(he.reg_write(1, 1, SCRATCH, 0x22))
    stored = bench.executes(he.mem_write(1, 2, he.BOTH_CHANNELS, 0x300000, [0x11, 0x22]))
    bench.replays(he.mem_write(1, 2, he.BOTH_CHANNELS, 0x300000, [0x11, 0x22]), stored)
    bench.replays(he.mem_write(1, 2, he.BOTH_CHANNELS, 0x300000, [0x11, 0x22]), stored)

    # Another request under the same number still collects the stored response and writes nothing
    bench.replays(he.reg_write(1, 2, SCRATCH, 0x33), stored)
    assert bench.scratch(1, 3) == 0x22


def test_replay_of_a_read_returns_the_stored_data(bench):
    bench.open(1, 0)
    bench.executes(he.reg_write(1, 1, SCRATCH, 0x0BAD_CAFE))
    stored = bench.executes(he.reg_read(1, 2, SCRATCH), payload=[0x0BAD_CAFE])
    bench.board.domain_reset()
    bench.replays(he.reg_read(1, 2, SCRATCH), stored)


@pytest.mark.parametrize("offset", [-1, -2, -100, -0x7FFF, 2, 3, 100, 0x8000, 0xFFFE])
def test_older_and_ahead_numbers_are_dropped(bench, offset):
    bench.open(1, 1000)
    stored = bench.executes(he.reg_write(1, 1001, SCRATCH, 0x5A5A))
    bench.silent(he.reg_write(1, (1001 + offset) & 0xFFFF, SCRATCH, 0xDEAD))
    bench.silent(he.open_session(1, (1001 + offset) & 0xFFFF))
    bench.replays(he.reg_write(1, 1001, SCRATCH, 0x5A5A), stored)
    assert bench.scratch(1, 1002) == 0x5A5A


def test_sequence_wraps_at_2_16(bench):
    bench.open(7, 0xFFFE)
    bench.executes(he.reg_write(7, 0xFFFF, SCRATCH, 1))
    stored = bench.executes(he.reg_write(7, 0x0000, SCRATCH, 2))
    bench.silent(he.reg_write(7, 0xFFFF, SCRATCH, 3))
    bench.silent(he.reg_write(7, 0xFFFE, SCRATCH, 3))
    bench.replays(he.reg_write(7, 0x0000, SCRATCH, 2), stored)
    assert bench.scratch(7, 0x0001) == 2


def test_bad_session_changes_nothing(bench):
    bench.open(0x00AA, 40)
    stored = bench.executes(he.reg_write(0x00AA, 41, SCRATCH, 0x1234))
    executed = bench.board.executed

    for data in (he.reg_write(0x00AB, 42, SCRATCH, 0x9999), he.reg_write(0x00AB, 41, SCRATCH, 0x9999),
                 he.mem_write(0x0001, 42, he.CHANNEL_0, 0x300000, [7]), he.result_ack(0x00AB, 42, 0)):
        assert bench.answer(data) == he.response(data, BAD_SESSION, 0)
    assert bench.board.executed == executed
    assert bench.board.session == 0x00AA
    assert bench.memories[0].read_word(0x300000) == 0

    # Not stored, so the repeat still collects the response of number 41
    bench.replays(he.reg_write(0x00AA, 41, SCRATCH, 0x1234), stored)
    assert bench.scratch(0x00AA, 42) == 0x1234


@pytest.mark.parametrize("data", [he.open_session(0, 0), he.open_session(0, 1), he.reg_read(0, 1, SCRATCH)],
                         ids=["open 0 0", "open 0 1", "read"])
def test_session_zero_is_always_refused(bench, data):
    assert bench.answer(data) == he.response(data, BAD_SESSION, 0)
    assert bench.board.session == 0
    assert bench.board.executed == 0

    bench.open(3, 0)
    assert bench.answer(data) == he.response(data, BAD_SESSION, 0)
    assert bench.board.session == 3


# OPEN_SESSION

@pytest.mark.parametrize("sequence", [0, 1, 0x7FFF, 0xFFFF, 20000])
def test_open_session_is_accepted_whatever_its_number_and_sets_the_numbering(bench, sequence):
    stored = bench.open(0x4321, sequence)
    assert bench.board.session == 0x4321
    bench.replays(he.open_session(0x4321, sequence), stored)
    bench.silent(he.reg_read(0x4321, (sequence - 1) & 0xFFFF, SCRATCH))
    bench.silent(he.reg_read(0x4321, (sequence + 2) & 0xFFFF, SCRATCH))
    bench.executes(he.reg_read(0x4321, (sequence + 1) & 0xFFFF, SCRATCH), payload=[0])


def test_open_of_a_new_session_resets_the_numbering_downwards(bench):
    bench.open(1, 500)
    bench.executes(he.reg_write(1, 501, SCRATCH, 1))
    bench.open(2, 3)
    assert bench.board.session == 2
    bench.executes(he.reg_write(2, 4, SCRATCH, 2))
    assert bench.answer(he.reg_read(1, 502, SCRATCH)) == he.response(he.reg_read(1, 502, SCRATCH), BAD_SESSION, 0)


def test_duplicate_open_session_of_the_current_session_is_sequenced(bench):
    bench.open(9, 0)
    bench.executes(he.reg_write(9, 1, SCRATCH, 0x10))
    stored = bench.executes(he.reg_write(9, 2, SCRATCH, 0x20))

    # A late copy is old, a copy with the last number collects the REG_WRITE response
    bench.silent(he.open_session(9, 0))
    bench.silent(he.open_session(9, 1))
    bench.replays(he.open_session(9, 2), stored)
    assert he.parse_response(stored)["opcode"] == he.REG_WRITE | 0x80

    # No rollback: number 1 is still old
    bench.silent(he.reg_write(9, 1, SCRATCH, 0x99))
    bench.executes(he.open_session(9, 3))
    assert bench.board.session == 9
    assert bench.scratch(9, 4) == 0x20


@pytest.mark.parametrize("first", [0, 1, 19999, 20000, 20001])
def test_restarted_host_opens_while_the_board_holds_20000(bench, first):
    bench.open(0x1111, 19990)
    for sequence in range(19991, 20001):
        stale = bench.executes(he.reg_write(0x1111, sequence, SCRATCH, sequence))

    # The new session is executed whatever its first number, never answered from the stale response
    reply = bench.open(0x2222, first)
    assert reply != stale
    assert he.parse_response(reply)["opcode"] == 0x81
    assert bench.board.session == 0x2222

    stale_repeat = he.reg_write(0x1111, 20000, SCRATCH, 20000)
    assert bench.answer(stale_repeat) == he.response(stale_repeat, BAD_SESSION, 0)
    bench.executes(he.reg_write(0x2222, (first + 1) & 0xFFFF, SCRATCH, 0x77))
    assert bench.scratch(0x2222, (first + 2) & 0xFFFF) == 0x77


# EPOCH AND RESETS

def test_epoch_counts_domain_resets_and_is_carried_in_every_response(bench):
    assert bench.board.epoch == 0
    bench.open(1, 0)
    for epoch in (1, 2, 3):
        bench.board.domain_reset()
        assert bench.board.epoch == epoch
        assert he.parse_response(bench.executes(he.reg_read(1, epoch, SCRATCH), payload=[0]))["epoch"] == epoch
        refused = he.reg_read(2, epoch, SCRATCH)
        assert bench.answer(refused) == he.response(refused, BAD_SESSION, epoch)


def test_responses_and_packets_before_any_domain_reset_carry_epoch_0(bench):
    assert he.parse_response(bench.open(1, 0))["epoch"] == 0
    assert he.parse_response(bench.answer(he.reg_read(1, 1, SCRATCH)))["epoch"] == 0
    pushed, _ = push(bench, 0, 3)
    assert [he.parse_packet(packet)["epoch"] for packet in pushed] == [0]
    refused = he.reg_read(2, 0, SCRATCH)
    assert he.parse_response(bench.answer(refused))["epoch"] == 0
    # A global reset after domain resets starts again from 0.
    bench.board.domain_reset()
    bench.board.global_reset()
    assert he.parse_response(bench.open(2, 0))["epoch"] == 0


def test_epoch_wraps_at_8_bits(bench):
    for _ in range(255):
        bench.board.domain_reset()
    assert bench.board.epoch == 255
    bench.board.domain_reset()
    assert bench.board.epoch == 0
    bench.board.domain_reset()
    assert bench.board.epoch == 1


def test_sequence_state_and_stored_response_survive_domain_reset(bench):
    bench.open(4, 0)
    stored = bench.executes(he.mem_write(4, 1, he.CHANNEL_0, 0x300200, [1, 2, 3]))
    bench.board.domain_reset()
    assert bench.board.session == 4
    reply = bench.replays(he.mem_write(4, 1, he.CHANNEL_0, 0x300200, [1, 2, 3]), stored)
    assert reply[11] == 1 and reply[:11] + reply[12:] == stored[:11] + stored[12:]
    bench.silent(he.open_session(4, 0))
    bench.executes(he.mem_read(4, 2, he.CHANNEL_0, 0x300200, 3), payload=[1, 2, 3])


def test_global_reset_clears_session_numbering_and_epoch(bench):
    bench.open(4, 100)
    bench.executes(he.reg_write(4, 101, SCRATCH, 1))
    bench.board.domain_reset()
    bench.board.global_reset()
    assert (bench.board.session, bench.board.epoch) == (0, 0)

    old = he.reg_write(4, 101, SCRATCH, 1)
    assert bench.answer(old) == he.response(old, BAD_SESSION, 0)
    old_next = he.reg_write(4, 102, SCRATCH, 1)
    assert bench.answer(old_next) == he.response(old_next, BAD_SESSION, 0)

    # The same ID is a new session again, so its OPEN_SESSION executes even at an old number
    bench.open(4, 100)
    assert bench.board.session == 4


def test_requested_sys_clk_reset_comes_after_its_response_and_once(bench):
    bench.open(1, 0)
    request = he.reg_write(1, 1, RESET_CTRL, SYS_RESET)
    stored = bench.answer(request)
    assert stored == he.response(request, OK, 0)
    assert bench.board.epoch == 1

    # The repeat after the reset is a replay, which carries the new epoch and resets nothing
    for _ in range(3):
        bench.replays(request, stored)
        assert bench.board.epoch == 1
    bench.executes(he.reg_read(1, 2, SCRATCH), payload=[0])


def test_requested_engine_reset_leaves_the_epoch(bench):
    bench.open(1, 0)
    bench.executes(he.reg_write(1, 1, RESET_CTRL, he.ENGINE_RESET))
    assert bench.board.epoch == 0


# REQUEST CHECKS

ERRORS = [
    ("unknown opcode 0", he.request(1, 1, 0x00), BAD_OPCODE),
    ("unknown opcode 8", he.request(1, 1, 0x08), BAD_OPCODE),
    ("response opcode", he.request(1, 1, 0x82, length=1, address=SCRATCH), BAD_OPCODE),
    ("result opcode", he.request(1, 1, 0x40), BAD_OPCODE),
    ("opcode before length", he.request(1, 1, 0x09, length=7, address=3, payload=[1]), BAD_OPCODE),
    ("open with length", he.request(1, 1, he.OPEN_SESSION, length=1), BAD_LENGTH),
    ("open with payload", he.request(1, 1, he.OPEN_SESSION, payload=[0]), BAD_LENGTH),
    ("read length 0", he.request(1, 1, he.REG_READ, length=0, address=SCRATCH), BAD_LENGTH),
    ("read length 2", he.request(1, 1, he.REG_READ, length=2, address=SCRATCH), BAD_LENGTH),
    ("read with payload", he.request(1, 1, he.REG_READ, length=1, address=SCRATCH, payload=[5]), BAD_LENGTH),
    ("read with odd tail", he.reg_read(1, 1, SCRATCH) + b"\x00\x00", BAD_LENGTH),
    ("write without payload", he.request(1, 1, he.REG_WRITE, length=1, address=SCRATCH), BAD_LENGTH),
    ("write two words", he.request(1, 1, he.REG_WRITE, length=1, address=SCRATCH, payload=[5, 6]), BAD_LENGTH),
    ("length before address", he.request(1, 1, he.REG_READ, length=2, address=0x10011), BAD_LENGTH),
    ("mem write length 0", he.request(1, 1, he.MEM_WRITE, flags=1, length=0, address=0x300000), BAD_LENGTH),
    ("mem write 257", he.mem_write(1, 1, he.CHANNEL_0, 0x300000, list(range(257))), BAD_LENGTH),
    ("mem write short", he.request(1, 1, he.MEM_WRITE, flags=1, length=3, address=0x300000, payload=[1, 2]),
     BAD_LENGTH),
    ("mem read 257", he.mem_read(1, 1, he.CHANNEL_0, 0x300000, 257), BAD_LENGTH),
    ("mem read with payload", he.request(1, 1, he.MEM_READ, flags=1, length=1, address=0x300000, payload=[1]),
     BAD_LENGTH),
    ("resend with length", he.request(1, 1, he.RESULT_RESEND, length=1), BAD_LENGTH),
    ("ack with length", he.request(1, 1, he.RESULT_ACK, length=1), BAD_LENGTH),
    ("register bit 0", he.reg_read(1, 1, 0x0011), BAD_ADDRESS),
    ("register bit 1", he.reg_write(1, 1, 0x0012, 5), BAD_ADDRESS),
    ("register bit 16", he.reg_write(1, 1, 0x10010, 5), BAD_ADDRESS),
    ("mem address bit 23", he.mem_write(1, 1, he.CHANNEL_0, 0x800000, [1]), BAD_ADDRESS),
    ("mem read bit 31", he.mem_read(1, 1, he.CHANNEL_0, 0x80300000, 1), BAD_ADDRESS),
    ("mem write mask 00", he.mem_write(1, 1, 0b00, 0x300000, [1]), BAD_ADDRESS),
    ("mem read both", he.mem_read(1, 1, he.BOTH_CHANNELS, 0x300000, 1), BAD_ADDRESS),
    ("mem read mask 00", he.mem_read(1, 1, 0b00, 0x300000, 1), BAD_ADDRESS),
    ("mem flags bit 2", he.mem_write(1, 1, 0b101, 0x300000, [1]), BAD_ADDRESS),
    ("line slot crossed", he.mem_write(1, 1, he.BOTH_CHANNELS, 0x3001F8, list(range(9))), BAD_ADDRESS),
    ("read slot crossed", he.mem_read(1, 1, he.CHANNEL_1, 0x300101, 256), BAD_ADDRESS),
    ("ack low half", he.request(1, 1, he.RESULT_ACK, address=0x00000001), BAD_ADDRESS),
]


@pytest.mark.parametrize("data, status", [(data, status) for _, data, status in ERRORS],
                         ids=[name for name, _, _ in ERRORS])
def test_broken_request_is_executed_changes_nothing_and_is_replayed(bench, data, status):
    bench.open(1, 0)
    stored = bench.executes(data, status=status)
    assert he.parse_response(stored)["length"] == 0
    bench.replays(data, stored)
    assert bench.memories[0].read_words(0x300000, 512) == [0] * 512
    assert bench.memories[1].read_words(0x300000, 512) == [0] * 512
    assert bench.scratch(1, 2) == 0
    assert bench.board.epoch == 0


@pytest.mark.parametrize("address, count", [(0x3001F8, 8), (0x3001FF, 1), (0x300100, 256), (0x7FFE00, 256)])
def test_memory_request_up_to_the_end_of_its_line_slot_is_taken(bench, address, count):
    bench.open(1, 0)
    words = [0x0100_0000 * (i % 200) + i for i in range(count)]
    bench.executes(he.mem_write(1, 1, he.CHANNEL_1, address, words))
    bench.executes(he.mem_read(1, 2, he.CHANNEL_1, address, count), payload=words)


def test_unmapped_register_reads_zero(bench):
    bench.open(1, 0)
    bench.executes(he.reg_read(1, 1, 0xFFFC), payload=[0])


# MEMORY

def test_mem_write_to_both_channels_then_read_each(bench):
    bench.open(1, 0)
    words = [(0x9E3779B9 * (i + 1)) & 0xFFFFFFFF for i in range(256)]
    words[0] = 0x44332211
    bench.executes(he.mem_write(1, 1, he.BOTH_CHANNELS, 0x300000, words))
    assert bench.memories[0].read_words(0x300000, 256) == words
    assert bench.memories[1].read_words(0x300000, 256) == words

    bench.executes(he.mem_read(1, 2, he.CHANNEL_0, 0x300000, 256), payload=words)
    reply = bench.executes(he.mem_read(1, 3, he.CHANNEL_1, 0x300000, 256), payload=words)
    assert reply[16:20] == bytes([0x44, 0x33, 0x22, 0x11])


def test_mem_write_to_one_channel_leaves_the_other(bench):
    bench.open(1, 0)
    bench.executes(he.mem_write(1, 1, he.CHANNEL_1, 0x400010, [0xAAAA5555, 0x12345678]))
    bench.executes(he.mem_read(1, 2, he.CHANNEL_0, 0x400010, 2), payload=[0, 0])
    bench.executes(he.mem_read(1, 3, he.CHANNEL_1, 0x400010, 2), payload=[0xAAAA5555, 0x12345678])
    bench.executes(he.mem_write(1, 4, he.CHANNEL_0, 0x400011, [0xFFFFFFFF]))
    assert bench.memories[0].read_words(0x400010, 3) == [0, 0xFFFFFFFF, 0]
    assert bench.memories[1].read_words(0x400010, 3) == [0xAAAA5555, 0x12345678, 0]


def test_memory_preset_in_the_channel_is_read_back(bench):
    bench.memories[1].write_words(0x000400, [5, 6, 7])
    bench.open(1, 0)
    bench.executes(he.mem_read(1, 1, he.CHANNEL_1, 0x000400, 3), payload=[5, 6, 7])


# RESULT PACKETS

@pytest.mark.parametrize("total", [1, 5, 31, 32, 33, 40, 64, 65, 97])
def test_result_packets_of_a_sheet(bench, total):
    bench.open(0x0BEE, 0)
    bench.board.domain_reset()
    pushed, records = push(bench, 0, total)
    assert pushed == he.packets(0x0BEE, 0, records, 1)
    assert len(pushed) == -(-total // 32)
    for index, packet in enumerate(pushed):
        fields = he.parse_packet(packet)
        assert fields["records"] == records[32 * index:32 * index + 32]
        assert fields["tail"] == 0


def test_result_packet_bytes_are_big_endian(bench):
    bench.open(0x0102, 0)
    records = [[0x11223344, 0x55667788, 0x99AABBCC, 0xDDEEFF00, 1, 2, 3, 0x80000000]]
    pushed = bench.board.push_results(0, records, he.end_record(0, 1))
    assert [bytes(packet) for packet in pushed] == [bytes.fromhex(
        "4647 0102 0000 41 00 0002 00 00 0000 0001"
        "11223344 55667788 99aabbcc ddeeff00 00000001 00000002 00000003 80000000"
        "80000000 00000001 00000000 00000000 00000000 00000000 00000000 00000000")]


def test_sheets_are_numbered_from_0_after_the_global_reset(bench):
    bench.open(1, 0)
    for sheet in range(5):
        pushed, _ = push(bench, sheet, 3)
        assert [he.parse_packet(packet)["sheet"] for packet in pushed] == [sheet]


def test_ring_holds_every_record_on_channel_0(bench):
    bench.open(1, 0)
    written = {}
    for sheet in range(4):
        _, written[sheet] = push(bench, sheet, 33 + 10 * sheet)

    for sheet in (1, 2, 3):
        words = [word for record in written[sheet] for word in record]
        assert bench.memories[0].read_words(he.ring_address(sheet), len(words)) == words
    assert bench.memories[1].read_words(he.RING_BASE, 3 * he.RING_ENTRY_WORDS) == [0] * 3 * he.RING_ENTRY_WORDS


def test_packets_are_kept_but_not_pushed_without_a_session(bench):
    pushed, records = push(bench, 0, 40)
    assert pushed == []
    words = [word for record in records for word in record]
    assert bench.memories[0].read_words(he.ring_address(0), len(words)) == words

    # The note does not say which session ID a packet that was never pushed carries, so bytes 2 and 3 are left out
    bench.open(3, 0)
    for index, packet in enumerate(he.packets(3, 0, records, 0)):
        reply = bench.answer(he.result_resend(3, 1 + index, 0, index))
        assert reply[:16] == he.response(he.result_resend(3, 1 + index, 0, index), OK, 0,
                                         he.packet_words(packet))[:16]
        assert reply[16:18] + reply[20:] == packet[:2] + packet[4:]


def test_resend_returns_the_kept_packet_byte_for_byte(bench):
    bench.open(1, 0)
    pushed, _ = push(bench, 0, 70)
    for index, packet in enumerate(pushed):
        reply = bench.executes(he.result_resend(1, 1 + index, 0, index), payload=he.packet_words(packet))
        assert reply[16:] == packet
        assert he.parse_response(reply)["length"] == 4 + 8 * he.parse_packet(packet)["count"]


def test_resend_after_a_domain_reset_carries_the_current_epoch(bench):
    bench.open(1, 0)
    pushed, _ = push(bench, 0, 40)
    bench.board.domain_reset()
    bench.board.domain_reset()
    for index, packet in enumerate(pushed):
        reply = bench.executes(he.result_resend(1, 1 + index, 0, index),
                               payload=he.packet_words(he.with_epoch(packet, 2)))
        assert he.parse_packet(reply[16:])["flags"] == 0


def test_resend_of_a_sheet_that_left_the_ring_is_no_sheet(bench):
    bench.open(1, 0)
    kept = {sheet: push(bench, sheet, 40)[0] for sheet in range(4)}

    gone = he.result_resend(1, 1, 0, 0)
    assert bench.answer(gone) == he.response(gone, NO_SHEET, 0)
    for sheet, number in ((1, 2), (2, 3), (3, 4)):
        bench.executes(he.result_resend(1, number, sheet, 1), payload=he.packet_words(kept[sheet][1]))
    bench.executes(he.result_resend(1, 5, 4, 0), status=NO_SHEET)
    bench.executes(he.result_resend(1, 6, 0xFFFF, 0), status=NO_SHEET)


def test_resend_past_the_end_of_an_ended_sheet_is_bad_address(bench):
    bench.open(1, 0)
    push(bench, 0, 40)
    bench.executes(he.result_resend(1, 1, 0, 2), status=BAD_ADDRESS)
    bench.executes(he.result_resend(1, 2, 0, 0xFFFF), status=BAD_ADDRESS)


def test_result_ack(bench):
    bench.open(1, 0)
    pushed, _ = push(bench, 0, 40)
    push(bench, 1, 2)

    bench.executes(he.result_ack(1, 1, 0))
    bench.executes(he.result_ack(1, 2, 0))
    bench.executes(he.result_ack(1, 3, 1))
    bench.executes(he.result_ack(1, 4, 2), status=NO_SHEET)

    # An acknowledged sheet stays in the ring until a new sheet claims its entry
    bench.executes(he.result_resend(1, 5, 0, 0), payload=he.packet_words(pushed[0]))
    push(bench, 2, 1)
    push(bench, 3, 1)
    bench.executes(he.result_ack(1, 6, 0), status=NO_SHEET)
    bench.executes(he.result_ack(1, 7, 3))


# OPEN SHEETS, END REPEATS AND CUT REQUESTS

def test_open_sheet_answers_not_ended_until_its_end_packet(bench):
    bench.open(1, 0)
    records = he.job_records(0, 39)
    first = [bytes(packet) for packet in bench.board.push_records(records)]
    assert first == he.packets(1, 0, records[:32] + [[0] * 8], 0)[:1]

    bench.executes(he.result_resend(1, 1, 0, 0), payload=he.packet_words(first[0]))
    bench.executes(he.result_resend(1, 2, 0, 1), status=he.NOT_ENDED)
    bench.executes(he.result_resend(1, 3, 0, 9), status=he.NOT_ENDED)
    bench.executes(he.result_ack(1, 4, 0), status=he.NOT_ENDED)
    assert bench.board.repeat_end_packets() == []

    end = [bytes(packet) for packet in bench.board.end_sheet(he.end_record(0, 39))]
    assert end == he.packets(1, 0, records + [he.end_record(0, 39)], 0)[1:]
    bench.executes(he.result_resend(1, 5, 0, 1), payload=he.packet_words(end[0]))
    bench.executes(he.result_resend(1, 6, 0, 2), status=BAD_ADDRESS)
    bench.executes(he.result_ack(1, 7, 0))


def test_end_packets_repeat_until_acknowledged_oldest_first(bench):
    bench.open(1, 0)
    ends = {sheet: push(bench, sheet, 33 if sheet else 3)[0][-1] for sheet in range(3)}
    bench.board.domain_reset()

    def repeats():
        return [bytes(packet) for packet in bench.board.repeat_end_packets()]

    expected = [he.with_epoch(bytes([*ends[sheet][:7], he.REPEAT]) + ends[sheet][8:], 1) for sheet in range(3)]
    assert repeats() == expected
    assert repeats() == expected

    bench.executes(he.result_ack(1, 1, 1))
    assert repeats() == [expected[0], expected[2]]

    # A new sheet that claims entry 0 ends the repeats of sheet 0
    push(bench, 3, 1)
    bench.executes(he.result_ack(1, 2, 2))
    assert [he.parse_packet(packet)["sheet"] for packet in repeats()] == [3]


def test_end_packets_are_not_repeated_without_a_session(bench):
    push(bench, 0, 3)
    assert bench.board.repeat_end_packets() == []
    bench.open(2, 0)
    assert [he.parse_packet(bytes(packet))["flags"] for packet in bench.board.repeat_end_packets()] == [he.REPEAT]


def test_domain_reset_loses_unsealed_records_and_counts_them_in_the_end_record(bench):
    bench.open(1, 0)
    records = he.job_records(0, 40)
    sealed = [bytes(packet) for packet in bench.board.push_records(records)]
    assert len(sealed) == 1
    bench.board.domain_reset()

    # eight records of the packet being filled are gone, so word 4 says 8 and RESULTS_LOST
    end = he.end_record(0, 40)
    counted = end[:4] + [8 | he.END_RESULTS_LOST] + end[5:]
    assert [bytes(packet) for packet in bench.board.end_sheet(end)] == [bytes.fromhex(
        "4647 0001 0000 41 02 0001 00 01 0001 0002") + b"".join(word.to_bytes(4, "big") for word in counted)]
    bench.executes(he.result_resend(1, 1, 0, 0), payload=he.packet_words(he.with_epoch(sealed[0], 1)))
    assert bench.board.results_lost == 8


def test_sealed_packets_survive_a_domain_reset_so_a_whole_sheet_loses_nothing(bench):
    bench.open(1, 0)
    records = he.job_records(0, 32)
    bench.board.push_records(records)
    bench.board.domain_reset()
    pushed = [bytes(packet) for packet in bench.board.end_sheet(he.end_record(0, 32))]
    assert pushed == he.packets(1, 0, records + [he.end_record(0, 32)], 1)[1:]
    assert bench.board.results_lost == 0


def test_records_lost_before_a_sheet_opens_are_counted(bench):
    # the first three records of sheet 0 were in the result FIFO at the reset
    bench.open(1, 0)
    bench.board.domain_reset()
    records = he.job_records(0, 10)[3:]
    pushed = [bytes(packet) for packet in bench.board.push_results(0, records, he.end_record(0, 10))]
    end = he.end_record(0, 10)
    end[4] = 3 | he.END_RESULTS_LOST
    assert pushed == he.packets(1, 0, records + [end], 1, end_flags=he.LOST)


def test_records_repeated_after_an_engine_restart_count_no_loss(bench):
    bench.open(1, 0)
    records = he.job_records(0, 4)
    pushed = bench.board.push_results(0, records[:2] + records, he.end_record(0, 4))
    assert he.parse_packet(bytes(pushed[-1]))["records"][-1] == he.end_record(0, 4)


def test_lost_end_record_is_rebuilt_when_the_sheet_tag_changes(bench):
    bench.open(1, 0)
    first = he.job_records(0, 34)
    assert len(bench.board.push_records(first, tag=0)) == 1
    bench.board.domain_reset()

    # the end-of-sheet record of sheet 0 was in the result FIFO, so the next
    # record to arrive is sheet 1's, with tag 1
    second = he.job_records(1, 2)
    pushed = [bytes(packet) for packet in bench.board.push_records(second, tag=1)]
    rebuilt = [2 << 30, 0, 0, 0, he.END_RESULTS_LOST | he.END_REBUILT, 0, 0, 0]
    assert pushed == he.packets(1, 0, first[:32] + [rebuilt], 1, end_flags=he.LOST)[1:]
    bench.executes(he.result_ack(1, 1, 0))

    pushed = [bytes(packet) for packet in bench.board.end_sheet(he.end_record(1, 2), tag=1)]
    assert pushed == he.packets(1, 1, second + [he.end_record(1, 2)], 1)
    bench.executes(he.result_ack(1, 2, 1))
    assert bench.board.results_lost == 1 << 16


def test_lost_end_record_of_the_last_sheet_is_rebuilt_after_the_idle_time(bench):
    bench.open(1, 0)
    records = he.job_records(0, 33)
    bench.board.push_records(records, tag=0)
    bench.board.domain_reset()
    bench.executes(he.result_ack(1, 1, 0), status=he.NOT_ENDED)

    pushed = [bytes(packet) for packet in bench.board.close_lost_sheet()]
    rebuilt = [2 << 30, 0, 0, 0, he.END_RESULTS_LOST | he.END_REBUILT, 0, 0, 0]
    assert pushed == he.packets(1, 0, records[:32] + [rebuilt], 1, end_flags=he.LOST)[1:]
    bench.executes(he.result_resend(1, 2, 0, 1), payload=he.packet_words(pushed[0]))
    bench.executes(he.result_ack(1, 3, 0))
    assert bench.board.close_lost_sheet() == []


def test_end_record_with_another_number_renumbers_the_sheets_that_follow(bench):
    bench.open(1, 0)
    records = he.job_records(0, 2)
    pushed = [bytes(packet) for packet in bench.board.push_results(0, records, he.end_record(7, 2))]
    assert pushed == he.packets(1, 0, records + [he.end_record(7, 2)], 0, end_flags=he.RENUMBERED)

    records = he.job_records(8, 2)
    pushed = [bytes(packet) for packet in bench.board.push_results(8, records, he.end_record(8, 2))]
    assert pushed == he.packets(1, 8, records + [he.end_record(8, 2)], 0)
    words = [word for record in records + [he.end_record(8, 2)] for word in record]
    assert bench.memories[0].read_words(he.ring_address(8), len(words)) == words


def test_sheet_count_wrap_takes_the_entry_of_sheet_65535_early(bench):
    bench.open(1, 0)
    kept = {}
    for sheet in (65534, 65535):
        records = he.job_records(sheet, 1) + [he.end_record(sheet, 1)]
        kept[sheet] = [bytes(packet) for packet in bench.board.push_records(records[:1], sheet=sheet)]
        kept[sheet] += [bytes(packet) for packet in bench.board.end_sheet(records[1])]
        assert kept[sheet] == he.packets(1, sheet, records, 0)

    bench.board.push_records(he.job_records(0, 1))
    bench.executes(he.result_resend(1, 1, 65535, 0), status=NO_SHEET)
    bench.executes(he.result_resend(1, 2, 65534, 0), payload=he.packet_words(kept[65534][0]))
    bench.executes(he.result_resend(1, 3, 0, 0), status=he.NOT_ENDED)


@pytest.mark.parametrize("taken", [False, True])
def test_request_cut_after_commit_is_stored_as_interrupted(bench, taken):
    bench.open(1, 0)
    bench.executes(he.reg_write(1, 1, SCRATCH, 0x11))
    bench.board.interrupt_next(taken=taken)
    request = he.reg_write(1, 2, SCRATCH, 0x22)
    executed = bench.board.executed
    assert bench.send(request) == []
    assert bench.board.executed == executed + 1
    assert bench.board.epoch == 1

    for _ in range(2):
        assert bench.answer(request) == he.response(request, he.INTERRUPTED, 1)
    assert bench.board.executed == executed + 1
    assert bench.scratch(1, 3) == (0x22 if taken else 0x11)


# DIRECTED CASES

# The case files give the start and the sheets in words, so each case's setup is written here.
# Total record counts include the end-of-sheet record.
SETUP = {
    "end_repeat_before_session": dict(opened=False, sheets=[(0, 40), (1, 40)], pushes="none"),
    "open_duplicate_after_reset": dict(opened=False, sheets=[], pushes="none"),
    "quiet_after_last_ack": dict(opened=True, sheets=[(0, 5)], pushes="kept"),
    "replay_behind_commit": dict(opened=True, sheets=[], pushes="none"),
    "replay_during_transmit": dict(opened=True, sheets=[], pushes="none"),
    "requested_reset_replay": dict(opened=True, sheets=[], pushes="none"),
    "resend_evicted_sheet": dict(opened=True, sheets=[(0, 40), (1, 40), (2, 40), (3, 40)], pushes="lost"),
    "restart_without_quiet_time": dict(opened=False, sheets=[], pushes="none"),
    "stale_open_earlier_session": dict(opened=False, sheets=[], pushes="none"),
}

# A window of the case runs one tick of the 2 ms repeat timer per whole 2 ms
REPEAT_PERIOD_US = 2000

OPENED = "global reset, then OPEN_SESSION (session 1, sequence 0) answered OK"
CASE_KEYS = {"name", "found_by", "shows", "start", "sheets", "steps", "back_to_back"}
STEP_KEYS = {"send", "keep_copy", "hold_in_network", "in_first_cycle_after_reset", "send_copy", "release", "expect",
             "drop_in_network", "expect_pushes_within_us", "pushes", "forbid", "sys_clk_reset",
             "expect_sys_clk_reset", "no_sys_clk_reset_within_us", "no_response_within_us", "no_frame_within_us",
             "wait_for"}
EXPECT_KEYS = {"session", "sequence", "opcode", "status", "epoch", "length", "data", "data_not", "packet",
               "same_bytes_as"}
PACKET_KEYS = {"opcode", "sheet", "index", "count", "records", "flags", "records_from"}

REGISTERS = {"SCRATCH": SCRATCH, "RESET_CTRL": RESET_CTRL, "CTRL": RESET_CTRL}
STATUSES = {name: getattr(he, name) for name in ("OK", "BAD_SESSION", "BAD_OPCODE", "BAD_LENGTH", "BAD_ADDRESS",
                                                  "INTERRUPTED", "NO_SHEET", "NOT_ENDED")}


def case_files():
    return sorted(CASES.glob("*.json"))


def case_value(text):
    if isinstance(text, int):
        return text
    if text == "SYS_RESET":
        return SYS_RESET
    return int(text, 0)


def case_request(fields):
    opcode = getattr(he, fields["opcode"])
    session, sequence = fields["session"], fields["sequence"]
    if opcode == he.OPEN_SESSION:
        return he.open_session(session, sequence)
    if opcode == he.REG_READ:
        return he.reg_read(session, sequence, REGISTERS[fields["register"]])
    if opcode == he.REG_WRITE:
        return he.reg_write(session, sequence, REGISTERS[fields["register"]], case_value(fields["data"]))
    if opcode == he.RESULT_RESEND:
        return he.result_resend(session, sequence, fields["sheet"], fields["packet"])
    if opcode == he.RESULT_ACK:
        return he.result_ack(session, sequence, fields["sheet"])
    raise AssertionError(f"no request built for {fields}")


def check_packet(fields, packet, records):
    """A pushed or resent packet against the case fields and the records the sheet was given."""
    got = he.parse_packet(packet)
    assert got["magic"] == he.MAGIC
    assert got["opcode"] == getattr(he, fields["opcode"])
    assert got["sheet"] == fields["sheet"]
    assert got["index"] == fields["index"]
    assert got["total"] == fields.get("count", 0)
    if "records" in fields:
        assert got["count"] == fields["records"]
    if "flags" in fields:
        assert got["flags"] == sum(getattr(he, flag) for flag in fields["flags"])
    start = 32 * got["index"]
    assert got["records"] == records[fields["sheet"]][start:start + got["count"]]


def matches(fields, packet):
    got = he.parse_packet(packet)
    return all(got[key] == (getattr(he, fields[key]) if key == "opcode" else fields[key])
               for key in ("opcode", "sheet", "index") if key in fields)


def ticks(bench, window_us):
    return [bytes(packet) for _ in range(window_us // REPEAT_PERIOD_US) for packet in bench.board.repeat_end_packets()]


@pytest.mark.parametrize("path", case_files(), ids=lambda path: path.stem)
def test_directed_case(path):
    case = json.loads(path.read_text())
    assert case["name"] == path.stem
    setup = SETUP[case["name"]]
    assert set(case) <= CASE_KEYS
    assert case["start"] == (OPENED if setup["opened"] else "global reset")
    for step in case["steps"]:
        assert set(step) <= STEP_KEYS, f"unknown step keys in {path.name}: {set(step) - STEP_KEYS}"
        assert set(step.get("expect", {})) <= EXPECT_KEYS
        packets = [step["expect"]["packet"]] if "packet" in step.get("expect", {}) else step.get("pushes", [])
        assert all(set(fields) <= PACKET_KEYS for fields in packets)
    bench = Bench()

    # START
    first_open = bench.open(1, 0) if setup["opened"] else None
    records, pushed = {}, []
    for sheet, total in setup["sheets"]:
        packets, records[sheet] = push(bench, sheet, total)
        if setup["pushes"] == "none":
            assert packets == []
        elif setup["pushes"] == "kept":
            pushed += packets
        else:
            assert packets != []

    # STEPS
    replies, held, kept = [], {}, {}
    epoch_mark = bench.board.epoch
    for number, step in enumerate(case["steps"]):
        if "send" in step:
            data = case_request(step["send"])
            if "keep_copy" in step:
                kept[step["keep_copy"]] = data
            if "hold_in_network" in step:
                held[step["hold_in_network"]] = data
            else:
                replies += bench.send(data)
        elif "send_copy" in step:
            replies += bench.send(kept[step["send_copy"]])
        elif "release" in step:
            replies += bench.send(held.pop(step["release"]))
        elif "expect" in step:
            assert replies, f"step {number}: no response"
            reply, fields = replies.pop(0), step["expect"]
            got = he.parse_response(reply)
            assert (got["magic"], got["session"], got["sequence"]) == (he.MAGIC, fields["session"], fields["sequence"])
            assert got["opcode"] == getattr(he, fields["opcode"]) | 0x80
            statuses = fields["status"] if isinstance(fields["status"], list) else [fields["status"]]
            assert got["status"] in [STATUSES[status] for status in statuses]
            assert got["epoch"] == fields["epoch"]
            if "length" in fields:
                assert got["length"] == fields["length"]
            if "data" in fields:
                assert got["words"] == [case_value(fields["data"])]
            if "data_not" in fields:
                assert got["words"] != [case_value(fields["data_not"])]
            if "packet" in fields:
                check_packet(fields["packet"], reply[16:], records)
            if "same_bytes_as" in fields:
                assert fields["same_bytes_as"] == "the first OPEN_SESSION response"
                assert reply == he.with_epoch(first_open, bench.board.epoch)
        elif "expect_pushes_within_us" in step:
            seen = pushed + ticks(bench, step["expect_pushes_within_us"])
            pushed = []
            for packet in seen:
                assert not any(matches(fields, packet) for fields in step.get("forbid", []))
                assert any(matches(fields, packet) for fields in step["pushes"])
            remaining = list(seen)
            for push_fields in step["pushes"]:
                while remaining and not matches(push_fields, remaining[0]):
                    remaining.pop(0)
                assert remaining, f"step {number}: no push matching {push_fields}"
                check_packet(push_fields, remaining.pop(0), records)
        elif "sys_clk_reset" in step:
            # The reset cuts the response before the pins, which the model can only show by losing it
            replies.clear()
            bench.board.domain_reset()
            epoch_mark = bench.board.epoch
        elif "expect_sys_clk_reset" in step:
            assert bench.board.epoch == (epoch_mark + 1) & 0xFF
            epoch_mark = bench.board.epoch
        elif "no_sys_clk_reset_within_us" in step:
            assert bench.board.epoch == epoch_mark
        elif "no_response_within_us" in step:
            assert replies == []
        elif "no_frame_within_us" in step:
            assert replies == [] and pushed == []
            assert ticks(bench, step["no_frame_within_us"]) == []
        elif "wait_for" in step:
            assert step["wait_for"] == "first record of sheet 3 sealed in a packet" and 3 in records
        else:
            raise AssertionError(f"step {number} of {path.name} has no meaning here: {step}")

    assert replies == [] and pushed == [] and held == {}


def test_every_directed_case_has_a_setup():
    assert sorted(path.stem for path in case_files()) == sorted(SETUP)


# JOB TABLES OF A LIVE SHEET

def test_mem_write_into_a_live_job_table_is_refused_whole_and_counted(bench):
    bench.open(1, 0)
    bench.board.live_buffers = {0}
    before = [bench.memories[c].read_words(0x410100, 2) for c in (0, 1)]
    stored = bench.executes(he.mem_write(1, 1, he.BOTH_CHANNELS, 0x410100, [0x11, 0x22]), status=protocol.TABLE_LIVE)
    assert [bench.memories[c].read_words(0x410100, 2) for c in (0, 1)] == before
    assert bench.board.table_refusals == 1

    # A repeat replays the refusal, and the address checks come first
    bench.replays(he.mem_write(1, 1, he.BOTH_CHANNELS, 0x410100, [0x11, 0x22]), stored)
    bench.executes(he.mem_write(1, 2, he.CHANNEL_0, 0x4001FF, [0x11, 0x22]), status=BAD_ADDRESS)
    assert bench.board.table_refusals == 1

    # Reads, the other buffer and a freed buffer are served
    bench.executes(he.mem_read(1, 3, he.CHANNEL_0, 0x410100, 2), payload=before[0])
    bench.executes(he.mem_write(1, 4, he.CHANNEL_1, 0x43FFFE, [0x33, 0x44]))
    bench.board.live_buffers = {1}
    bench.executes(he.mem_write(1, 5, he.BOTH_CHANNELS, 0x410100, [0x11, 0x22]))
    assert bench.memories[1].read_words(0x410100, 2) == [0x11, 0x22]
    bench.executes(he.mem_write(1, 6, he.CHANNEL_1, 0x420000, [0x55]), status=protocol.TABLE_LIVE)
    assert bench.board.table_refusals == 2
