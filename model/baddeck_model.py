"""Transaction-level reference model of the Baddeck-PG chip."""

from collections import deque
from typing import NamedTuple

TAGS = 32
HALF_WORDS = 256
LOG_DEPTH = 512
TX_FIFO_DEPTH = 16
BURST_START_WORDS = 4
MICROCODE_WORDS = 256
ID_VALUE = 0xBADD0100
MASK32 = 0xFFFFFFFF

# chip registers
ID = 0x00
CONTROL = 0x04
START = 0x08
HALF_STATUS = 0x0C
ERROR_COUNT = 0x10
LOG_STATUS = 0x14
MICROCODE_ADDRESS = 0x18
MICROCODE_DATA = 0x1C

# port registers, offsets from PORT_BASE
PORT_BASE = (0x40, 0x60)
TIMEOUT = 0x00
QUARANTINE = 0x04
POLL_VALUE = 0x08
POLL_MASK = 0x0C
PORT_STATUS = 0x10
UNDERRUN_COUNT = 0x14
DROPPED_COUNT = 0x18
RETIRED_COUNT = 0x1C

# CONTROL bits
PORT_RESET = (0x01, 0x02)
TX_LANE_RESET = (0x04, 0x08)
RX_LANE_RESET = (0x10, 0x20)

# status codes
DONE = 0x00
NO_HALF = 0x01
IN_RESET = 0x02
NO_ROOM = 0x03
DISCARDED = 0x04
BAD_LENGTH = 0x05
BAD_REGISTER = 0x06
MICROCODE_LOCKED = 0x07

# half states
FREE = 0
FILLING = 1
COMMITTED = 2
RUNNING = 3

# tag states
OUTSTANDING = 1
QUARANTINED = 2

# fail record kinds
MISMATCH = 1
TIMED_OUT = 2
UNEXPECTED = 3
LATE = 4
OVERRUN = 5
DUPLICATE = 6

# instructions
END = 0
EMIT = 1
JUMP = 2
POLL = 3
WAIT = 4

# EMIT sources
IMMEDIATE = 0
TAG = 1
ADDRESS = 2
BEAT_DATA = 3
OPCODE = 4
BEATS = 5

# poll results
POLL_MATCH = "match"
POLL_MISMATCH = "mismatch"
POLL_TIMEOUT = "timeout"


class VectorWord(NamedTuple):
    data: int
    strobe: bool
    continues: bool
    frame_start: bool
    request: bool


class FailRecord(NamedTuple):
    data: int
    read_number: int
    tag: int
    beat: int
    kind: int
    port: int

    def encode(self):
        return (
            (self.data & MASK32)
            | (self.read_number & 0xFFFF) << 32
            | (self.tag & 0x1F) << 48
            | (self.beat & 0x7) << 53
            | (self.kind & 0x7) << 56
            | (self.port & 0x1) << 59
        )

    @classmethod
    def decode(cls, value):
        return cls(
            data=value & MASK32,
            read_number=(value >> 32) & 0xFFFF,
            tag=(value >> 48) & 0x1F,
            beat=(value >> 53) & 0x7,
            kind=(value >> 56) & 0x7,
            port=(value >> 59) & 0x1,
        )


# Command and microcode encoders

def header(program=0, read=False, poll=False, beats=1, data=False, opcode=0, address=0):
    if not 1 <= beats <= 8:
        raise ValueError("beats must be 1 to 8")
    return (
        (program & 0x3)
        | int(read) << 2
        | int(poll) << 3
        | (beats - 1) << 4
        | int(data) << 7
        | (opcode & 0xFF) << 8
        | (address & MASK32) << 32
    )


def beat_word(data, mask=0):
    return (data & MASK32) | (mask & MASK32) << 32


