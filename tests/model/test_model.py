"""Directed tests of the Baddeck-PG reference model."""

import pytest

from model.baddeck_model import (
    ADDRESS, BAD_LENGTH, BAD_REGISTER, BEAT_DATA, BEATS, CONTROL, COMMITTED, DISCARDED,
    DONE, DROPPED_COUNT, DUPLICATE, ERROR_COUNT, FILLING, FREE, HALF_STATUS, ID, ID_VALUE,
    IMMEDIATE, IN_RESET, LATE, LOG_STATUS, MICROCODE_ADDRESS, MICROCODE_DATA,
    MICROCODE_LOCKED, MISMATCH, NO_HALF, NO_ROOM, OPCODE, OVERRUN, POLL_MASK, POLL_VALUE,
    PORT_RESET, PORT_STATUS, QUARANTINE, RETIRED_COUNT, RUNNING, RX_LANE_RESET, START,
    TAG, TIMED_OUT, TIMEOUT, TX_LANE_RESET, UNDERRUN_COUNT, UNEXPECTED, Chip, FailRecord,
    beat_word, command_packet, commit_packet, emit, end, header, jump, log_read_packet,
    poll, port_register, register_read_packet, register_write_packet, wait,
)

TEST_TIMEOUT = 400
TEST_QUARANTINE = 100

WRITE_ENTRY = 0
READ_ENTRY = 64
POLL_ENTRY = 128
SPARE_ENTRY = 192

WRITE_OPCODE = 0x57
READ_OPCODE = 0xA5
POLL_OPCODE = 0x5A
TIMEOUT_MARKER = 0xEE

WRITE_PROGRAM = [
    emit(OPCODE, frame_start=True, continues=True, continues_last=True),
    emit(ADDRESS, words=4, continues=True, continues_last=True),
    emit(BEAT_DATA, repeat_beats=True, continues=True),
    end(),
]

READ_PROGRAM = [
    emit(OPCODE, frame_start=True, continues=True, continues_last=True),
    emit(TAG, continues=True, continues_last=True),
    emit(ADDRESS, words=4, continues=True, request=True),
    end(),
]

# Retries after a busy answer, and marks a timeout with one word
POLL_PROGRAM = [
    emit(OPCODE, frame_start=True, continues=True, continues_last=True),
    emit(TAG, continues=True, continues_last=True),
    emit(ADDRESS, words=4, continues=True, request=True),
    poll(POLL_ENTRY + 5, POLL_ENTRY + 7),
    end(),
    wait(10),
    jump(POLL_ENTRY),
    emit(IMMEDIATE, TIMEOUT_MARKER, frame_start=True),
    end(),
]


def write_command(address, data, opcode=WRITE_OPCODE):
    first = header(program=0, beats=len(data), data=True, opcode=opcode, address=address)
    return [first] + [beat_word(value) for value in data]


def read_command(address, expected=None, mask=0xFFFFFFFF, beats=1):
    if expected is None:
        return [header(program=1, read=True, beats=beats, opcode=READ_OPCODE, address=address)]
    first = header(program=1, read=True, beats=len(expected), data=True,
                   opcode=READ_OPCODE, address=address)
    return [first] + [beat_word(value, mask) for value in expected]


def poll_command(address):
    return [header(program=2, read=True, poll=True, opcode=POLL_OPCODE, address=address)]


def spare_command(beats=1):
    return [header(program=3, beats=beats)]


def frames(words):
    found = []
    for word in words:
        if word.frame_start or not found:
            found.append([])
        if word.strobe:
            found[-1].append(word.data)
    return found


class RequestParser:
    """Picks (tag, address) of each read request out of a lane's words."""

    def __init__(self):
        self.frame = []

    def feed(self, words):
        requests = []
        for word in words:
            if word.frame_start:
                self.frame = []
            if word.strobe:
                self.frame.append(word.data)
            if word.request and self.frame[0] in (READ_OPCODE, POLL_OPCODE):
                address = int.from_bytes(bytes(self.frame[2:6]), "little")
                requests.append((self.frame[1], address))
        return requests


def read_requests(words):
    return RequestParser().feed(words)


def load_spare(chip, port, program):
    chip.load_microcode(port, SPARE_ENTRY, program)
    chip.step(TEST_QUARANTINE + 1)


def submit(chip, port, commands, start=True):
    for words in commands:
        assert chip.send_command(port, words) == DONE
    assert chip.commit(port) == DONE
    if start:
        chip.start()


def run_dut(chip, port, answer, cycles, skip=()):
    """Steps the chip, answers read requests as the DUT would, returns their tags."""
    parser = RequestParser()
    tags = {}
    for _ in range(cycles):
        chip.step()
        for tag, address in parser.feed(chip.take_words(port)):
            tags[address] = tag
            if address not in skip:
                chip.reply(port, tag, answer(address))
    return tags


