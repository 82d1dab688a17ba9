"""USB HS packets after SYNCs of 4 to 11 bits inside the edge-jitter limit, through the lane decoder's RTL and the model."""
import math
import os
import random
import re

import probe
from probe import Line, CanTiming, MISSES, SRC, LATENCY
from protocols import usb_token, usb_data, usb_handshake, usb_split, samples_per_bit
from lane import MODE, NCO_NOMINAL, LOOP, PROTOCOL_LOOP

USB_BIT = samples_per_bit(480e6)
# Every edge within 0.58 sample of its place at 500 ppm either way
# (Boucle-SDT interface, Edge jitter)
LIMIT = 0.58
PACKETS = 800
DRAWS = (1, 2, 3, 4)
SHOWN = 40

HANDSHAKES = ('ACK', 'NAK', 'STALL', 'NYET', 'ERR')
TOKENS = ('OUT', 'IN', 'SETUP', 'PING', 'SOF')
DATA = ('DATA0', 'DATA1', 'DATA2', 'MDATA')


def release_gains():
    """The USB gains of LOOP at reset in the model, checked against the
    release's register block, which the probe bench leaves out."""
    text = open(os.path.join(SRC, 'rtl', 'sdt_lane_registers.sv')).read()
    shifts = []
    for name in ('loop_p_shift', 'loop_i_shift'):
        found = re.search(r"assign\s+%s\s*=([^;]*);" % name, text)
        if not found:
            raise RuntimeError(f'no {name} in the register block')
        usb = re.search(r"\(mode\s*==\s*2'd1\)\s*\?\s*4'h([0-9A-Fa-f])", found.group(1))
        other = re.findall(r"4'h([0-9A-Fa-f])", found.group(1))
        if not usb and len(other) != 1:
            raise RuntimeError(f'{name} not understood in the register block')
        shifts.append(int(usb.group(1) if usb else other[0], 16))
    gains = shifts[1] << 4 | shifts[0]
    if gains != PROTOCOL_LOOP[1]:
        raise RuntimeError(f'LOOP at reset gives 0x{gains:02X} in the RTL and 0x{PROTOCOL_LOOP[1]:02X} in the model')
    return gains