def emit(source, immediate=0, words=1, strobe=True, continues=False, continues_last=False,
         frame_start=False, request=False, repeat_beats=False):
    if not 1 <= words <= 256:
        raise ValueError("words must be 1 to 256")
    return (
        EMIT << 28
        | (source & 0xF) << 24
        | int(strobe) << 23
        | int(continues) << 22
        | int(continues_last) << 21
        | int(frame_start) << 20
        | int(request) << 19
        | int(repeat_beats) << 18
        | (words - 1) << 8
        | (immediate & 0xFF)
    )


def jump(target):
    return JUMP << 28 | (target & 0xFF)


def poll(mismatch_target, timeout_target):
    return POLL << 28 | (timeout_target & 0xFF) << 8 | (mismatch_target & 0xFF)


def wait(cycles):
    if not 1 <= cycles <= 0x10000:
        raise ValueError("cycles must be 1 to 65536")
    return WAIT << 28 | (cycles - 1)


def end():
    return END << 28


def port_register(port, offset):
    return PORT_BASE[port] + offset


# Host packet encoders

def register_write_packet(address, value):
    return bytes([0x10, address & 0xFF]) + (value & MASK32).to_bytes(4, "little")


def register_read_packet(address):
    return bytes([0x20, address & 0xFF])


def command_packet(port, words, count=None):
    count = len(words) if count is None else count
    body = b"".join(word.to_bytes(8, "little") for word in words)
    return bytes([0x30 + port, count & 0xFF]) + body


def commit_packet(port):
    return bytes([0x40 + port])


def log_read_packet(count):
    return bytes([0x50, count & 0xFF])


class Command:
    def __init__(self, words):
        first = words[0]
        self.program = first & 0x3
        self.read = bool(first >> 2 & 1)
        # The poll bit means nothing without the read bit, so a non-read
        # command with it set runs as a plain command.
        self.poll = self.read and bool(first >> 3 & 1)
        self.beats = (first >> 4 & 0x7) + 1
        self.data = bool(first >> 7 & 1)
        self.opcode = first >> 8 & 0xFF
        self.address = first >> 32 & MASK32
        self.beat_words = list(words[1:])
        self.entry = 64 * self.program

    @staticmethod
    def expected_length(first):
        if first >> 7 & 1:
            return (first >> 4 & 0x7) + 2
        return 1


class Read:
    def __init__(self, tag, number, command):
        self.tag = tag
        self.number = number
        self.beats = command.beats
        self.poll = command.poll
        self.compare = command.data and not command.poll
        if self.compare:
            self.expected = [(word & MASK32, word >> 32 & MASK32) for word in command.beat_words]
        else:
            self.expected = []
        self.received = {}
        self.timer_start = None
        self.poll_answered = False


class Half:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = FREE
        self.commands = []
        self.words = 0
        self.next = 0