@pytest.fixture
def chip():
    chip = Chip()
    for port in (0, 1):
        assert chip.write(port_register(port, TIMEOUT), TEST_TIMEOUT) == DONE
        assert chip.write(port_register(port, QUARANTINE), TEST_QUARANTINE) == DONE
        chip.load_microcode(port, WRITE_ENTRY, WRITE_PROGRAM)
        chip.load_microcode(port, READ_ENTRY, READ_PROGRAM)
        chip.load_microcode(port, POLL_ENTRY, POLL_PROGRAM)
    chip.step(TEST_QUARANTINE + 1)
    return chip


# Host packets

def test_unknown_bytes_are_answered_one_by_one():
    chip = Chip()
    response = chip.host(bytes([0x00, 0x99, 0x32, 0x11, 0x51, 0x20, ID]))
    assert response == bytes([0xF0, 0x00, 0xF0, 0x99, 0xF0, 0x32, 0xF0, 0x11, 0xF0, 0x51,
                              0xA0, ID, DONE, 0x00, 0x01, 0xDD, 0xBA])
    assert chip.read(ERROR_COUNT) == (DONE, 5)


def test_packets_split_across_bytes_answer_in_order(chip):
    stream = (register_write_packet(port_register(1, POLL_VALUE), 0xCAFEF00D)
              + register_read_packet(port_register(1, POLL_VALUE))
              + command_packet(0, write_command(0x10, [1, 2]))
              + commit_packet(0)
              + log_read_packet(5)
              + bytes([0xE7]))
    response = b"".join(chip.host(bytes([byte])) for byte in stream)
    assert response == bytes([0x90, 0x68, DONE,
                              0xA0, 0x68, DONE, 0x0D, 0xF0, 0xFE, 0xCA,
                              0xB0, DONE,
                              0xC0, DONE,
                              0xD0, 0,
                              0xF0, 0xE7])


# Registers and errors

def test_register_map_reset_values_and_statuses():
    chip = Chip()
    assert chip.read(ID) == (DONE, ID_VALUE)
    for port in (0, 1):
        assert chip.read(port_register(port, TIMEOUT)) == (DONE, 12000)
        assert chip.read(port_register(port, QUARANTINE)) == (DONE, 12000)
        for offset in (POLL_VALUE, POLL_MASK, PORT_STATUS, UNDERRUN_COUNT, DROPPED_COUNT,
                       RETIRED_COUNT):
            assert chip.read(port_register(port, offset)) == (DONE, 0)
    for address in (CONTROL, HALF_STATUS, ERROR_COUNT, LOG_STATUS, MICROCODE_ADDRESS):
        assert chip.read(address) == (DONE, 0)

    # unused addresses and read-only registers
    assert chip.read(0x24) == (BAD_REGISTER, 0)
    assert chip.read(0x05) == (BAD_REGISTER, 0)
    assert chip.read(0x80) == (BAD_REGISTER, 0)
    assert chip.write(ID, 0) == BAD_REGISTER
    assert chip.write(HALF_STATUS, 0) == BAD_REGISTER
    assert chip.write(port_register(1, PORT_STATUS), 0) == BAD_REGISTER
    assert chip.write(port_register(0, RETIRED_COUNT), 0) == BAD_REGISTER
    assert chip.read(ERROR_COUNT) == (DONE, 7)

    # field widths
    assert chip.write(port_register(0, TIMEOUT), 0xFF123456) == DONE
    assert chip.read(port_register(0, TIMEOUT)) == (DONE, 0x123456)
    assert chip.write(MICROCODE_ADDRESS, 0xFFFF) == DONE
    assert chip.read(MICROCODE_ADDRESS) == (DONE, 0x1FF)
    assert chip.write(CONTROL, 0xFFFFFFC0) == DONE
    assert chip.read(CONTROL) == (DONE, 0)

    # any write clears the error count
    assert chip.write(ERROR_COUNT, 0x1234) == DONE
    assert chip.read(ERROR_COUNT) == (DONE, 0)