class UsbLine(Line):
    """A lane in USB mode at 480 Mb/s. The probe bench drives the loop's
    shifts, so it gets the gains that LOOP at its reset value selects in the
    release under test, and the model gets LOOP at its reset value. Each
    packet keeps the event that it must give."""

    def __init__(self):
        super().__init__(CanTiming())
        self.changes = [(0, MODE, 1)]
        self.config[NCO_NOMINAL] = 0x4234F7
        self.config[LOOP] = release_gains()
        self.wave.idle(16 * 60)
        self.sent = []

    def send(self, name, payload, frame, sync, bit, start, moves):
        """One packet, each edge moved by the next of moves in samples."""
        wave = self.wave
        first = len(wave.edges)
        wave.usb_packet(payload, frame, sync_bits=sync, bit_samples=bit, start=start)
        wave.edges[first:] = [(time + next(moves), level) for time, level in wave.edges[first:]]
        data = frame.data or b''
        token = frame.identifier if frame.usb_kind == 'token' else None
        self.sent.append({'name': name, 'sync': sync, 'token': token,
                          'pid': frame.pid_dlc, 'length': len(data),
                          'first': bytes(data[:2]).ljust(2, b'\0')})

    def run(self, name):
        """Events of the RTL and of the model: (index, protocol, outcome,
        identifier, pid, length, first data), first data None in the RTL,
        whose bench does not log it."""
        self.wave.idle(300)
        total = (int(self.wave.time) // 16 + 8) * 16
        self.rtl(name, total)
        log = [text.split() for text in open(os.path.join(probe.BUILD, name + '.log'))]
        if not log or log[-1] != ['done', str(total // 16)]:
            raise RuntimeError(f'{name}: the bench log is incomplete')
        rtl = []
        for fields in log:
            if fields[0] == 'end':
                v = [int(x) for x in fields[1:]]
                rtl.append((16 * (v[0] - LATENCY) + v[8], v[1], v[2], v[3] if v[4] else 0, v[5], v[6], None))
            elif fields[0] not in ('id', 'done'):
                raise RuntimeError(f'{name}: unknown bench line {fields}')
        gains, self.config[LOOP] = self.config[LOOP], 0
        self.model(total)
        self.config[LOOP] = gains
        model = []
        for frame in self.decoded:
            event = frame.extras['event']
            model.append((frame.extras['index'], event >> 62, event >> 60 & 3, event >> 49 & 0x7FF,
                          event >> 26 & 0xF, event >> 16 & 0x3FF, event & 0xFFFF))
        return rtl, model

    def wrong(self, events):
        """Numbers of the packets whose events are not exactly their own good
        event, and the events that belong to no packet. Each event belongs to
        the packet on the line when its last bit came, and its position must
        lie in that packet's last bit.

        A packet other than a token carries the identifier of the last good
        token in these same events, so a lost token is counted once and not
        again in the packets after it."""
        frames = self.wave.frames
        bad = []
        last = 0
        for number, (frame, want) in enumerate(zip(frames, self.sent)):
            end = frames[number + 1].start_sample if number + 1 < len(frames) else math.inf
            mine = [event for event in events if frame.start_sample <= event[0] < end]
            half = frame.bit_samples / 2 + LIMIT
            identifier = last if want['token'] is None else want['token']
            good = (len(mine) == 1 and abs(mine[0][0] - frame.last_sample) <= half
                    and mine[0][1:5] == (0, 0, identifier, want['pid']))
            if want['token'] is not None and len(mine) == 1 and mine[0][2] == 0:
                last = mine[0][3]
            if good:
                *_, length, first = mine[0]
                if first is None:
                    good = length == want['length']
                else:
                    good = (length == min(want['length'], 1023)
                            and first == want['first'][0] << 8 | want['first'][1])
            if not good:
                bad.append((number, mine))
        stray = [event for event in events if event[0] < frames[0].start_sample]
        return bad, stray


def short_packet(rng):
    kind = rng.choice(('handshake', 'token', 'data', 'split'))
    if kind == 'handshake':
        name = rng.choice(HANDSHAKES)
        return name, usb_handshake(name)
    if kind == 'token':
        name = rng.choice(TOKENS)
        return name, usb_token(name, rng.randrange(128), rng.randrange(16))
    if kind == 'split':
        return 'SPLIT', usb_split(rng.randrange(1 << 19))
    name = rng.choice(DATA)
    return name, usb_data(name, bytes(rng.randrange(256) for _ in range(rng.randrange(17))))


def moves(rng, jitter):
    # Every move is drawn at full scale, so one seed gives the same packets
    # and directions at each jitter.
    while True:
        yield rng.uniform(-1, 1) * jitter


def short_line(ppm, seed, jitter):
    """Handshakes, tokens, SPLITs and data packets of up to 16 bytes with
    SYNCs of 4 to 11 bits, 40 bit times apart at random word phases."""
    rng = random.Random(seed)
    bit = USB_BIT / (1 + ppm * 1e-6)
    line = UsbLine()
    move = moves(rng, jitter)
    for _ in range(PACKETS):
        sync = rng.randint(4, 11)
        name, (payload, frame) = short_packet(rng)
        start = line.wave.time + 40 * bit + rng.uniform(0, 16)
        line.send(name, payload, frame, sync, bit, start, move)
    return line


def report(title, line, rtl, model, quiet=False, limit=SHOWN):
    """Prints the run's line, unless it passed and quiet is set, and its
    wrong packets; returns the SYNC lengths of the packets lost in the RTL
    and in the model."""
    bad_rtl, stray_rtl = line.wrong(rtl)
    bad_model, stray_model = line.wrong(model)
    count = len(line.sent)
    if not (bad_rtl or bad_model or stray_rtl or stray_model):
        if not quiet:
            print(f'{title}: {count} of {count} packets decoded, RTL and model')
        return [], []
    MISSES.append(title)
    print(f'MISS {title}: {len(bad_rtl)} in the RTL and {len(bad_model)} in the model of {count} packets wrong'
          + (f', {len(stray_rtl)} and {len(stray_model)} events before the first packet' if stray_rtl or stray_model
             else ''))
    numbers = sorted({number for number, _ in bad_rtl + bad_model})
    got_rtl, got_model = dict(bad_rtl), dict(bad_model)
    for number in numbers[:limit]:
        want = line.sent[number]
        print(f"  packet {number}: SYNC of {want['sync']} bits, {want['name']}, {want['length']} bytes,"
              f" rtl {got_rtl.get(number, 'good')}, model {got_model.get(number, 'good')}")
    if len(numbers) > limit:
        print(f'  and {len(numbers) - limit} more')
    return ([line.sent[number]['sync'] for number, _ in bad_rtl],
            [line.sent[number]['sync'] for number, _ in bad_model])


def sync_counts(lengths):
    counts = {}
    for length in lengths:
        counts[length] = counts.get(length, 0) + 1
    return ', '.join(f'{count} after {length} bits' for length, count in sorted(counts.items())) or 'none'


def example_ack():
    """An ACK after a 7-bit SYNC at 3.8647 samples a bit, its first ideal
    edge 3.41 samples into a word, and its 11 edges at the given samples
    after that place (ideal places second). It must give a good ACK event,
    where release 1.5 gives a stuff error."""
    given = [(0.34, 0), (3.97, 3.86), (7.97, 7.73), (11.67, 11.59), (15.55, 15.46), (18.87, 19.32),
             (26.49, 27.05), (34.54, 34.78), (38.57, 38.65), (46.88, 46.38), (57.47, 57.97)]
    line = UsbLine()
    bit = USB_BIT / (1 + 500e-6)
    start = line.wave.time + 3.41
    payload, frame = usb_handshake('ACK')
    line.send('ACK', payload, frame, 7, bit, start, iter([0.0] * len(given)))
    ideal = [round(time - start, 2) for time, _ in line.wave.edges]
    if ideal != [place for _, place in given]:
        raise RuntimeError(f'the example ACK has its ideal edges at {ideal}')
    line.wave.edges = [(start + moved, level) for (moved, _), (_, level) in zip(given, line.wave.edges)]
    rtl, model = line.run('example_ack')
    title = 'ACK after a 7-bit SYNC, the 11 given edges'
    report(title, line, rtl, model)
    if title not in MISSES:
        print(f'  rtl {rtl}, model {model}')


def short_sweeps():
    for jitter in (LIMIT, 0.45, 0.30):
        lost_rtl, lost_model, count = [], [], 0
        for draw in DRAWS:
            for ppm in (-500, 500):
                seed = 10 * draw + (ppm > 0)
                line = short_line(ppm, seed, jitter)
                rtl, model = line.run(f'short_{jitter:.2f}_{seed}')
                title = f'edges inside {jitter:.2f} sample, {ppm:+d} ppm, draw {draw} (seed {seed})'
                rtl_syncs, model_syncs = report(title, line, rtl, model)
                lost_rtl += rtl_syncs
                lost_model += model_syncs
                count += len(line.sent)
        print(f'edges inside {jitter:.2f} sample: {len(lost_rtl)} of {count} packets wrong in the RTL '
              f'({sync_counts(lost_rtl)}), {len(lost_model)} in the model ({sync_counts(lost_model)})')


if __name__ == '__main__':
    example_ack()
    short_sweeps()