class Port:
    def __init__(self, chip, number):
        self.chip = chip
        self.number = number
        self.timeout = 12000
        self.quarantine = 12000
        self.poll_value = 0
        self.poll_mask = 0
        self.port_reset = False
        self.tx_reset = False
        self.rx_reset = False
        self.sent_words = []
        self.clear()

    # Reset state

    def clear(self):
        self.halves = [Half(), Half()]
        self.fill_bank = 0
        self.run_bank = 0
        self.discarding = False
        self.running = False
        self.running_half = None

        self.tag_state = [FREE] * TAGS
        self.tag_read = [None] * TAGS
        self.quarantine_start = {}
        self.issued = deque()
        self.poll_read = None
        self.poll_result = None
        self.read_count = 0
        self.retired_count = 0

        self.clear_sequencer()
        self.clear_transmit_lane()
        self.clear_receive_lane()

    def clear_sequencer(self):
        self.command = None
        self.read = None
        self.pc = 0
        self.emit_index = 0
        self.wait_left = None
        self.issue_needed = False

    def clear_transmit_lane(self):
        self.fifo = deque()
        self.burst_open = False
        # Every lane reset, rst_n and port reset included, leaves the lane
        # waiting for a frame-start word. It is one flag in the lane, so the
        # first word that a program emits after any reset must carry the mark.
        self.await_frame_start = True
        self.underrun_count = 0
        self.unsent = deque()
        self.sent_credit = 0

    def clear_receive_lane(self):
        # A release inside a frame takes the next byte with the strobe high
        # as a header, as the lane does, so the tail of the cut frame is read
        # as frames of its own.
        self.in_frame = False
        self.frame_tag = 0
        self.frame_beats = 0
        self.frame_beat = 0
        self.frame_bytes = []
        self.dropped_count = 0

    def tx_lane_in_reset(self):
        return self.port_reset or self.tx_reset

    def rx_lane_in_reset(self):
        return self.port_reset or self.rx_reset

    # Soft resets

    def assert_port_reset(self):
        self.port_reset = True
        self.clear()

    def release_port_reset(self, now):
        self.port_reset = False
        for tag in range(TAGS):
            self.tag_state[tag] = QUARANTINED
            self.quarantine_start[tag] = now

    def assert_tx_reset(self, now):
        self.tx_reset = True
        if self.port_reset:
            return
        self.clear_sequencer()
        self.fifo.clear()
        self.burst_open = False
        self.await_frame_start = True
        self.underrun_count = 0

        # Reads whose request never left the chip start timing out now, so
        # they retire in order as timeouts and their tags are quarantined.
        for read in self.unsent:
            read.timer_start = now
        self.unsent.clear()
        self.sent_credit = 0

    def assert_rx_reset(self):
        self.rx_reset = True
        if self.port_reset:
            return
        self.clear_receive_lane()

    # Host side of the command buffer

    def command_words(self, words):
        if self.port_reset:
            # The reset holds the discard state clear, so a command refused
            # for the reset does not start a discard.
            return IN_RESET
        if self.discarding:
            return DISCARDED

        # A packet that breaks more than one rule gets the first of these
        half = self.halves[self.fill_bank]
        if half.state in (COMMITTED, RUNNING):
            return self.reject(NO_HALF)
        if not 1 <= len(words) <= 9 or len(words) != Command.expected_length(words[0]):
            return self.reject(BAD_LENGTH)
        if half.words + len(words) > HALF_WORDS:
            return self.reject(NO_ROOM)
        half.state = FILLING
        half.commands.append(Command(words))
        half.words += len(words)
        return DONE

    def reject(self, status):
        half = self.halves[self.fill_bank]
        if half.state == FILLING:
            half.clear()
        self.discarding = True
        return status

    def commit(self):
        if self.port_reset:
            return IN_RESET
        if self.discarding:
            self.discarding = False
            return DISCARDED
        half = self.halves[self.fill_bank]
        if half.state != FILLING:
            # A commit with nothing filling is refused but starts no discard.
            # It closes the batch, so there is nothing left to protect, and a
            # discard here would throw away the host's next, unrelated batch.
            return NO_HALF
        half.state = COMMITTED
        self.fill_bank ^= 1
        return DONE

    # Start rule and command fetch

    def strobe(self):
        if self.port_reset or self.running:
            return
        if self.halves[self.run_bank].state == COMMITTED:
            self.begin_half()
            self.running = True

    def begin_half(self):
        half = self.halves[self.run_bank]
        half.state = RUNNING
        half.next = 0
        self.running_half = self.run_bank

    def end_half(self):
        self.halves[self.running_half].clear()
        self.running_half = None
        self.run_bank ^= 1
        if self.halves[self.run_bank].state == COMMITTED:
            self.begin_half()

    def fetch(self):
        if self.running_half is None:
            # The port stays running until its last command has ended, so a
            # half committed while that command still runs follows without a
            # strobe, and a strobe in that time is ignored.
            if not self.running:
                return None
            if self.halves[self.run_bank].state != COMMITTED:
                self.running = False
                return None
            self.begin_half()
        half = self.halves[self.running_half]
        command = half.commands[half.next]
        half.next += 1
        if half.next == len(half.commands):
            self.end_half()
        return command

    # Sequencer

    def free_tag(self):
        # Lowest free tag first
        for tag in range(TAGS):
            if self.tag_state[tag] == FREE:
                return tag
        return None

    def issue(self, now):
        tag = self.free_tag()
        if tag is None:
            return False
        # The first read after a reset is number 0
        read = Read(tag, self.read_count & 0xFFFF, self.command)
        self.read_count += 1
        self.tag_state[tag] = OUTSTANDING
        self.tag_read[tag] = read
        self.issued.append(read)
        if self.sent_credit:
            self.sent_credit -= 1
            read.timer_start = now
        else:
            self.unsent.append(read)
        if read.poll:
            self.poll_read = read
            self.poll_result = None
        self.read = read
        self.issue_needed = False
        return True

    def branch(self, target):
        self.pc = target
        # A branch back to a read program's first word sends the read again.
        # The earlier read may have retired already (a poll that did not
        # match), so a new tag is taken before that word runs.
        if self.command.read and target == self.command.entry:
            self.issue_needed = True

    def emit_byte(self, source, instruction, index):
        command = self.command
        if source == IMMEDIATE:
            return instruction & 0xFF
        if source == TAG:
            return self.read.tag if self.read is not None else 0
        if source == ADDRESS:
            return command.address >> 8 * (index % 4) & 0xFF
        if source == BEAT_DATA:
            beat = index // 4
            if beat >= len(command.beat_words):
                return 0
            return command.beat_words[beat] >> 8 * (index % 4) & 0xFF
        if source == OPCODE:
            return command.opcode
        if source == BEATS:
            return command.beats - 1
        # Sources 6 to 15 are not defined and send a zero byte.
        return 0

    def sequence(self, now):
        if self.tx_lane_in_reset():
            return

        if self.command is None:
            self.command = self.fetch()
            if self.command is None:
                return
            self.read = None
            self.pc = self.command.entry
            self.emit_index = 0
            self.wait_left = None
            self.issue_needed = self.command.read

        if self.issue_needed and not self.issue(now):
            return

        instruction = self.chip.microcode[self.number][self.pc]
        operation = instruction >> 28

        if operation == EMIT:
            if len(self.fifo) >= TX_FIFO_DEPTH:
                return
            source = instruction >> 24 & 0xF
            if instruction >> 18 & 1:
                count = 4 * self.command.beats
            else:
                count = (instruction >> 8 & 0xFF) + 1
            index = self.emit_index
            last = index == count - 1
            if last:
                continues = bool(instruction >> 21 & 1)
            else:
                continues = bool(instruction >> 22 & 1)
            self.fifo.append(VectorWord(
                data=self.emit_byte(source, instruction, index),
                strobe=bool(instruction >> 23 & 1),
                continues=continues,
                frame_start=index == 0 and bool(instruction >> 20 & 1),
                request=last and bool(instruction >> 19 & 1),
            ))
            if last:
                self.emit_index = 0
                self.pc = (self.pc + 1) % MICROCODE_WORDS
            else:
                self.emit_index = index + 1

        elif operation == JUMP:
            self.branch(instruction & 0xFF)

        elif operation == POLL:
            if self.poll_result is None:
                # Nothing to branch on yet, or no poll read at all: the
                # instruction waits, until a port reset if need be.
                return
            result = self.poll_result
            self.poll_result = None
            if result == POLL_MATCH:
                self.pc = (self.pc + 1) % MICROCODE_WORDS
            elif result == POLL_MISMATCH:
                self.branch(instruction & 0xFF)
            else:
                self.branch(instruction >> 8 & 0xFF)

        elif operation == WAIT:
            if self.wait_left is None:
                self.wait_left = (instruction & 0xFFFF) + 1
            self.wait_left -= 1
            if self.wait_left == 0:
                self.wait_left = None
                self.pc = (self.pc + 1) % MICROCODE_WORDS

        else:
            # END, and opcodes 5 to 15, which are not defined, end the command
            # so that a stray word cannot run on into the next program.
            self.command = None

    # Transmit lane, one vclk cycle

    def lane_cycle(self, now):
        if self.tx_lane_in_reset():
            return None

        if self.await_frame_start:
            while self.fifo and not self.fifo[0].frame_start:
                self.fifo.popleft()
            if not self.fifo:
                return None
            self.await_frame_start = False

        if not self.burst_open:
            ready = len(self.fifo) >= BURST_START_WORDS
            if not ready:
                ready = any(not word.continues for word in self.fifo)
            if not ready:
                return None
            self.burst_open = True

        if not self.fifo:
            self.underrun_count = (self.underrun_count + 1) & 0xFFFF
            return None

        word = self.fifo.popleft()
        if not word.continues:
            self.burst_open = False
        if word.request:
            self.request_sent(now)
        self.sent_words.append(word)
        return word

    def request_sent(self, now):
        if self.unsent:
            self.unsent.popleft().timer_start = now
        else:
            # A request mark with no read waiting for it (a program fault)
            # still counts, so the next read issued starts its timer at once.
            self.sent_credit += 1

    # Receive lane, one rx_clk cycle

    def receive_byte(self, strobe, byte):
        if self.rx_lane_in_reset():
            return
        if not strobe:
            # Only a cut beat counts as dropped. A frame that ends on a beat
            # boundary, or after its header, drops nothing that was assembled.
            if self.in_frame and self.frame_bytes:
                self.dropped_count = (self.dropped_count + 1) & 0xFFFF
            self.in_frame = False
            self.frame_bytes = []
            return
        if not self.in_frame:
            self.in_frame = True
            self.frame_tag = byte & 0x1F
            self.frame_beats = (byte >> 5 & 0x7) + 1
            self.frame_beat = 0
            self.frame_bytes = []
            return
        self.frame_bytes.append(byte & 0xFF)
        if len(self.frame_bytes) == 4:
            data = int.from_bytes(bytes(self.frame_bytes), "little")
            self.frame_bytes = []
            self.file_beat(self.frame_tag, self.frame_beat, data)
            self.frame_beat += 1
            if self.frame_beat == self.frame_beats:
                self.in_frame = False

    # Reorder buffer

    def file_beat(self, tag, beat, data):
        state = self.tag_state[tag]
        read = self.tag_read[tag]
        if state == FREE:
            # No read holds a free tag, so the record carries read number 0.
            self.record(data, 0, tag, beat, UNEXPECTED)
            return
        if state == QUARANTINED:
            # A late beat names the read that timed out on this tag, or 0
            # when the tag was quarantined by a port reset.
            self.record(data, read.number if read else 0, tag, beat, LATE)
            return
        if beat >= read.beats:
            self.record(data, read.number, tag, beat, OVERRUN)
            return
        if beat in read.received:
            self.record(data, read.number, tag, beat, DUPLICATE)
            return
        read.received[beat] = data

        if beat == 0 and read is self.poll_read and not read.poll_answered:
            read.poll_answered = True
            if (data ^ self.poll_value) & self.poll_mask:
                self.poll_result = POLL_MISMATCH
            else:
                self.poll_result = POLL_MATCH

    def record(self, data, number, tag, beat, kind):
        self.chip.log_record(FailRecord(data, number, tag, beat, kind, self.number))

    def expire_quarantine(self, now):
        if not self.quarantine_start:
            return
        for tag, start in list(self.quarantine_start.items()):
            if now - start >= self.quarantine:
                del self.quarantine_start[tag]
                self.tag_state[tag] = FREE
                self.tag_read[tag] = None

    def retire(self, now):
        if self.port_reset or not self.issued:
            return
        head = self.issued[0]

        # Complete data wins over an expired timer, because the beats are there
        if len(head.received) == head.beats:
            self.issued.popleft()
            if head.compare:
                for beat in range(head.beats):
                    data = head.received[beat]
                    expected, mask = head.expected[beat]
                    if (data ^ expected) & mask:
                        self.record(data, head.number, head.tag, beat, MISMATCH)
            self.tag_state[head.tag] = FREE
            self.tag_read[head.tag] = None
            self.retired_count = (self.retired_count + 1) & MASK32
            return

        # Timeout in the cycle that lies TIMEOUT cycles after the request left
        if head.timer_start is not None and now - head.timer_start >= self.timeout:
            self.issued.popleft()
            # Every read that times out is logged, polls and reads without
            # a compare too, because it means a reply was lost.
            self.record(0, head.number, head.tag, 0, TIMED_OUT)
            self.tag_state[head.tag] = QUARANTINED
            self.quarantine_start[head.tag] = now
            self.retired_count = (self.retired_count + 1) & MASK32
            if head is self.poll_read and not head.poll_answered:
                head.poll_answered = True
                self.poll_result = POLL_TIMEOUT

    # Status fields

    def half_status(self):
        value = self.halves[0].state | self.halves[1].state << 2
        return value

    def port_status(self):
        outstanding = sum(1 for state in self.tag_state if state == OUTSTANDING)
        quarantined = sum(1 for state in self.tag_state if state == QUARANTINED)
        return outstanding | quarantined << 6 | int(self.running) << 12