def test_microcode_is_reached_only_in_port_reset():
    chip = Chip()
    assert chip.write(MICROCODE_ADDRESS, 0x1FE) == DONE
    assert chip.write(MICROCODE_DATA, 0x12345678) == MICROCODE_LOCKED
    assert chip.read(MICROCODE_DATA) == (MICROCODE_LOCKED, 0)
    assert chip.read(MICROCODE_ADDRESS) == (DONE, 0x1FE)
    assert chip.read(ERROR_COUNT) == (DONE, 2)

    # writes in port 1 reset, wrapping within the port
    assert chip.write(CONTROL, PORT_RESET[1]) == DONE
    for value in (0x11111111, 0x22222222, 0x33333333):
        assert chip.write(MICROCODE_DATA, value) == DONE
    assert chip.read(MICROCODE_ADDRESS) == (DONE, 0x101)
    assert chip.write(MICROCODE_ADDRESS, 0x1FE) == DONE
    assert [chip.read(MICROCODE_DATA) for _ in range(3)] == [
        (DONE, 0x11111111), (DONE, 0x22222222), (DONE, 0x33333333)]

    # port 0 stays locked while only port 1 is in reset
    assert chip.write(MICROCODE_ADDRESS, 0x0FE) == DONE
    assert chip.write(MICROCODE_DATA, 0x44444444) == MICROCODE_LOCKED
    assert chip.microcode[0][0xFE] == 0


# Command buffer halves and discard

def test_halves_fill_commit_and_run_in_order(chip):
    assert chip.read(HALF_STATUS) == (DONE, 0)
    assert chip.send_command(0, write_command(0x10, [1])) == DONE
    assert chip.read(HALF_STATUS) == (DONE, FILLING)
    assert chip.commit(0) == DONE
    assert chip.read(HALF_STATUS) == (DONE, COMMITTED | 1 << 8)
    assert chip.send_command(0, write_command(0x20, [2])) == DONE
    assert chip.commit(0) == DONE
    assert chip.read(HALF_STATUS) == (DONE, COMMITTED | COMMITTED << 2)

    # both halves taken, so the next batch is refused whole
    assert chip.send_command(0, write_command(0x30, [3])) == NO_HALF
    assert chip.read(HALF_STATUS) == (DONE, COMMITTED | COMMITTED << 2 | 1 << 12)
    assert chip.send_command(0, write_command(0x40, [4])) == DISCARDED
    assert chip.commit(0) == DISCARDED
    assert chip.read(HALF_STATUS) == (DONE, COMMITTED | COMMITTED << 2)
    assert chip.read(ERROR_COUNT) == (DONE, 3)

    # A0 runs, then B0 follows and A0 is free for the host
    chip.start()
    assert chip.read(HALF_STATUS) == (DONE, RUNNING | COMMITTED << 2)
    chip.step()
    assert chip.read(HALF_STATUS) == (DONE, FREE | RUNNING << 2 | 1 << 9)
    assert chip.send_command(0, write_command(0x50, [5])) == DONE
    assert chip.read(HALF_STATUS) == (DONE, FILLING | RUNNING << 2 | 1 << 9)
    chip.step(100)
    addresses = [frame[1] for frame in frames(chip.take_words(0))]
    assert addresses == [0x10, 0x20]


def test_rejected_command_discards_the_batch(chip):
    assert chip.send_command(0, write_command(0x10, [1, 2])) == DONE
    words = write_command(0x20, [3, 4])
    assert chip.send_command(0, words[:2]) == BAD_LENGTH
    assert chip.read(HALF_STATUS) == (DONE, FREE | 1 << 12)
    assert chip.send_command(0, write_command(0x30, [5])) == DISCARDED
    assert chip.commit(0) == DISCARDED
    assert chip.read(HALF_STATUS) == (DONE, 0)

    # lengths the parser still has to consume
    assert chip.host(command_packet(0, [], count=0)) == bytes([0xB0, BAD_LENGTH])
    assert chip.commit(0) == DISCARDED
    long_packet = command_packet(0, [header()] * 10)
    assert chip.host(long_packet + register_read_packet(ID)) == bytes(
        [0xB0, BAD_LENGTH, 0xA0, ID, DONE, 0x00, 0x01, 0xDD, 0xBA])
    assert chip.commit(0) == DISCARDED

    # a commit with nothing filling is refused on its own
    assert chip.commit(0) == NO_HALF
    assert chip.read(HALF_STATUS) == (DONE, 0)
    assert chip.send_command(0, write_command(0x40, [6])) == DONE
    assert chip.commit(0) == DONE
    assert chip.read(ERROR_COUNT) == (DONE, 8)


def test_half_takes_at_most_256_words(chip):
    for index in range(28):
        assert chip.send_command(1, write_command(index, [index] * 8)) == DONE
    assert chip.send_command(1, write_command(0x99, [0x99] * 3)) == DONE
    assert chip.send_command(1, write_command(0x98, [0x98] * 8)) == NO_ROOM
    assert chip.read(HALF_STATUS) == (DONE, 1 << 13)
    assert chip.commit(1) == DISCARDED

    for index in range(256):
        assert chip.send_command(1, [header(opcode=index)]) == DONE
    assert chip.send_command(1, [header()]) == NO_ROOM


