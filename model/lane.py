"""Lane model: qualifier, pattern comparators, lane event, digital PLL and decoders."""

import copy
import math

from protocols import (
    USB, CAN, CANFD, GOOD, CRC_ERROR, STUFF_ERROR, FORM_ERROR, PHASE_ONE,
    WORD_SAMPLES, Frame, USB_TOKENS, USB_DATA, USB_SPLIT,
    crc5_usb, crc16_usb, crc15_can, crc17_canfd, crc21_canfd, gray3,
    bits_to_int_lsb, bits_to_int_msb, can_length,
)

COMPARATORS = 2
LANE_BASE = 0x0100

# lane register offsets
MODE = 0x00
NCO_NOMINAL = 0x04
NCO_DATA = 0x08
SAMPLE_POINT = 0x0C
LOOP = 0x10
COMPARE_BASE = 0x14
TABLE_INDEX = 0x18
TABLE_COMMAND = 0x1C
TABLE_DATA = 0x20
FRAME_COUNT = 0x30
LANE_STATUS = 0x34

COMMAND_WRITE = 1
COMMAND_READ = 2
COMMAND_CLEAR = 4

RESET_VALUES = {
    MODE: 0,
    NCO_NOMINAL: 0x4234F7,
    NCO_DATA: 0x011A7C,
    SAMPLE_POINT: 0x8080,
    LOOP: 0x00,
    COMPARE_BASE: 0,
    TABLE_INDEX: 0,
}

# Loop gains that LOOP at 0 selects, by protocol
PROTOCOL_LOOP = {1: 0xA2, 2: 0xF1}


def lane_address(lane, offset):
    return LANE_BASE * (lane + 1) + offset


# Landing of later writes
# The testbench issues later writes one at a time, in file order, each no
# earlier than its cycle. A plain write holds the port for 14 to 20 sample cycles. A
# table command may also wait for one bank load (18 cycles) and writes two
# rows, so it takes 2 to 24 cycles more. A clear takes 256 cycles and up to
# 16 more for each bank load it meets, about 1,030 under the densest polling
# of the cases. A write lands somewhere between the earliest start and the
# latest end of its own access.
WRITE_CYCLES = (14, 20)
COMMAND_CYCLES = (16, 44)
CLEAR_CYCLES = (256, 1500)

# Cycles around the last bit of a token (or the start of a CAN frame) in which
# its lookup and bank load read the tables. The lookup starts a few bits
# before the token's last bit, and the load ends 21 cycles after it.
LOOKUP_BEFORE = 8
LOOKUP_AFTER = 32


def write_windows(writes):
    """writes: (cycle, address, value) in testbench order, cycles from C0.
    Returns (earliest, latest) landing cycle for each write."""
    windows = []
    earliest_start = latest_end = 0
    previous_shortest = 0
    for cycle, address, value in writes:
        command = address >= LANE_BASE and address & 0xFF == TABLE_COMMAND
        shortest, longest = COMMAND_CYCLES if command else WRITE_CYCLES
        if command and value & COMMAND_CLEAR:
            shortest, longest = CLEAR_CYCLES
        earliest_start = max(cycle, earliest_start + previous_shortest)
        latest_end = max(cycle, latest_end) + longest
        previous_shortest = shortest
        windows.append((earliest_start, latest_end))
    return windows


def table_access(offset):
    """True for the writes of a table access, whose effect a frame takes at
    its lookup and bank load."""
    return offset == TABLE_INDEX or TABLE_COMMAND <= offset < TABLE_DATA + 16


