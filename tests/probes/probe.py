"""Probes of the CAN quiet count: one sampled line through the lane decoder's RTL and through the model."""

import atexit
import os
import random
import subprocess
import sys

SRC = os.environ.get('PROBE_SRC', 'build/eco1/src')
SIMULATOR = os.environ.get('PROBE_SIMULATOR', '').split()
sys.path.insert(0, SRC + '/model')

from protocols import GOOD, CanTiming, Waveform, can_frame, nco_step, WORD_SAMPLES  # noqa
from lane import LaneConfig, LaneModel, MODE, NCO_DATA, NCO_NOMINAL, SAMPLE_POINT, LOOP  # noqa

BUILD = os.environ.get('PROBE_BUILD', 'build/probes')
RTL = [SRC + '/rtl/' + name for name in (
    'sdt_lane_decode.sv', 'sdt_input_register.sv', 'sdt_dpll.sv', 'sdt_usb_framer.sv', 'sdt_can_framer.sv')]
LATENCY = 5
OUTCOMES = {0: 'good', 1: 'crc', 2: 'stuff', 3: 'form'}


def jitter_edges(wave, data_bit, late=0.4, early=None, rng=None, after=0.0):
    """Move each edge into recessive: by late data bits, or at random from -early to late."""
    moved = []
    for time, level in wave.edges:
        if level and time > after:
            shift = rng.uniform(-early, late) if rng else late
            time += shift * data_bit
        moved.append((time, level))
    wave.edges = moved


def samples_of(wave, total):
    out = []
    for level, count in wave.runs(total):
        out += [level] * count
    return out


class Line:
    """A scenario: the line, and per-word controls."""

    def __init__(self, timing, loop=0):
        self.timing = timing
        self.wave = Waveform(level=1)
        self.config = {NCO_NOMINAL: nco_step(timing.nominal_rate), NCO_DATA: nco_step(timing.data_rate),
                       SAMPLE_POINT: timing.nominal_point | timing.data_point << 8, LOOP: loop}
        self.resets = []      # (first word, end word)
        self.gaps = []        # (first word, end word)
        self.changes = []     # (word, offset, value)

    def words(self, total):
        samples = samples_of(self.wave, total)
        config = dict(self.config)
        config[MODE] = 2
        changes = sorted(self.changes)
        lines = []
        for word in range(total // WORD_SAMPLES):
            while changes and changes[0][0] <= word:
                _, offset, value = changes.pop(0)
                config[offset] = value
            value = sum(samples[word * 16 + i] << i for i in range(16))
            valid = 1
            rst = 1
            if any(a <= word < b for a, b in self.gaps):
                valid = 0
            if any(a <= word < b for a, b in self.resets):
                rst = 0
            p, i = (config[LOOP] & 0xF, config[LOOP] >> 4 & 0xF)
            if config[LOOP] == 0:
                p, i = 1, 15
            packed = (config[NCO_NOMINAL] << 68 | config[NCO_DATA] << 44 | (config[SAMPLE_POINT] & 0xFF) << 36
                      | (config[SAMPLE_POINT] >> 8 & 0xFF) << 28 | p << 24 | i << 20
                      | rst << 19 | (config[MODE] & 3) << 17 | valid << 16 | value)
            lines.append(packed)
        return lines, samples

    def rtl(self, name, total, trace=False, picks=False):
        os.makedirs(BUILD, exist_ok=True)
        lines, _ = self.words(total)
        stim = os.path.join(BUILD, name + '.hex')
        log = os.path.join(BUILD, name + '.log')
        with open(stim, 'w') as handle:
            for value in lines:
                handle.write('{:024x}\n'.format(value))
        if os.path.exists(log):
            os.remove(log)
        if not SIMULATOR:
            raise RuntimeError('no simulator command in PROBE_SIMULATOR')
        command = SIMULATOR + RTL + [os.path.dirname(os.path.abspath(__file__)) + '/tb_probe.sv',
                   '+stimulus=' + stim, '+log=' + log, '+words={}'.format(len(lines))]
        if trace:
            command.append('+trace')
        if picks:
            command.append('+picks')
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(log):
            raise RuntimeError(result.stdout[-2000:] + result.stderr[-2000:])
        frames, dpll = [], []
        for text in open(log):
            fields = text.split()
            if fields[0] == 'end':
                v = [int(x) for x in fields[1:]]
                frames.append((16 * (v[0] - LATENCY) + v[8], OUTCOMES[v[2]], v[3], v[1]))
            elif fields[0] in ('dpll', 'step', 'phase', 'pick'):
                dpll.append(text.strip())
        return frames, dpll

    def model(self, total):
        config = LaneConfig()
        config.write(MODE, 2)
        for offset, value in self.config.items():
            config.write(offset, value)
        _, samples = self.words(total)
        runs = []
        for level in samples:
            if runs and runs[-1][0] == level:
                runs[-1][1] += 1
            else:
                runs.append([level, 1])
        skip = [(16 * a, 16 * b) for a, b in self.resets]
        gaps = [(16 * a, 16 * b) for a, b in self.gaps]
        changes = [(16 * w, offset, value) for w, offset, value in self.changes]
        frames = LaneModel(config).run(runs, skip=skip, changes=changes, gaps=gaps)
        self.decoded = frames
        return [(f.extras['index'], OUTCOMES[f.outcome], f.identifier, f.protocol) for f in frames]

    def truth(self):
        return [(round(f.last_sample), OUTCOMES[f.outcome], f.identifier, f.protocol) for f in self.wave.frames]


def show(title, truth, rtl, model):
    print('==', title)
    print('  sent :', truth)
    print('  rtl  :', rtl)
    print('  model:', model)


def fd_frame(line, identifier, length=64, rng=None, **kw):
    rng = rng or random.Random(identifier)
    data = bytes(rng.randrange(256) for _ in range(length))
    dlc = None if length <= 8 else [0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64].index(length)
    bits, last, frame = can_frame(identifier, data=data, dlc=dlc, fd=True, **kw)
    return bits, last, frame


# Every probe compares the RTL's frames with the model's, and the run fails
# at exit if any differ
MISSES = []
STOPPED = []


def stopped(kind, value, trace):
    STOPPED.append(kind.__name__)
    sys.__excepthook__(kind, value, trace)


sys.excepthook = stopped


def agree(title, rtl, model):
    if rtl != model:
        MISSES.append(title)
        print(f'MISS {title}: rtl {rtl} model {model}')


@atexit.register
def verdict():
    if STOPPED:
        print(f'PROBE FAIL: stopped by {STOPPED[0]}')
        os._exit(1)
    if MISSES:
        print(f'PROBE FAIL: {len(MISSES)} of the probes differ')
        os._exit(1)
    print('PROBE PASS')