def test_port_reset_refuses_commands_without_discard(chip):
    assert chip.send_command(0, write_command(0x10, [1])) == DONE
    assert chip.commit(0) == DONE
    assert chip.send_command(0, write_command(0x20, [2])) == DONE
    assert chip.write(CONTROL, PORT_RESET[0]) == DONE
    assert chip.read(HALF_STATUS) == (DONE, 0)
    assert chip.send_command(0, write_command(0x30, [3])) == IN_RESET
    assert chip.commit(0) == IN_RESET
    assert chip.send_command(1, write_command(0x40, [4])) == DONE
    assert chip.read(HALF_STATUS) == (DONE, FILLING << 4)

    assert chip.write(CONTROL, 0) == DONE
    assert chip.send_command(0, write_command(0x50, [5])) == DONE
    assert chip.commit(0) == DONE
    assert chip.read(HALF_STATUS) == (DONE, COMMITTED | FILLING << 4 | 1 << 8)


# Start rule

def test_committed_half_waits_for_a_strobe(chip):
    submit(chip, 0, [write_command(0x10, [1])], start=False)
    chip.step(200)
    assert chip.take_words(0) == []
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 0)
    assert chip.write(START, 0x2) == DONE
    chip.step(200)
    assert chip.take_words(0) == []

    # register strobe
    assert chip.write(START, 0x1) == DONE
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 1 << 12)
    chip.step(200)
    assert [frame[1] for frame in frames(chip.take_words(0))] == [0x10]
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 0)

    # pin strobe, both ports on one strobe
    submit(chip, 0, [write_command(0x20, [2])], start=False)
    submit(chip, 1, [write_command(0x30, [3])], start=False)
    chip.step(200)
    assert chip.take_words(0) == [] and chip.take_words(1) == []
    chip.start()
    chip.step(200)
    assert [frame[1] for frame in frames(chip.take_words(0))] == [0x20]
    assert [frame[1] for frame in frames(chip.take_words(1))] == [0x30]


def test_later_halves_follow_without_a_strobe(chip):
    submit(chip, 0, [write_command(address, [address] * 8) for address in range(4)])
    chip.step(10)
    submit(chip, 0, [write_command(address, [address]) for address in range(4, 6)], start=False)
    assert chip.run_until(lambda: chip.read(HALF_STATUS)[1] & 0x3 == FREE, 500)
    submit(chip, 0, [write_command(address, [address]) for address in range(6, 8)], start=False)
    chip.step(400)
    assert [frame[1] for frame in frames(chip.take_words(0))] == list(range(8))

    # idle again, so the next half waits
    submit(chip, 0, [write_command(0x99, [0])], start=False)
    chip.step(200)
    assert chip.take_words(0) == []


def test_strobe_is_ignored_when_empty_or_running(chip):
    chip.start()
    submit(chip, 0, [write_command(0x10, [1])], start=False)
    chip.step(200)
    assert chip.take_words(0) == []

    # a strobe while running is not kept for later
    chip.start()
    chip.step(2)
    chip.start()
    chip.step(200)
    assert len(frames(chip.take_words(0))) == 1
    submit(chip, 0, [write_command(0x20, [2])], start=False)
    chip.step(200)
    assert chip.take_words(0) == []


# Microcode and command format

def test_emit_sources_and_marks(chip):
    submit(chip, 0, [write_command(0x44332211, [0xA0B0C0D0, 0x01020304])])
    chip.step(100)
    words = chip.take_words(0)
    assert [word.data for word in words] == [WRITE_OPCODE, 0x11, 0x22, 0x33, 0x44,
                                             0xD0, 0xC0, 0xB0, 0xA0, 0x04, 0x03, 0x02, 0x01]
    assert [word.continues for word in words] == [True] * 12 + [False]
    assert [word.frame_start for word in words] == [True] + [False] * 12
    assert not any(word.request for word in words)
    assert all(word.strobe for word in words)

    load_spare(chip, 1, [
        emit(IMMEDIATE, 0x3C, words=2, frame_start=True, continues=True, continues_last=True),
        emit(BEATS, strobe=False, continues=True, continues_last=True),
        emit(TAG, continues=True, continues_last=True),
        emit(IMMEDIATE, 0x99, words=3, continues=True, continues_last=False, request=True),
        end(),
    ])
    submit(chip, 1, [spare_command(beats=6)])
    chip.step(100)
    words = chip.take_words(1)
    assert [(word.data, word.strobe) for word in words] == [
        (0x3C, True), (0x3C, True), (5, False), (0, True), (0x99, True), (0x99, True),
        (0x99, True)]
    assert [word.continues for word in words] == [True] * 6 + [False]
    assert [word.frame_start for word in words] == [True] + [False] * 6
    assert [word.request for word in words] == [False] * 6 + [True]