class Chip:
    def __init__(self, vclk_mhz=100, core_mhz=120):
        self.vclk_mhz = vclk_mhz
        self.core_mhz = core_mhz
        self.microcode = [[0] * MICROCODE_WORDS for _ in range(2)]
        self.chip_reset()

    def chip_reset(self):
        # rst_n leaves the microcode stores as they are, since they are SRAMs.
        self.cycle = 0
        self.vclk_phase = 0
        self.vclk_running = True
        self.control = 0
        self.error_count = 0
        self.microcode_address = 0
        self.log = deque()
        self.lost_count = 0
        self.host_bytes = bytearray()
        self.ports = [Port(self, 0), Port(self, 1)]

    # Host link

    def host(self, data):
        self.host_bytes.extend(data)
        response = bytearray()
        while self.host_bytes:
            length = self.packet_length()
            if length is None or len(self.host_bytes) < length:
                break
            packet = bytes(self.host_bytes[:length])
            del self.host_bytes[:length]
            response += self.handle_packet(packet)
        return bytes(response)

    def packet_length(self):
        first = self.host_bytes[0]
        if first == 0x10:
            return 6
        if first in (0x20, 0x50):
            return 2
        if first in (0x30, 0x31):
            if len(self.host_bytes) < 2:
                return None
            # The parser takes n words whatever n is, so a bad n costs its
            # bytes and the link stays in step with the host.
            return 2 + 8 * self.host_bytes[1]
        return 1

    def handle_packet(self, packet):
        first = packet[0]
        if first == 0x10:
            address = packet[1]
            status = self.write_register(address, int.from_bytes(packet[2:6], "little"))
            self.count_status(status)
            return bytes([0x90, address, status])

        if first == 0x20:
            address = packet[1]
            status, value = self.read_register(address)
            self.count_status(status)
            return bytes([0xA0, address, status]) + value.to_bytes(4, "little")

        if first in (0x30, 0x31):
            port = self.ports[first & 1]
            words = [int.from_bytes(packet[2 + 8 * k:10 + 8 * k], "little")
                     for k in range(packet[1])]
            status = port.command_words(words)
            self.count_status(status)
            return bytes([0xB0 + (first & 1), status])

        if first in (0x40, 0x41):
            status = self.ports[first & 1].commit()
            self.count_status(status)
            return bytes([0xC0 + (first & 1), status])

        if first == 0x50:
            # A count of 0 is not an error and returns no records.
            count = min(packet[1], len(self.log))
            body = bytearray([0xD0, count])
            for _ in range(count):
                body += self.log.popleft().encode().to_bytes(8, "little")
            return bytes(body)

        # Unknown first byte, including a port number above 1 or low bits
        # set on a packet that takes no port
        self.error_count = (self.error_count + 1) & MASK32
        return bytes([0xF0, first])

    def count_status(self, status):
        if status != DONE:
            self.error_count = (self.error_count + 1) & MASK32

    # Registers

    def read_register(self, address):
        if PORT_BASE[0] <= address < PORT_BASE[1] + 0x20:
            return self.read_port_register(address)
        if address == ID:
            return DONE, ID_VALUE
        if address == CONTROL:
            return DONE, self.control
        if address == START:
            # START has no stored value. A read is answered with zero and no
            # error, since the register exists.
            return DONE, 0
        if address == HALF_STATUS:
            return DONE, self.half_status()
        if address == ERROR_COUNT:
            return DONE, self.error_count
        if address == LOG_STATUS:
            return DONE, len(self.log) | self.lost_count << 16
        if address == MICROCODE_ADDRESS:
            return DONE, self.microcode_address
        if address == MICROCODE_DATA:
            port = self.microcode_address >> 8 & 1
            if not self.ports[port].port_reset:
                return MICROCODE_LOCKED, 0
            value = self.microcode[port][self.microcode_address & 0xFF]
            self.step_microcode_address()
            return DONE, value
        return BAD_REGISTER, 0

    def read_port_register(self, address):
        if address % 4:
            return BAD_REGISTER, 0
        port = self.ports[0 if address < PORT_BASE[1] else 1]
        offset = address - PORT_BASE[port.number]
        if offset == TIMEOUT:
            return DONE, port.timeout
        if offset == QUARANTINE:
            return DONE, port.quarantine
        if offset == POLL_VALUE:
            return DONE, port.poll_value
        if offset == POLL_MASK:
            return DONE, port.poll_mask
        if offset == PORT_STATUS:
            return DONE, port.port_status()
        if offset == UNDERRUN_COUNT:
            return DONE, port.underrun_count
        if offset == DROPPED_COUNT:
            return DONE, port.dropped_count
        return DONE, port.retired_count

    def write_register(self, address, value):
        if PORT_BASE[0] <= address < PORT_BASE[1] + 0x20:
            return self.write_port_register(address, value)
        if address == CONTROL:
            self.set_control(value & 0x3F)
            return DONE
        if address == START:
            if value & 1:
                self.start()
            return DONE
        if address == ERROR_COUNT:
            self.error_count = 0
            return DONE
        if address == LOG_STATUS:
            self.lost_count = 0
            return DONE
        if address == MICROCODE_ADDRESS:
            self.microcode_address = value & 0x1FF
            return DONE
        if address == MICROCODE_DATA:
            port = self.microcode_address >> 8 & 1
            if not self.ports[port].port_reset:
                return MICROCODE_LOCKED
            self.microcode[port][self.microcode_address & 0xFF] = value & MASK32
            self.step_microcode_address()
            return DONE
        return BAD_REGISTER

    def write_port_register(self, address, value):
        if address % 4:
            return BAD_REGISTER
        port = self.ports[0 if address < PORT_BASE[1] else 1]
        offset = address - PORT_BASE[port.number]
        if offset == TIMEOUT:
            port.timeout = value & 0xFFFFFF
        elif offset == QUARANTINE:
            port.quarantine = value & 0xFFFFFF
        elif offset == POLL_VALUE:
            port.poll_value = value & MASK32
        elif offset == POLL_MASK:
            port.poll_mask = value & MASK32
        else:
            return BAD_REGISTER
        return DONE

    def step_microcode_address(self):
        # The word address wraps within its port.
        word = (self.microcode_address + 1) & 0xFF
        self.microcode_address = self.microcode_address & 0x100 | word

    def half_status(self):
        value = self.ports[0].half_status() | self.ports[1].half_status() << 4
        for number, port in enumerate(self.ports):
            value |= port.fill_bank << (8 + 2 * number)
            value |= port.run_bank << (9 + 2 * number)
            value |= int(port.discarding) << (12 + number)
        return value

    def set_control(self, value):
        now = self.cycle
        for number, port in enumerate(self.ports):
            port_bit = bool(value & PORT_RESET[number])
            tx_bit = bool(value & TX_LANE_RESET[number])
            rx_bit = bool(value & RX_LANE_RESET[number])

            if port_bit and not port.port_reset:
                port.assert_port_reset()
            if tx_bit and not port.tx_reset:
                port.assert_tx_reset(now)
            if rx_bit and not port.rx_reset:
                port.assert_rx_reset()
            if not port_bit and port.port_reset:
                port.release_port_reset(now)
            port.tx_reset = tx_bit
            port.rx_reset = rx_bit
        self.control = value

    # Fail log

    def log_record(self, record):
        if len(self.log) < LOG_DEPTH:
            self.log.append(record)
        else:
            # The lost count holds at its maximum rather than wrap, so a full
            # count never reads as a small one.
            self.lost_count = min(self.lost_count + 1, 0xFFFF)

    # Pins and clocks

    def start(self):
        for port in self.ports:
            port.strobe()

    def step(self, cycles=1):
        for _ in range(cycles):
            self.cycle += 1
            now = self.cycle
            for port in self.ports:
                port.expire_quarantine(now)
            # Retire after the sequencer, so that a tag freed by a retire can
            # be taken again from the next cycle on and not in the same one.
            for port in self.ports:
                port.sequence(now)
            for port in self.ports:
                port.retire(now)

            if self.vclk_running:
                self.vclk_phase += self.vclk_mhz
                while self.vclk_phase >= self.core_mhz:
                    self.vclk_phase -= self.core_mhz
                    for port in self.ports:
                        port.lane_cycle(now)

    def run_until(self, condition, limit=100000):
        for _ in range(limit):
            if condition():
                return True
            self.step()
        return condition()

    def clock_lane(self, port, cycles=1):
        words = []
        for _ in range(cycles):
            word = self.ports[port].lane_cycle(self.cycle)
            if word is not None:
                words.append(word)
        return words

    def take_words(self, port):
        words = self.ports[port].sent_words
        self.ports[port].sent_words = []
        return words

    def receive(self, port, pairs):
        for strobe, byte in pairs:
            self.ports[port].receive_byte(strobe, byte)

    def reply(self, port, tag, beats, header_beats=None, cut=None):
        header_beats = len(beats) if header_beats is None else header_beats
        pairs = [(0, 0), (1, (header_beats - 1) << 5 | tag)]
        for data in beats:
            pairs += [(1, byte) for byte in (data & MASK32).to_bytes(4, "little")]
        if cut is not None:
            pairs = pairs[:cut + 1]
        pairs.append((0, 0))
        self.receive(port, pairs)

    # Host helpers that go through packets

    def write(self, address, value):
        response = self.host(register_write_packet(address, value))
        assert response[:2] == bytes([0x90, address]) and len(response) == 3
        return response[2]

    def read(self, address):
        response = self.host(register_read_packet(address))
        assert response[:2] == bytes([0xA0, address]) and len(response) == 7
        return response[2], int.from_bytes(response[3:7], "little")

    def send_command(self, port, words):
        response = self.host(command_packet(port, words))
        assert response[0] == 0xB0 + port and len(response) == 2
        return response[1]

    def commit(self, port):
        response = self.host(commit_packet(port))
        assert response[0] == 0xC0 + port and len(response) == 2
        return response[1]

    def read_log(self, count=255):
        response = self.host(log_read_packet(count))
        assert response[0] == 0xD0
        records = []
        for index in range(response[1]):
            chunk = response[2 + 8 * index:10 + 8 * index]
            records.append(FailRecord.decode(int.from_bytes(chunk, "little")))
        return records

    def load_microcode(self, port, address, words):
        # Holds the port in its reset for the writes. Note that the release
        # quarantines every tag of the port for QUARANTINE cycles.
        control = self.control
        self.write(CONTROL, control | PORT_RESET[port])
        self.write(MICROCODE_ADDRESS, port << 8 | address)
        for word in words:
            status = self.write(MICROCODE_DATA, word)
            assert status == DONE
        self.write(CONTROL, control)