class LaneConfig:
    """Registers and table contents of one lane, as software writes them."""

    def __init__(self):
        self.registers = dict(RESET_VALUES)
        self.table_data = [0, 0, 0, 0]
        self.qualifier = [0] * 256
        self.patterns = [0] * 256

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.table_data = [0, 0, 0, 0]

    def write(self, offset, value):
        if TABLE_DATA <= offset < TABLE_DATA + 16:
            self.table_data[(offset - TABLE_DATA) // 4] = value
        elif offset == TABLE_COMMAND:
            index = self.registers[TABLE_INDEX]
            if value & COMMAND_CLEAR:
                self.qualifier = [0] * 256
                self.patterns = [0] * 256
            elif value & COMMAND_WRITE:
                if index >> 8 & 1:
                    number = index & 0x7F
                    data = self.table_data
                    self.patterns[2 * number] = data[1] << 32 | data[0]
                    self.patterns[2 * number + 1] = data[3] << 32 | data[2]
                else:
                    self.qualifier[index & 0xFF] = self.table_data[0]
        elif offset in RESET_VALUES:
            self.registers[offset] = value

    def copy(self):
        return copy.deepcopy(self)

    @property
    def protocol(self):
        return self.registers[MODE] & 3

    def class_of(self, identifier):
        row = self.qualifier[identifier >> 3 & 0xFF]
        return row >> 4 * (identifier & 7) & 0xF

    def pattern(self, class_, p):
        number = 8 * class_ + p
        return self.patterns[2 * number], self.patterns[2 * number + 1]


# Pattern comparison

def compare(config, class_, data):
    """Return (hits, offset) of the class's eight patterns against data."""
    base = config.registers[COMPARE_BASE] & 0xFF
    hits = 0
    first_offset = None
    for k in range(COMPARATORS):
        for p in range(8):
            value, mask = config.pattern(class_, p)
            match = True
            for j in range(8):
                mask_byte = mask >> 8 * j & 0xFF
                index = base + k + j
                if index >= len(data):
                    if mask_byte:
                        match = False
                        break
                elif (data[index] ^ (value >> 8 * j)) & mask_byte:
                    match = False
                    break
            if match:
                hits |= 1 << p
                if first_offset is None:
                    first_offset = k
    return hits, first_offset or 0


# Lane event

def event_data(protocol, outcome, identifier, class_, hits=0, offset=0,
               position=0, pid_dlc=0, length=0, first_data=0):
    return (protocol << 62 | outcome << 60 | (identifier & 0x7FF) << 49
            | class_ << 45 | hits << 37 | offset << 34 | position << 30
            | (pid_dlc & 0xF) << 26 | min(length, 1023) << 16 | first_data)


class EventBuilder:
    """Turns received frames into lane events; keeps USB's last identifier."""

    def __init__(self):
        self.last_identifier = 0
        self.last_class = 0

    def reset(self):
        self.last_identifier = 0
        self.last_class = 0

    def build(self, frame, config, position=0, bank=None):
        """bank: the tables as read at the frame's bank load, if not config."""
        identifier = frame.identifier if frame.identifier_complete else 0
        class_ = config.class_of(identifier) if frame.identifier_complete else 0
        if frame.protocol == USB:
            if frame.usb_kind == 'token':
                if frame.outcome == GOOD:
                    self.last_identifier, self.last_class = identifier, class_
            elif frame.usb_kind == 'bad_pid':
                identifier, class_ = 0, 0
            else:
                identifier, class_ = self.last_identifier, self.last_class
        hits = offset = length = first_data = 0
        if frame.outcome == GOOD and frame.data is not None:
            length = len(frame.data)
            hits, offset = compare(bank or config, class_, frame.data)
            padded = bytes(frame.data[:2]).ljust(2, b'\0')
            first_data = padded[0] << 8 | padded[1]
        return event_data(frame.protocol, frame.outcome, identifier, class_,
                          hits, offset, position, frame.pid_dlc, length,
                          first_data)


# USB decoder

class UsbReceiver:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = 'wait_idle'
        self.quiet = 0
        self.level = None

    def wants_sync(self):
        return self.state == 'idle'

    def start(self, previous_level):
        self.state = 'sync'
        self.zeros = 0
        self.level = previous_level

    def bit(self, level, sample):
        nrzi = 1 if level == self.level else 0
        self.level = level
        self.quiet = self.quiet + 1 if nrzi else 0
        if self.state == 'wait_idle':
            if self.quiet >= 8:
                self.state = 'idle'
            return None
        if self.state == 'sync':
            if nrzi == 0:
                self.zeros += 1
            elif self.zeros >= 3:
                self.state = 'packet'
                self.bits = []
                self.ones = 1
            else:
                self.state = 'idle'
            return None
        if self.state != 'packet':
            return None
        if self.ones == 6:
            if nrzi == 0:
                self.ones = 0
                return None
            frame = self.finish(self.bits[:-7])
            frame.last_sample = sample
            if frame.outcome == GOOD:
                self.state = 'idle'
            else:
                # The EOP's own quiet bits do not count toward the idle line
                # after an error, so a short error packet cannot re-arm the
                # decoder one bit after its end.
                self.state = 'wait_idle'
                self.quiet = 0
            return frame
        self.bits.append(nrzi)
        self.ones = self.ones + 1 if nrzi else 0
        if len(self.bits) > 8 * 1100:
            self.state = 'wait_idle'
        return None

    @staticmethod
    def finish(bits):
        frame = Frame(USB, GOOD, 0, True, 0, None, 'data')
        if len(bits) % 8:
            frame.outcome = STUFF_ERROR
            frame.pid_dlc = bits_to_int_lsb(bits[:4]) if len(bits) >= 8 else 0
            if len(bits) >= 8 and bits_to_int_lsb(bits[:4]) in USB_TOKENS:
                frame.usb_kind = 'token'
                frame.identifier_complete = False
            return frame
        if not bits:
            frame.outcome = FORM_ERROR
            frame.usb_kind = 'bad_pid'
            return frame
        pid = bits_to_int_lsb(bits[:4])
        check = bits_to_int_lsb(bits[4:8])
        frame.pid_dlc = pid
        body = bits[8:]
        if check != (~pid & 0xF) or pid == 0:
            frame.outcome = FORM_ERROR
            frame.usb_kind = 'bad_pid'
        elif pid in USB_TOKENS:
            frame.usb_kind = 'token'
            if len(body) >= 11:
                frame.identifier = bits_to_int_lsb(body[:11])
            else:
                frame.identifier_complete = False
            if len(body) != 16:
                frame.outcome = FORM_ERROR
            elif bits_to_int_msb(body[11:]) != crc5_usb(body[:11]):
                frame.outcome = CRC_ERROR
        elif pid == USB_SPLIT:
            frame.usb_kind = 'split'
            if len(body) != 24:
                frame.outcome = FORM_ERROR
            elif bits_to_int_msb(body[19:]) != crc5_usb(body[:19]):
                frame.outcome = CRC_ERROR
        elif pid in USB_DATA:
            frame.usb_kind = 'data'
            if len(body) < 16:
                frame.outcome = FORM_ERROR
            elif bits_to_int_msb(body[-16:]) != crc16_usb(body[:-16]):
                frame.outcome = CRC_ERROR
            else:
                payload = body[:-16]
                frame.data = bytes(bits_to_int_lsb(payload[i:i + 8])
                                   for i in range(0, len(payload), 8))
        else:
            frame.usb_kind = 'handshake'
            if body:
                frame.outcome = FORM_ERROR
        return frame


# CAN decoder

class FrameEnd(Exception):
    def __init__(self, outcome):
        super().__init__(outcome)
        self.outcome = outcome


class CanReceiver:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = 'wait_idle'
        self.recessive = 0
        self.parser = None

    def wants_sync(self):
        return self.state == 'idle'

    def start(self, previous_level):
        self.state = 'frame'
        self.frame = Frame(CAN, GOOD, 0, False, 0, None)
        self.parser = self.parse()
        next(self.parser)

    def bit(self, level, sample):
        """Return (action, frame); action is 'data', 'nominal' or None."""
        self.recessive = self.recessive + 1 if level else 0
        if self.state == 'wait_idle':
            if self.recessive >= 11:
                self.state = 'idle'
            return None, None
        if self.state != 'frame':
            return None, None
        try:
            action = self.parser.send(level)
            return action, None
        except FrameEnd as end:
            frame = self.frame
            frame.outcome = end.outcome
            frame.last_sample = sample
            if end.outcome != GOOD:
                frame.data = None
                self.state = 'wait_idle'
                self.recessive = 0 if not level else self.recessive
                action = 'nominal'
            else:
                self.state = 'wait_idle' if self.recessive < 11 else 'idle'
                action = None
            self.parser = None
            return action, frame

    def raw(self, action=None):
        level = yield action
        return level

    def dynamic(self, action=None):
        level = yield from self.raw(action)
        if self.run_length == 5:
            if level == self.run_level:
                raise FrameEnd(STUFF_ERROR)
            self.stuffed.append(level)
            self.stuff_count += 1
            self.run_level, self.run_length = level, 1
            level = yield from self.raw()
        if level == self.run_level:
            self.run_length += 1
        else:
            self.run_level, self.run_length = level, 1
        self.stuffed.append(level)
        self.plain.append(level)
        return level

    def field(self, width):
        value = 0
        for _ in range(width):
            value = value << 1 | (yield from self.dynamic())
        return value

    def parse(self):
        frame = self.frame
        self.run_level, self.run_length = None, 0
        self.stuffed, self.plain = [], []
        self.stuff_count = 0

        yield from self.dynamic()
        identifier = yield from self.field(11)
        frame.identifier = identifier
        frame.identifier_complete = True
        rtr = yield from self.dynamic()
        ide = yield from self.dynamic()
        if ide:
            yield from self.field(18)
            rtr = yield from self.dynamic()
        fdf = yield from self.dynamic()
        brs = 0
        if fdf:
            frame.protocol = CANFD
            reserved = yield from self.dynamic()
            if reserved:
                raise FrameEnd(FORM_ERROR)
            brs = yield from self.dynamic()
            action = 'data' if brs else None
            yield from self.dynamic(action)
        elif ide:
            yield from self.dynamic()
        dlc = yield from self.field(4)
        frame.pid_dlc = dlc
        remote = rtr and not fdf
        length = 0 if remote else can_length(dlc, bool(fdf))
        data = []
        for _ in range(length):
            data.append((yield from self.field(8)))
        frame.data = None if remote else bytes(data)

        if not fdf:
            expected = crc15_can(self.plain)
            crc = yield from self.field(15)
            if crc != expected:
                raise FrameEnd(CRC_ERROR)
            if self.run_length == 5:
                level = yield from self.raw()
                if level == self.run_level:
                    raise FrameEnd(STUFF_ERROR)
        else:
            if self.run_length == 5:
                level = yield from self.raw()
                if level == self.run_level:
                    raise FrameEnd(STUFF_ERROR)
                self.stuffed.append(level)
                self.stuff_count += 1
            crc_width = 17 if length <= 16 else 21
            previous = self.stuffed[-1]
            fixed = []
            for i in range(4 + crc_width):
                if i % 4 == 0:
                    level = yield from self.raw()
                    if level == previous:
                        raise FrameEnd(STUFF_ERROR)
                level = yield from self.raw()
                fixed.append(level)
                previous = level
            count = fixed[:4]
            expected_count = [(gray3(self.stuff_count % 8) >> s) & 1
                              for s in (2, 1, 0)]
            expected_count.append(sum(expected_count) & 1)
            crc_function = crc17_canfd if crc_width == 17 else crc21_canfd
            expected = crc_function(self.stuffed + count)
            if count != expected_count or bits_to_int_msb(fixed[4:]) != expected:
                raise FrameEnd(CRC_ERROR)

        delimiter = yield from self.raw()
        if not delimiter:
            raise FrameEnd(FORM_ERROR)
        yield from self.raw('nominal' if brs else None)
        ack_delimiter = yield from self.raw()
        if not ack_delimiter:
            raise FrameEnd(FORM_ERROR)
        for _ in range(7):
            level = yield from self.raw()
            if not level:
                raise FrameEnd(FORM_ERROR)
        raise FrameEnd(GOOD)


# Digital PLL and lane

def signed_phase(value):
    value &= PHASE_ONE - 1
    return value - PHASE_ONE if value >= PHASE_ONE // 2 else value


class LaneModel:
    """Decodes a lane's sample runs as the lane's PLL and decoders do."""

    def __init__(self, config):
        self.config = config
        self.builder = EventBuilder()
        self.frames = []
        self.changing = False
        self.reset()

    def reset(self):
        self.new_receiver()
        self.phase = 0
        self.integral = 0
        self.data_rate = False
        self.corrected_word = -1
        self.level = None
        self.bank = None
        self.builder.reset()

    def new_receiver(self):
        protocol = self.config.protocol
        self.receiver = (UsbReceiver() if protocol == 1 else
                         CanReceiver() if protocol == 2 else None)

    def write(self, offset, value):
        """A write that changes MODE makes the decoder wait for an idle line."""
        protocol = self.config.protocol
        self.config.write(offset, value)
        if self.config.protocol == protocol:
            return
        # A lane that was off has not followed the line.
        if protocol == 0:
            self.level = None
        self.new_receiver()
        self.data_rate = False

    def loop_shifts(self):
        setting = self.config.registers[LOOP] & 0xFF
        return setting or PROTOCOL_LOOP.get(self.config.protocol, 0)

    def step(self):
        registers = self.config.registers
        key = NCO_DATA if self.data_rate else NCO_NOMINAL
        return registers[key] & 0xFFFFFF

    def sample_point(self):
        if self.config.protocol == 1:
            return PHASE_ONE // 2 - self.step() // 2
        points = self.config.registers[SAMPLE_POINT]
        point = points >> 8 & 0xFF if self.data_rate else points & 0xFF
        return point << 16

    def run(self, runs, skip=(), changes=(), gaps=()):
        """runs: (level, count); skip: (first, end) sample ranges not taken,
        after which the lane starts from reset; gaps: (first, end) sample
        ranges not taken, across which the lane keeps its state;
        changes: (sample, offset, value) register writes."""
        sample = 0
        holes = sorted([(a, b, True) for a, b in skip] + [(a, b, False) for a, b in gaps])
        changes = sorted(changes, key=lambda change: change[0])
        self.changing = bool(changes)
        for level, count in runs:
            end = sample + count
            while sample < end:
                while changes and changes[0][0] <= sample:
                    _, offset, value = changes.pop(0)
                    self.write(offset, value)
                hole = next(((a, b, reset) for a, b, reset in holes if b > sample and a < end), None)
                if hole and hole[0] <= sample:
                    sample = min(hole[1], end)
                    if hole[2]:
                        self.reset()
                    continue
                stop = hole[0] if hole else end
                if changes and sample < math.ceil(changes[0][0]) < stop:
                    stop = math.ceil(changes[0][0])
                self.take(level, sample, stop)
                sample = stop
        return self.frames

    def take(self, level, first, stop):
        if self.receiver is None:
            return
        self.sample(level, first)
        self.constant(level, first, stop - 1)

    def sample(self, level, index):
        if self.receiver is None:
            return
        previous = self.phase
        step = self.step()
        self.phase = (self.phase + step + self.integral) % PHASE_ONE
        edge = self.level is not None and level != self.level
        if edge and self.receiver.wants_sync():
            self.phase = step // 2
            self.integral = 0
            self.receiver.start(self.level)
            self.level = level
            return
        if edge and index // WORD_SAMPLES != self.corrected_word:
            self.corrected_word = index // WORD_SAMPLES
            error = signed_phase(self.phase - step // 2)
            shifts = self.loop_shifts()
            self.phase = (self.phase - (error >> (shifts & 0xF))) % PHASE_ONE
            self.integral -= error >> (shifts >> 4 & 0xF)
        self.level = level
        delta = signed_phase(self.phase - previous)
        if delta > 0:
            distance = (self.sample_point() - previous) % PHASE_ONE
            if 0 < distance <= delta:
                self.pick(level, index)

    def constant(self, level, index, last):
        """Samples index+1 to last, all at one level and without an edge."""
        while index < last:
            increment = self.step() + self.integral
            if increment <= 0:
                return
            distance = (self.sample_point() - self.phase) % PHASE_ONE or PHASE_ONE
            ahead = -(-distance // increment)
            if index + ahead > last:
                self.phase = (self.phase + (last - index) * increment) % PHASE_ONE
                return
            index += ahead
            self.phase = (self.phase + ahead * increment) % PHASE_ONE
            self.pick(level, index)

    def pick(self, level, index):
        result = self.receiver.bit(level, index)
        if isinstance(self.receiver, CanReceiver):
            action, frame = result
            if action == 'data':
                self.data_rate = True
                self.phase = self.sample_point()
            elif action == 'nominal' and self.data_rate:
                self.data_rate = False
                self.phase = self.sample_point()
        else:
            frame = result
        if frame is not None:
            # A USB token and a CAN frame load the bank. Data packets compare
            # with the tables as they were at the token, so we keep a copy.
            if frame.protocol != USB or (frame.usb_kind == 'token'
                                         and frame.identifier_complete):
                self.bank = self.config.copy() if self.changing else None
            bank = self.bank if frame.protocol == USB else None
            position = index % WORD_SAMPLES
            frame.extras['event'] = self.builder.build(frame, self.config, position, bank)
            frame.extras['index'] = index
            self.frames.append(frame)
