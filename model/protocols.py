"""USB HS and CAN / CAN FD frame encoders and the slicer waveform they give."""

import bisect
import math
from dataclasses import dataclass, field

SAMPLE_RATE = 1.856e9
WORD_SAMPLES = 16
PHASE_BITS = 24
PHASE_ONE = 1 << PHASE_BITS

USB_RATE = 480e6

# protocol and outcome codes of the lane event
USB, CAN, CANFD = 0, 1, 2
GOOD, CRC_ERROR, STUFF_ERROR, FORM_ERROR = 0, 1, 2, 3


def samples_per_bit(rate):
    return SAMPLE_RATE / rate


def nco_step(rate):
    return round(PHASE_ONE * rate / SAMPLE_RATE)


# CRC

def crc_bits(bits, width, poly, init):
    mask = (1 << width) - 1
    crc = init
    for bit in bits:
        feedback = ((crc >> (width - 1)) & 1) ^ bit
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def reflect(value, width):
    result = 0
    for i in range(width):
        if value >> i & 1:
            result |= 1 << (width - 1 - i)
    return result


def lsb_first(value, width):
    return [(value >> i) & 1 for i in range(width)]


def msb_first(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def bytes_lsb_first(data):
    return [bit for byte in data for bit in lsb_first(byte, 8)]


def bytes_msb_first(data):
    return [bit for byte in data for bit in msb_first(byte, 8)]


def bits_to_int_msb(bits):
    value = 0
    for bit in bits:
        value = value << 1 | bit
    return value


def bits_to_int_lsb(bits):
    return sum(bit << i for i, bit in enumerate(bits))


def crc5_usb(bits):
    return crc_bits(bits, 5, 0x05, 0x1F) ^ 0x1F


def crc16_usb(bits):
    return crc_bits(bits, 16, 0x8005, 0xFFFF) ^ 0xFFFF


def crc15_can(bits):
    return crc_bits(bits, 15, 0x4599, 0)


# ISO 11898-1 starts both CAN FD registers with the top bit set.
def crc17_canfd(bits):
    return crc_bits(bits, 17, 0x1685B, 1 << 16)


def crc21_canfd(bits):
    return crc_bits(bits, 21, 0x102899, 1 << 20)


# Frame description shared by the encoders, the lane model and the generator

@dataclass
class Frame:
    protocol: int
    outcome: int = GOOD
    identifier: int = 0
    identifier_complete: bool = True
    pid_dlc: int = 0
    data: bytes = None              # None: no data field
    usb_kind: str = ''              # token, data, handshake, split, bad_pid
    last_sample: float = 0.0        # ideal pick time of the last bit, in samples
    bit_samples: float = 0.0        # bit period at the last bit
    start_sample: float = 0.0
    end_sample: float = 0.0         # end of the frame's waveform, idle after it
    tolerance: int = 2
    optional: bool = False
    extras: dict = field(default_factory=dict)

    @property
    def last_index(self):
        return math.ceil(self.last_sample - 1e-9)


# USB HS

USB_PID = {
    'OUT': 0x1, 'IN': 0x9, 'SOF': 0x5, 'SETUP': 0xD, 'PING': 0x4,
    'SPLIT': 0x8,
    'DATA0': 0x3, 'DATA1': 0xB, 'DATA2': 0x7, 'MDATA': 0xF,
    'ACK': 0x2, 'NAK': 0xA, 'STALL': 0xE, 'NYET': 0x6, 'ERR': 0xC,
}
USB_TOKENS = {0x1, 0x9, 0x5, 0xD, 0x4}
USB_DATA = {0x3, 0xB, 0x7, 0xF}
USB_HANDSHAKES = {0x2, 0xA, 0xE, 0x6, 0xC}
USB_SPLIT = 0x8


def usb_pid_bits(pid, check=None):
    if check is None:
        check = ~pid & 0xF
    return lsb_first(pid | check << 4, 8)


def usb_token(name, address, endpoint, crc_error=False):
    pid = USB_PID[name]
    token_field = (address & 0x7F) | (endpoint & 0xF) << 7
    body = lsb_first(token_field, 11)
    crc = crc5_usb(body) ^ (1 if crc_error else 0)
    bits = usb_pid_bits(pid) + body + msb_first(crc, 5)
    frame = Frame(USB, CRC_ERROR if crc_error else GOOD, token_field, True,
                  pid, None, 'token')
    return bits, frame


def usb_data(name, data, crc_error=False):
    pid = USB_PID[name]
    body = bytes_lsb_first(data)
    crc = crc16_usb(body) ^ (0x0100 if crc_error else 0)
    bits = usb_pid_bits(pid) + body + msb_first(crc, 16)
    frame = Frame(USB, CRC_ERROR if crc_error else GOOD, 0, True, pid,
                  bytes(data), 'data')
    return bits, frame


def usb_handshake(name):
    pid = USB_PID[name]
    return usb_pid_bits(pid), Frame(USB, GOOD, 0, True, pid, None, 'handshake')


def usb_split(hub_field):
    body = lsb_first(hub_field & 0x7FFFF, 19)
    bits = usb_pid_bits(USB_PID['SPLIT']) + body + msb_first(crc5_usb(body), 5)
    return bits, Frame(USB, GOOD, 0, True, USB_PID['SPLIT'], None, 'split')


def usb_stuff(bits):
    """Insert a 0 after six 1s; the run starts with the SYNC's final 1."""
    out = []
    ones = 1
    for bit in bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 6:
            out.append(0)
            ones = 0
    return out


def usb_line_bits(payload, sync_bits=32):
    """Bits on the line before NRZI: SYNC, stuffed payload and EOP."""
    sync = [0] * (sync_bits - 1) + [1]
    return sync + usb_stuff(payload) + [0] + [1] * 7


# CAN and CAN FD

CANFD_LENGTHS = [0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64]


def can_length(dlc, fd):
    return CANFD_LENGTHS[dlc] if fd else min(dlc, 8)


def gray3(value):
    return value ^ (value >> 1)


@dataclass
class CanBit:
    level: int
    timing: str        # N nominal, D data, B BRS, C CRC delimiter, E data-phase error


def can_frame(identifier, data=b'', dlc=None, fd=False, brs=True, esi=False,
              extended=False, extended_id=0, remote=False, error=None,
              acknowledged=True):
    """Return the list of CanBit from SOF to the last bit, the index of the
    last bit, and the Frame truth. Without acknowledged the ACK slot stays
    recessive. The error is None or a tuple:
    ('stuff', n): the n-th dynamic stuff bit is sent inverted;
    ('crc', bit): CRC bit flipped; ('crc_delimiter',), ('ack_delimiter',),
    ('eof', n): dominant at that bit; ('fd_reserved',): recessive res bit."""
    data = bytes(data)
    if dlc is None:
        dlc = len(data) if len(data) <= 8 else CANFD_LENGTHS.index(len(data))
    length = 0 if remote else can_length(dlc, fd)
    data = data[:length].ljust(length, b'\0')
    error = error or ()
    kind = error[0] if error else None

    # arbitration and control fields
    fields = [0] + msb_first(identifier, 11)
    marks = {}
    rtr = 1 if (remote and not fd) else 0
    if extended:
        fields += [1, 1] + msb_first(extended_id, 18) + [rtr]
    else:
        fields += [rtr, 0]
    if fd:
        marks['fdf'] = len(fields)
        fields.append(1)
        marks['res'] = len(fields)
        fields.append(1 if kind == 'fd_reserved' else 0)
        marks['brs'] = len(fields)
        fields.append(1 if brs else 0)
        fields.append(1 if esi else 0)
    else:
        if extended:
            fields.append(0)
        fields.append(0)
    marks['dlc'] = len(fields)
    fields += msb_first(dlc, 4)
    marks['data'] = len(fields)
    fields += bytes_msb_first(data)

    if not fd:
        crc = crc15_can(fields) ^ (1 << error[1] if kind == 'crc' else 0)
        dynamic = fields + msb_first(crc, 15)
    else:
        dynamic = fields

    # dynamic stuffing, keeping the source index of every line bit
    line = []
    source = []
    run_level, run_length = None, 0
    stuff_count = 0
    for index, bit in enumerate(dynamic):
        line.append(bit)
        source.append(index)
        run_length = run_length + 1 if bit == run_level else 1
        run_level = bit
        if run_length == 5:
            line.append(1 - bit)
            source.append(-1)
            stuff_count += 1
            run_level, run_length = 1 - bit, 1

    if fd:
        count_bits = msb_first(gray3(stuff_count % 8), 3)
        count_bits.append(sum(count_bits) & 1)
        crc_input = line + count_bits
        if length <= 16:
            crc, crc_width = crc17_canfd(crc_input), 17
        else:
            crc, crc_width = crc21_canfd(crc_input), 21
        if kind == 'crc':
            crc ^= 1 << error[1]
        fixed = count_bits + msb_first(crc, crc_width)
        for i, bit in enumerate(fixed):
            if i % 4 == 0:
                line.append(1 - line[-1])
                source.append(-2)
            line.append(bit)
            source.append(-3)
    crc_end = len(line) - 1
    crc_last = max(i for i, s in enumerate(source) if s != -1)

    tail = [1, 0 if acknowledged else 1, 1] + [1] * 7
    if kind == 'crc_delimiter':
        tail[0] = 0
    if kind == 'ack_delimiter':
        tail[2] = 0
    if kind == 'eof':
        tail[3 + error[1]] = 0
    line += tail
    source += [-4] * len(tail)

    # find the error bit
    last = len(line) - 1
    outcome = GOOD
    if kind == 'stuff':
        stuff_positions = [i for i, s in enumerate(source) if s == -1]
        last = stuff_positions[error[1]]
        line[last] = 1 - line[last]
        outcome = STUFF_ERROR
    elif kind == 'crc':
        last = crc_last
        outcome = CRC_ERROR
    elif kind == 'crc_delimiter':
        last = crc_end + 1
        outcome = FORM_ERROR
    elif kind == 'ack_delimiter':
        last = crc_end + 3
        outcome = FORM_ERROR
    elif kind == 'eof':
        last = crc_end + 4 + error[1]
        outcome = FORM_ERROR
    elif kind == 'fd_reserved':
        last = source.index(marks['res'])
        outcome = FORM_ERROR

    # bit timing of each line bit
    timing = ['N'] * len(line)
    if fd and brs:
        brs_line = source.index(marks['brs'])
        timing[brs_line] = 'B'
        for i in range(brs_line + 1, crc_end + 1):
            timing[i] = 'D'
        timing[crc_end + 1] = 'C'
    line = line[:last + 1]
    timing = timing[:last + 1]
    if outcome != GOOD and timing[last] in 'DC':
        timing[last] = 'E'
    bits = [CanBit(level, t) for level, t in zip(line, timing)]

    # fields received before the bit that ends the frame
    before = source[:last]
    if any(s < -1 for s in before):
        reached = len(dynamic) - 1
    else:
        reached = max((s for s in before if s >= 0), default=0)
    dlc_received = reached >= marks['dlc'] + 3
    identifier_complete = reached >= 11
    frame = Frame(
        protocol=CANFD if fd else CAN,
        outcome=outcome,
        identifier=identifier if identifier_complete else 0,
        identifier_complete=identifier_complete,
        pid_dlc=dlc if dlc_received else 0,
        data=None if remote else data,
    )
    frame.extras['stuff_count'] = stuff_count
    return bits, last, frame


# Waveform

@dataclass
class CanTiming:
    nominal_rate: float = 1e6
    data_rate: float = 8e6
    nominal_point: int = 205          # sample point in 1/256 bit
    data_point: int = 205

    @property
    def nominal_samples(self):
        return samples_per_bit(self.nominal_rate)

    @property
    def data_samples(self):
        return samples_per_bit(self.data_rate)

    def duration(self, timing):
        nominal, data = self.nominal_samples, self.data_samples
        sp_n, sp_d = self.nominal_point / 256, self.data_point / 256
        if timing == 'N':
            return nominal
        if timing == 'D':
            return data
        if timing == 'B':
            return sp_n * nominal + (1 - sp_d) * data
        return sp_d * data + (1 - sp_n) * nominal

    def pick_offset(self, timing):
        if timing in 'NB':
            return self.nominal_point / 256 * self.nominal_samples
        return self.data_point / 256 * self.data_samples


class Waveform:
    """Slicer level as a list of edges on a time axis counted in samples."""

    def __init__(self, level=1):
        self.initial = level
        self.level = level
        self.time = 0.0
        self.edges = []
        self.frames = []

    def drive(self, level, duration):
        if level != self.level:
            self.edges.append((self.time, level))
            self.level = level
        self.time += duration

    def idle(self, duration):
        self.time += duration

    def idle_until(self, time):
        assert time >= self.time - 1e-9, (time, self.time)
        self.time = max(self.time, time)

    def usb_packet(self, payload, frame, sync_bits=32, ppm=0.0, start=None,
                   last_at=None, bit_samples=None):
        """Send one packet; last_at puts the last bit's centre at that time."""
        bit = (bit_samples or samples_per_bit(USB_RATE)) / (1 + ppm * 1e-6)
        line = usb_line_bits(payload, sync_bits)
        if last_at is not None:
            start = last_at - (len(line) - 0.5) * bit
        if start is not None:
            self.idle_until(start)
        frame.start_sample = self.time
        for value in line:
            self.drive(self.level if value else 1 - self.level, bit)
        frame.last_sample = self.time - bit / 2
        frame.bit_samples = bit
        frame.end_sample = self.time
        frame.extras['line_bits'] = len(line)
        self.frames.append(frame)
        return frame

    def can_frame(self, bits, last, frame, timing, start=None, last_at=None,
                  error_flag=True):
        """Send a CAN frame; after an error, send an error flag and delimiter."""
        durations = [timing.duration(b.timing) for b in bits]
        offset = sum(durations[:last]) + timing.pick_offset(bits[last].timing)
        if last_at is not None:
            start = last_at - offset
        if start is not None:
            self.idle_until(start)
        assert self.level == 1, 'CAN frame must start from recessive'
        frame.start_sample = self.time
        for b, duration in zip(bits, durations):
            self.drive(b.level, duration)
        frame.last_sample = frame.start_sample + offset
        frame.bit_samples = (timing.data_samples if bits[last].timing in 'DE'
                             else timing.nominal_samples)
        if frame.outcome != GOOD and error_flag:
            for _ in range(6):
                self.drive(0, timing.nominal_samples)
            for _ in range(8):
                self.drive(1, timing.nominal_samples)
        frame.end_sample = self.time
        self.frames.append(frame)
        return frame

    def runs(self, total_samples, jitter=((0.0, 0.0),), rng=None):
        """Sample the waveform; return (level, count) runs covering total_samples.
        jitter: (time, amount) steps, each moving the edges from its time on."""
        starts = [start for start, _ in jitter]
        boundaries = []
        for time, level in self.edges:
            amount = jitter[max(0, bisect.bisect_right(starts, time) - 1)][1]
            if amount:
                time += rng.uniform(-amount, amount)
            boundaries.append((max(0, math.ceil(time)), level))
        runs = []
        level = self.initial
        position = 0
        for boundary, new_level in boundaries:
            boundary = min(boundary, total_samples)
            if boundary > position:
                if runs and runs[-1][0] == level:
                    runs[-1][1] += boundary - position
                else:
                    runs.append([level, boundary - position])
                position = boundary
            level = new_level
        if total_samples > position:
            if runs and runs[-1][0] == level:
                runs[-1][1] += total_samples - position
            else:
                runs.append([level, total_samples - position])
        return [tuple(run) for run in runs]
