"""USB HS packets at the interface's edge-jitter limit, through the lane decoder's RTL and the model."""
import random

from probe import Line, CanTiming, MISSES
from protocols import usb_token, usb_handshake, usb_data, samples_per_bit
from lane import MODE, NCO_NOMINAL, LOOP

USB_BIT = samples_per_bit(480e6)
# Edges are moved by up to 500 ppm of rate and 0.58 sample of place
# (Boucle-SDT interface, Edge jitter)
LIMIT = 0.58
PACKETS = 3000


class UsbLine(Line):
    """A lane in USB mode at 480 Mb/s. The probe bench drives the loop's
    shifts, so it gets the gains that LOOP at its reset value selects, and
    the model gets LOOP at its reset value."""

    def __init__(self):
        super().__init__(CanTiming())
        self.changes = [(0, MODE, 1)]
        self.config[NCO_NOMINAL] = 0x4234F7
        self.config[LOOP] = 0xF3

    def model_ids(self, total):
        self.config[LOOP], loop = 0, self.config[LOOP]
        frames = super().model(total)
        self.config[LOOP] = loop
        events = [f.extras['event'] for f in self.decoded]
        return [(index, outcome, event >> 49 & 0x7FF, protocol)
                for (index, outcome, _, protocol), event in zip(frames, events)]


def random_line(ppm, seed, corner):
    """STALL, IN and DATA packets with SYNCs of 12 to 32 bits at random word
    phases, each edge moved at random inside the limit or, where corner is
    given, by exactly corner samples with a random sign."""
    rng = random.Random(seed)
    bit = USB_BIT / (1 + ppm * 1e-6)
    line = UsbLine()
    line.wave.idle(16 * 60)
    sent = []
    for _ in range(PACKETS):
        wave = line.wave
        start = wave.time + 40 * bit + rng.uniform(0, 16)
        sync = rng.randint(12, 32)
        kind = rng.choice(('STALL', 'IN', 'DATA'))
        if kind == 'STALL':
            payload, frame = usb_handshake('STALL')
        elif kind == 'IN':
            payload, frame = usb_token('IN', rng.randrange(128), rng.randrange(16))
        else:
            payload, frame = usb_data('DATA1', bytes(rng.randrange(256) for _ in range(rng.randrange(65))))
        wave.idle_until(start)
        first = len(wave.edges)
        wave.usb_packet(payload, frame, sync_bits=sync, bit_samples=bit)
        if corner:
            wave.edges[first:] = [(t + rng.choice((-corner, corner)), level) for t, level in wave.edges[first:]]
        else:
            wave.edges[first:] = [(t + rng.uniform(-LIMIT, LIMIT), level) for t, level in wave.edges[first:]]
        last = sent[-1][1] if sent else 0
        sent.append(('good', frame.identifier if frame.usb_kind == 'token' else last))
    line.wave.idle(300)
    return line, sent


def wrong(line, sent, got):
    """Packets whose events are not exactly their own good event. Each event
    belongs to the packet on the line when its last bit came."""
    frames = line.wave.frames
    bad = 0
    for n, frame in enumerate(frames):
        end = frames[n + 1].start_sample if n + 1 < len(frames) else float('inf')
        mine = [(outcome, identifier) for index, outcome, identifier, _ in got if frame.start_sample <= index < end]
        if mine != [sent[n]]:
            bad += 1
    return bad


def sweep(title, ppm, seed, corner):
    line, sent = random_line(ppm, seed, corner)
    total = (int(line.wave.time) // 16 + 8) * 16
    rtl, _ = line.rtl(f'jitter_{seed}', total)
    model = line.model_ids(total)
    bad_rtl = wrong(line, sent, rtl)
    bad_model = wrong(line, sent, model)
    if bad_rtl or bad_model:
        MISSES.append(title)
        print(f'MISS {title}: rtl {bad_rtl} and model {bad_model} of {PACKETS} packets wrong')
    else:
        print(f'{title}: {PACKETS} of {PACKETS} packets decoded, RTL and model')


sweep('edges inside 0.58 sample, -500 ppm', -500, 41, None)
sweep('edges inside 0.58 sample, +500 ppm', 500, 42, None)
sweep('every edge at 0.58 sample, -500 ppm', -500, 49, LIMIT)
sweep('every edge at 0.58 sample, +500 ppm', 500, 50, LIMIT)
sweep('every edge at 0.57 sample, -500 ppm', -500, 57, 0.57)
sweep('every edge at 0.57 sample, +500 ppm', 500, 58, 0.57)