def test_jump_skips_and_wait_holds_back_words(chip):
    load_spare(chip, 0, [
        emit(IMMEDIATE, 1, frame_start=True),
        jump(SPARE_ENTRY + 3),
        emit(IMMEDIATE, 0xBB, frame_start=True),
        wait(10),
        emit(IMMEDIATE, 2, frame_start=True),
        wait(50),
        emit(IMMEDIATE, 3, frame_start=True),
        end(),
    ])
    chip.vclk_running = False
    submit(chip, 0, [spare_command()])
    pushed = {}
    for _ in range(200):
        chip.step()
        for word in chip.ports[0].fifo:
            pushed.setdefault(word.data, chip.cycle)
    assert sorted(pushed) == [1, 2, 3]

    # one cycle per instruction, a taken jump costs at most two
    assert pushed[3] - pushed[2] == 51
    assert 12 <= pushed[2] - pushed[1] <= 13


def test_read_takes_tags_and_compares_under_mask(chip):
    submit(chip, 0, [
        read_command(0x100, [0x12345678]),
        read_command(0x200, [0xAAAA0000, 0xAAAA0000], mask=0xFFFF0000),
        read_command(0x300, beats=2),
    ])
    chip.step(100)
    requests = read_requests(chip.take_words(0))
    assert requests == [(0, 0x100), (1, 0x200), (2, 0x300)]
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 3)

    # replies out of order, retired in issue order
    chip.reply(0, 2, [0xDEAD, 0xBEEF])
    chip.reply(0, 1, [0xAAAA1234, 0xBBBB0000])
    chip.step(20)
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 0)
    assert chip.read_log() == []
    chip.reply(0, 0, [0x12345678])
    chip.step(20)
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 3)
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 0)
    assert chip.read_log() == [FailRecord(0xBBBB0000, 1, 1, 1, MISMATCH, 0)]


def test_poll_matches_only_beat_zero_of_its_own_tag(chip):
    for port in (0, 1):
        chip.write(port_register(port, POLL_VALUE), 0x1)
        chip.write(port_register(port, POLL_MASK), 0x1)
    submit(chip, 0, [read_command(0x100), poll_command(0x200), write_command(0x300, [7])])
    chip.step(100)
    assert read_requests(chip.take_words(0)) == [(0, 0x100), (1, 0x200)]

    # another read's reply meets the mask but is not the poll's
    chip.reply(0, 0, [0xFFFFFFFF])
    chip.step(100)
    assert chip.take_words(0) == []

    # busy, busy, ready
    answers = []
    tag = 1
    for status in (0x0, 0x2, 0x3):
        chip.reply(0, tag, [status])
        chip.step(100)
        found = frames(chip.take_words(0))
        answers.append([frame[0] for frame in found])
        if found and found[0][0] == POLL_OPCODE:
            tag = found[0][1]
    assert answers == [[POLL_OPCODE], [POLL_OPCODE], [WRITE_OPCODE]]
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 4)
    assert chip.read_log() == []


def test_poll_takes_the_timeout_branch(chip):
    submit(chip, 1, [poll_command(0x40), write_command(0x50, [1])])
    chip.step(TEST_TIMEOUT + 50)
    found = frames(chip.take_words(1))
    assert [frame[0] for frame in found] == [POLL_OPCODE, TIMEOUT_MARKER, WRITE_OPCODE]
    assert chip.read_log() == [FailRecord(0, 0, 0, 0, TIMED_OUT, 1)]
    status = chip.read(port_register(1, PORT_STATUS))[1]
    assert status >> 6 & 0x3F == 1


# Transmit lane

def test_lane_starts_bursts_on_four_words_or_the_last(chip):
    load_spare(chip, 0, [
        emit(IMMEDIATE, 1, words=3, frame_start=True, continues=True, continues_last=True),
        wait(20),
        emit(IMMEDIATE, 2, continues=True, continues_last=True),
        wait(20),
        emit(IMMEDIATE, 3),
        wait(20),
        emit(IMMEDIATE, 4, frame_start=True),
        end(),
    ])
    chip.vclk_running = False
    submit(chip, 0, [spare_command()])
    chip.step(5)
    assert chip.clock_lane(0, 5) == []

    chip.step(20)
    assert [word.data for word in chip.clock_lane(0, 6)] == [1, 1, 1, 2]
    assert chip.read(port_register(0, UNDERRUN_COUNT)) == (DONE, 2)
    chip.step(20)
    assert [word.data for word in chip.clock_lane(0, 3)] == [3]
    assert chip.clock_lane(0, 5) == []
    assert chip.read(port_register(0, UNDERRUN_COUNT)) == (DONE, 2)

    # a one-word burst goes at once
    chip.step(21)
    assert [word.data for word in chip.clock_lane(0, 1)] == [4]


