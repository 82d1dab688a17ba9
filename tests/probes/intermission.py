"""CAN start of frame in the third bit of intermission, at the edges of its window."""
import sys
from probe import Line, CanTiming, agree, MISSES
from protocols import can_frame
from lane import MODE, NCO_NOMINAL

nominal = float(sys.argv[1]) if len(sys.argv) > 1 else 1e6
TIMING = CanTiming(nominal, nominal, 205, 205)
N = TIMING.nominal_samples
RATE = f'{nominal / 1e3:g}k'
TOLERANCE = 0.0166
LATE, EARLY = 0.4, 0.1
OUTCOMES = {0: 'good', 1: 'crc', 2: 'stuff', 3: 'form'}


def frame_bits(identifier, **kw):
    return can_frame(identifier, data=bytes([identifier & 0xFF, 0x5A]), fd=False, **kw)


class Scenario:
    """Classic frames, each placed by the time of its start of frame, and
    the frames that the interface has the decoder report."""

    def __init__(self, offset=0, timing=TIMING):
        self.timing = timing
        self.line = Line(timing)
        self.wave = self.line.wave
        self.wave.idle(12 * N + offset)
        self.expected = []
        self.ack_slot = None

    def frame(self, identifier, at=None, decoded=True, **kw):
        bits, last, frame = frame_bits(identifier, **kw)
        if at is not None:
            self.wave.idle_until(at)
        self.wave.can_frame(bits, last, frame, self.timing, error_flag=False)
        if decoded:
            self.expected.append((OUTCOMES[frame.outcome], frame.identifier))
        if frame.outcome == 0:
            self.ack_slot = frame.end_sample - 9 * N
        return frame

    def delimiter(self, shift):
        """Move the edge into recessive that starts the ACK delimiter by
        shift bits. That edge starts the recessive run."""
        ideal = self.ack_slot + N
        index = next(i for i, (time, level) in enumerate(self.wave.edges)
                     if level == 1 and abs(time - ideal) < 1e-6)
        self.wave.edges[index] = (ideal + shift * N, 1)
        return ideal + shift * N

    def flag(self, at, bits, late=LATE):
        """A dominant flag from time at, whose edge into recessive comes late
        bits late. Returns the time of that edge."""
        # A fast node's flag can start inside the last EOF bit, which is recessive
        assert self.wave.level == 1 and self.wave.edges[-1][0] < at
        self.wave.time = at
        self.wave.drive(0, bits * N)
        self.wave.drive(1, 0)
        time, level = self.wave.edges[-1]
        self.wave.edges[-1] = (time + late * N, level)
        return time + late * N

    def run(self, title, resets=(), changes=()):
        self.wave.idle(3 * N)
        line = self.line
        line.resets = [(int(a) // 16, int(b) // 16) for a, b in resets]
        line.changes = [(int(at) // 16, offset, value) for at, offset, value in changes]
        total = int(self.wave.time + 3 * N) // 16 * 16
        rtl, _ = line.rtl('intermission', total)
        model = line.model(total)
        agree(title, rtl, model)
        for who, frames in (('rtl', rtl), ('model', model)):
            got = [(f[1], f[2]) for f in frames]
            if got != self.expected:
                MISSES.append(f'{title}: {who}')
                print(f'MISS {title}: {who} decoded {show(got)}, expected {show(self.expected)}')
        return rtl


def show(frames):
    return ', '.join(f'{outcome} {identifier:#x}' for outcome, identifier in frames) or 'nothing'


# Recessive runs of the interface's table, in nominal bits, with the shift of
# the ACK delimiter's edge that gives them, at an oscillator tolerance df
def table(df):
    return [
        ('overload flag in the first bit, shortest run', 9 * (1 - df) - 1 - LATE - df, LATE + df, 'flag'),
        ('overload flag in the first bit, longest run', 9 * (1 + df) - 1 + EARLY + df, -EARLY - df, 'flag'),
        ('overload flag in the second bit, shortest run', 10 * (1 - df) - 1 - LATE - df, LATE + df, 'flag'),
        ('overload flag in the second bit, longest run', 10 * (1 + df) - 1 + EARLY + df, -EARLY - df, 'flag'),
        ('start of frame in the third bit, shortest run', 11 * (1 - df) - 1 - LATE - df, LATE + df, 'frame'),
        ('start of frame in the third bit, longest run', 12 * (1 + df) - 1 + EARLY + df, -EARLY - df, 'frame'),
        ('start of frame on an idle line, shortest run', 12 * (1 - df) - 1 - LATE - df, LATE + df, 'frame'),
    ]


TABLE = table(TOLERANCE)
SHORTEST_START = TABLE[4][1]


def window(offset, run, shift, kind):
    """A frame, then an edge into dominant at the run after its ACK
    delimiter edge: the next start of frame, or a 6-bit overload flag
    followed by its delimiter, two bits of intermission and the next frame."""
    s = Scenario(offset)
    s.frame(0x123)
    dominant = s.delimiter(shift) + run * N
    if kind == 'flag':
        s.flag(dominant, 6)
        dominant += 16 * N
    s.frame(0x245, at=dominant)
    return s


def after_flag(offset, bits, fast, error=False):
    """A flag of 6 or 12 bits whose edge into recessive comes 40 % late, and
    a node fast by the fraction fast that starts its frame in its third bit
    of intermission, counted from the flag's edge into dominant. Returns the
    scenario and the recessive run before that frame."""
    s = Scenario(offset)
    if error:
        # The transmitter misses its ACK and flags from the first EOF bit,
        # which the decoder takes as a form error
        frame = s.frame(0x123, error=('eof', 0))
        start = frame.end_sample - N
    else:
        s.frame(0x123)
        start = s.delimiter(0) + 8 * N
    s.wave.time = max(s.wave.time, start)
    s.wave.drive(0, start + bits * (1 + fast) * N - s.wave.time)
    s.wave.drive(1, 0)
    time, level = s.wave.edges[-1]
    s.wave.edges[-1] = (time + LATE * N, level)
    sof = start + (bits + 10) * (1 - fast) * N
    s.frame(0x245, at=sof)
    return s, (sof - time) / N - LATE


def stuff_error(offset):
    """An error flag in the data field, which the decoder takes as a stuff
    error at its sixth bit, and the next frame in the third bit of
    intermission after the error delimiter."""
    s = Scenario(offset)
    bits, last, frame = frame_bits(0x123)
    cut = next(i for i in range(30, len(bits)) if bits[i].level == 1 and bits[i - 1].level == 1)
    s.expected.append(('stuff', 0x123))
    for b in bits[:cut + 1]:
        s.wave.drive(b.level, N)
    start = s.wave.time
    s.flag(start, 6)
    s.frame(0x245, at=start + 16 * N)
    return s


def interrupted(offset, title, resets=(), changes=(), decoded=(True, True, True)):
    """Three frames, the second at the shortest run before a start of frame
    in the third bit of intermission, with resets or register writes placed
    in bits from the first frame's ACK delimiter edge."""
    s = Scenario(offset)
    s.frame(0x123, decoded=decoded[0])
    recessive = s.delimiter(LATE + TOLERANCE)
    s.frame(0x245, at=recessive + SHORTEST_START * N, decoded=decoded[1])
    s.frame(0x367, at=s.ack_slot + 11 * N, decoded=decoded[2])
    at = lambda bits: recessive + bits * N
    s.run(f'{RATE} {title}, offset {offset}',
          resets=[(at(first), at(end)) for first, end in resets],
          changes=[(at(bits), register, value) for bits, register, value in changes])


def main():
    only = sys.argv[3:]
    wanted = lambda name: not only or any(o in name for o in only)

    # The two runs closest to the threshold are tried at every offset in the
    # word, also at the 2 % that no bit timing reaches
    closest = (TABLE[3][0], TABLE[4][0])
    rows = [(df, row) for df in (TOLERANCE, 0.02) for row in table(df) if df == TOLERANCE or row[0] in closest]
    for df, (name, run, shift, kind) in rows:
        if not wanted(name):
            continue
        offsets = range(16) if name in closest else range(0, 16, 5)
        decoded = 0
        for offset in offsets:
            rtl = window(offset, run, shift, kind).run(f'{RATE} {name} ({run:.3f} bits), offset {offset}')
            decoded += any(f[2] == 0x245 for f in rtl)
        print(f'{RATE} df {100 * df:.2f} %, {name}: {run:.3f} bits, next frame decoded at '
              f'{decoded} of {len(offsets)} offsets')

    flags = [
        ('overload flag of 6 bits, nodes exact', 6, 0.0, False),
        ('overload flag of 6 bits, a node 1.1 % fast', 6, 0.011, False),
        ('overload flags of 12 bits, a node 0.7 % fast', 12, 0.007, False),
        ('error flag from the first EOF bit, nodes exact', 6, 0.0, True),
        ('error flags of 12 bits from the first EOF bit, a node 0.7 % fast', 12, 0.007, True),
    ]
    for name, bits, fast, error in flags:
        if not wanted(name):
            continue
        for offset in range(0, 16, 5):
            s, run = after_flag(offset, bits, fast, error)
            s.run(f'{RATE} {name}, offset {offset}')
        print(f'{RATE} {name}: next frame {run:.3f} bits after the flag')

    step = Line(TIMING).config[NCO_NOMINAL]
    cases = {
        'stuff error at the sixth bit of an error flag':
            lambda o: stuff_error(o).run(f'{RATE} stuff error at the sixth bit of an error flag, offset {o}'),
        'reset ends in the ACK slot':
            lambda o: interrupted(o, 'reset ends in the ACK slot', resets=[(-0.9, -0.45)],
                                  decoded=(False, True, True)),
        'reset ends in the first bit of intermission':
            lambda o: interrupted(o, 'reset ends in the first bit of intermission', resets=[(8.0, 8.2)],
                                  decoded=(True, False, True)),
        'reset ends in the second bit of intermission':
            lambda o: interrupted(o, 'reset ends in the second bit of intermission', resets=[(8.8, 9.0)],
                                  decoded=(True, False, True)),
        'MODE 2-0-2, back on in the ACK slot':
            lambda o: interrupted(o, 'MODE 2-0-2, back on in the ACK slot',
                                  changes=[(-3, MODE, 0), (-0.5, MODE, 2)], decoded=(False, True, True)),
        'MODE 2-0-2, back on in the first bit of intermission':
            lambda o: interrupted(o, 'MODE 2-0-2, back on in the first bit of intermission',
                                  changes=[(7.9, MODE, 0), (8.2, MODE, 2)], decoded=(True, False, True)),
        'MODE 2-1-2 in the second bit of intermission':
            lambda o: interrupted(o, 'MODE 2-1-2 in the second bit of intermission',
                                  changes=[(8.8, MODE, 1), (9.0, MODE, 2)], decoded=(True, False, True)),
        'MODE written with 2 in the intermission':
            lambda o: interrupted(o, 'MODE written with 2 in the intermission',
                                  changes=[(8.5, MODE, 2), (9.0, MODE, 2)]),
        'NCO_NOMINAL written unchanged in the intermission':
            lambda o: interrupted(o, 'NCO_NOMINAL written unchanged in the intermission',
                                  changes=[(8.5, NCO_NOMINAL, step)]),
    }
    for name, make in cases.items():
        if not wanted(name):
            continue
        for offset in range(0, 16, 5):
            make(offset)
        print(f'{RATE} {name}: checked at 4 offsets')


if __name__ == '__main__':
    main()