def test_lane_sends_nothing_before_a_frame_start():
    chip = Chip()
    chip.load_microcode(1, SPARE_ENTRY, [
        emit(IMMEDIATE, 0x61),
        emit(IMMEDIATE, 0x62, frame_start=True),
        emit(IMMEDIATE, 0x63),
        end(),
    ])
    submit(chip, 1, [spare_command(), spare_command()])
    chip.step(50)
    assert [word.data for word in chip.take_words(1)] == [0x62, 0x63, 0x61, 0x62, 0x63]


def test_timer_starts_when_the_request_leaves_the_lane(chip):
    chip.vclk_running = False
    submit(chip, 0, [read_command(0x10, [0x1111]), read_command(0x20, [0x2222])])
    chip.step(3 * TEST_TIMEOUT)
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 0)
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 2)

    # a reply ahead of the sent count is filed as usual
    chip.reply(0, 0, [0x1111])
    chip.step(2)
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 1)

    assert read_requests(chip.clock_lane(0, 12)) == [(0, 0x10), (1, 0x20)]
    chip.step(TEST_TIMEOUT - 1)
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 1)
    chip.step(1)
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 2)
    assert chip.read_log() == [FailRecord(0, 1, 1, 0, TIMED_OUT, 0)]


# Receive lane and tags

def test_beats_not_filed_are_dropped_by_kind(chip):
    chip.reply(0, 7, [0x70])
    submit(chip, 0, [read_command(0x10, [0xA, 0xB]), read_command(0x20)])
    chip.step(50)
    assert read_requests(chip.take_words(0)) == [(0, 0x10), (1, 0x20)]
    chip.reply(0, 0, [0xA, 0xB, 0xC])
    chip.reply(0, 0, [0xD])
    chip.step(TEST_TIMEOUT + 10)
    chip.reply(0, 1, [0xE])
    assert chip.read_log() == [
        FailRecord(0x70, 0, 7, 0, UNEXPECTED, 0),
        FailRecord(0xC, 0, 0, 2, OVERRUN, 0),
        FailRecord(0xD, 0, 0, 0, DUPLICATE, 0),
        FailRecord(0, 1, 1, 0, TIMED_OUT, 0),
        FailRecord(0xE, 1, 1, 0, LATE, 0),
    ]
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 2)


def test_deframer_takes_back_to_back_frames_and_drops_cut_beats(chip):
    submit(chip, 1, [read_command(0x10, [0x01020304]), read_command(0x20, [0x05060708]),
                     read_command(0x30, [0x11, 0x22])])
    chip.step(50)
    assert [tag for tag, _ in read_requests(chip.take_words(1))] == [0, 1, 2]

    pairs = [(0, 0),
             (1, 0x01), (1, 8), (1, 7), (1, 6), (1, 5),
             (1, 0x00), (1, 4), (1, 3), (1, 2), (1, 1),
             (1, 0x22), (1, 0x11), (1, 0), (1, 0), (1, 0), (1, 0x22), (1, 0),
             (0, 0)]
    chip.receive(1, pairs)
    assert chip.read(port_register(1, DROPPED_COUNT)) == (DONE, 1)
    chip.step(TEST_TIMEOUT + 10)
    assert chip.read_log() == [FailRecord(0, 2, 2, 0, TIMED_OUT, 1)]
    assert chip.read(port_register(1, RETIRED_COUNT)) == (DONE, 3)


def test_tags_run_out_and_come_back_a_cycle_after_retire(chip):
    submit(chip, 0, [read_command(index) for index in range(33)])
    chip.step(400)
    requests = read_requests(chip.take_words(0))
    assert [tag for tag, _ in requests] == list(range(32))
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 32 | 1 << 12)

    chip.reply(0, 0, [0])
    chip.step()
    assert chip.ports[0].tag_state[0] == FREE
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 31 | 1 << 12)
    chip.step()
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 32 | 1 << 12)
    chip.step(50)
    assert read_requests(chip.take_words(0)) == [(0, 32)]


# Timeout and quarantine

def test_lost_reply_does_not_shift_later_compares(chip):
    def answer(address):
        return [0x1000 + address]

    submit(chip, 0, [read_command(index, answer(index)) for index in range(40)])
    tags = run_dut(chip, 0, answer, TEST_TIMEOUT + 400, skip={5})
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 40)
    assert chip.read_log() == [FailRecord(0, 5, tags[5], 0, TIMED_OUT, 0)]


def test_timed_out_tag_waits_out_its_quarantine(chip):
    submit(chip, 0, [read_command(0x10)])
    chip.step(TEST_TIMEOUT + 20)
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 1 << 6)
    assert chip.read_log() == [FailRecord(0, 0, 0, 0, TIMED_OUT, 0)]

    # the next read takes another tag while tag 0 is held
    submit(chip, 0, [read_command(0x20)])
    chip.step(20)
    assert read_requests(chip.take_words(0)) == [(0, 0x10), (1, 0x20)]
    chip.reply(0, 0, [0xAB])
    assert chip.read_log() == [FailRecord(0xAB, 0, 0, 0, LATE, 0)]

    chip.step(TEST_QUARANTINE)
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 1)
    chip.reply(0, 0, [0xCD])
    assert chip.read_log() == [FailRecord(0xCD, 0, 0, 0, UNEXPECTED, 0)]
    chip.reply(0, 1, [0])
    submit(chip, 0, [read_command(0x30)])
    chip.step(20)
    assert read_requests(chip.take_words(0)) == [(0, 0x30)]


# Resets

def test_port_reset_in_mid_traffic(chip):
    chip.write(port_register(1, TIMEOUT), 5000)
    submit(chip, 0, [read_command(index, [index]) for index in range(33)])
    submit(chip, 1, [read_command(0x77, [0x77])])
    chip.step(400)
    assert len(read_requests(chip.take_words(0))) == 32
    assert chip.send_command(0, write_command(0x10, [1])) == DONE

    assert chip.write(CONTROL, PORT_RESET[0]) == DONE
    assert chip.read(HALF_STATUS) == (DONE, 1 << 10 | 1 << 11)
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 0)
    assert chip.send_command(0, write_command(0x20, [2])) == IN_RESET
    chip.reply(0, 3, [3])
    chip.step(10)
    assert chip.read(port_register(0, DROPPED_COUNT)) == (DONE, 0)
    assert chip.read_log() == []

    # first access after the release is served
    assert chip.write(CONTROL, 0) == DONE
    assert chip.send_command(0, read_command(0x500, [0x500])) == DONE
    assert chip.read(port_register(0, PORT_STATUS)) == (DONE, 32 << 6)
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 0)
    chip.reply(0, 0, [0])
    assert chip.read_log() == [FailRecord(0, 0, 0, 0, LATE, 0)]

    # numbering starts again after the quarantine
    assert chip.commit(0) == DONE
    chip.start()
    chip.step(TEST_QUARANTINE + 20)
    assert read_requests(chip.take_words(0)) == [(0, 0x500)]
    chip.reply(0, 0, [0x501])
    chip.step(5)
    assert chip.read_log() == [FailRecord(0x501, 0, 0, 0, MISMATCH, 0)]

    # port 1 carried on
    assert read_requests(chip.take_words(1)) == [(0, 0x77)]
    chip.reply(1, 0, [0x77])
    chip.step(5)
    assert chip.read(port_register(1, RETIRED_COUNT)) == (DONE, 1)


def test_tx_lane_reset_in_mid_burst(chip):
    chip.vclk_running = False
    load_spare(chip, 0, [
        emit(IMMEDIATE, 0x61, continues=True, continues_last=True),
        emit(IMMEDIATE, 0x62, frame_start=True),
        end(),
    ])
    submit(chip, 0, [
        read_command(0x10, [0x10]),
        read_command(0x20, [0x20]),
        write_command(0x30, [0x30] * 8),
        spare_command(),
        read_command(0x40, [0x40]),
    ])
    chip.step(20)
    assert read_requests(chip.clock_lane(0, 10)) == [(0, 0x10)]
    chip.step(20)

    # reset with read 1 in the FIFO and the write half sent
    assert chip.write(CONTROL, TX_LANE_RESET[0]) == DONE
    reset_cycle = chip.cycle
    assert chip.ports[0].fifo == type(chip.ports[0].fifo)()
    assert chip.read(port_register(0, UNDERRUN_COUNT)) == (DONE, 0)
    chip.step(20)
    assert chip.clock_lane(0, 5) == []
    assert chip.write(CONTROL, 0) == DONE
    chip.step(20)

    # the lane waits for a frame start, then goes on with the next command
    words = chip.clock_lane(0, 10)
    assert [word.data for word in words[:2]] == [0x62, READ_OPCODE]
    assert words[1].frame_start
    assert read_requests(words) == [(2, 0x40)]
    request_cycle = chip.cycle

    chip.reply(0, 0, [0x10])
    chip.step(reset_cycle + TEST_TIMEOUT - chip.cycle)
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 2)
    chip.step(request_cycle + TEST_TIMEOUT - chip.cycle)
    assert chip.read(port_register(0, RETIRED_COUNT)) == (DONE, 3)
    assert chip.read_log() == [FailRecord(0, 1, 1, 0, TIMED_OUT, 0),
                               FailRecord(0, 2, 2, 0, TIMED_OUT, 0)]
    chip.reply(0, 1, [0x20])
    assert chip.read_log() == [FailRecord(0x20, 1, 1, 0, LATE, 0)]


def test_rx_lane_reset_loses_the_frame_in_progress(chip):
    submit(chip, 1, [read_command(0x10, [0xAB, 0xCD]), read_command(0x20, [0xEF])])
    chip.step(50)
    assert [tag for tag, _ in read_requests(chip.take_words(1))] == [0, 1]
    chip.reply(1, 1, [0xEF], cut=3)
    assert chip.read(port_register(1, DROPPED_COUNT)) == (DONE, 1)

    # reset inside beat 1 of tag 0, the tail still on the pins after the release
    chip.receive(1, [(0, 0), (1, 0x20), (1, 0xAB), (1, 0), (1, 0), (1, 0), (1, 0xCD), (1, 0)])
    assert chip.write(CONTROL, RX_LANE_RESET[1]) == DONE
    assert chip.read(port_register(1, DROPPED_COUNT)) == (DONE, 0)
    chip.reply(1, 1, [0xEF])
    chip.step(5)
    assert chip.write(CONTROL, 0) == DONE

    # the tail after the release opens a frame, which the reply then cuts
    chip.receive(1, [(1, 0x21), (1, 0)])
    chip.reply(1, 1, [0xEF])
    chip.step(TEST_TIMEOUT + 10)
    assert chip.read(port_register(1, RETIRED_COUNT)) == (DONE, 2)
    assert chip.read(port_register(1, DROPPED_COUNT)) == (DONE, 1)
    assert chip.read_log() == [FailRecord(0, 0, 0, 0, TIMED_OUT, 1)]


def test_rx_lane_released_inside_a_frame_reads_the_tail_as_a_header(chip):
    submit(chip, 1, [read_command(0x10, [0x11223344]), read_command(0x20, [0x55667788])])
    chip.step(50)
    assert [tag for tag, _ in read_requests(chip.take_words(1))] == [0, 1]

    # two-beat frame for tag 0, cut by the reset after one byte
    chip.receive(1, [(0, 0), (1, 0x20), (1, 0xAA)])
    assert chip.write(CONTROL, RX_LANE_RESET[1]) == DONE
    chip.receive(1, [(1, 0xBB)])
    assert chip.write(CONTROL, 0) == DONE
    chip.step(5)

    # the tail byte 0x01 names tag 1 with one beat, so the next four bytes
    # are filed under tag 1 and the last byte opens an empty frame
    chip.receive(1, [(1, 0x01), (1, 0x04), (1, 0x03), (1, 0x02), (1, 0x01), (1, 0x00), (0, 0)])
    chip.step(TEST_TIMEOUT + 10)
    assert chip.read(port_register(1, RETIRED_COUNT)) == (DONE, 2)
    assert chip.read(port_register(1, DROPPED_COUNT)) == (DONE, 0)
    assert chip.read_log() == [FailRecord(0, 0, 0, 0, TIMED_OUT, 1),
                               FailRecord(0x01020304, 1, 1, 0, MISMATCH, 1)]


# Fail log

def test_fail_log_fills_and_counts_what_is_lost(chip):
    for index in range(75):
        chip.reply(0, 31, [8 * index + beat for beat in range(8)])
    assert chip.read(LOG_STATUS) == (DONE, 512 | 88 << 16)

    records = chip.read_log(255)
    assert [record.data for record in records] == list(range(255))
    assert records[9] == FailRecord(9, 0, 31, 1, UNEXPECTED, 0)
    assert chip.read(LOG_STATUS) == (DONE, 257 | 88 << 16)
    assert chip.write(LOG_STATUS, 0) == DONE
    assert chip.read(LOG_STATUS) == (DONE, 257)

    assert chip.host(log_read_packet(0)) == bytes([0xD0, 0])
    assert len(chip.read_log(255)) == 255
    assert [record.data for record in chip.read_log(255)] == [510, 511]
    assert chip.read(LOG_STATUS) == (DONE, 0)
    assert chip.read(ERROR_COUNT) == (DONE, 0)


def test_both_ports_log_in_one_cycle(chip):
    submit(chip, 0, [read_command(0x10, [1, 2])])
    submit(chip, 1, [read_command(0x20, [3])])
    chip.step(50)
    chip.reply(0, 0, [0x9, 0xA])
    chip.reply(1, 0, [0xB])
    assert chip.read_log() == []
    chip.step()
    records = chip.read_log()
    assert sorted(records, key=lambda record: record.port) == [
        FailRecord(0x9, 0, 0, 0, MISMATCH, 0),
        FailRecord(0xA, 0, 0, 1, MISMATCH, 0),
        FailRecord(0xB, 0, 0, 0, MISMATCH, 1),
    ]
