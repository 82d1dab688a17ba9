"""USB HS decoding of the probed sources against the model and against a reference release's RTL."""
import os
import random
import probe
from probe import Line, CanTiming, agree, MISSES
from protocols import usb_token, usb_data, usb_handshake, nco_step, samples_per_bit
from lane import MODE, NCO_NOMINAL

REFERENCE = os.environ.get('PROBE_REFERENCE', 'build/eco1/src')
REFERENCE_RTL = [REFERENCE + '/rtl/' + os.path.basename(name) for name in probe.RTL]
OUTCOMES = {0: 'good', 1: 'crc', 2: 'stuff', 3: 'form'}


class UsbLine(Line):
    """Identifiers as the lane reports them: a data or handshake packet
    carries the last token's."""

    def model(self, total):
        frames = super().model(total)
        events = [f.extras['event'] for f in self.decoded]
        return [(index, outcome, event >> 49 & 0x7FF, protocol)
                for (index, outcome, _, protocol), event in zip(frames, events)]


def transfer(rng, address):
    payload = bytes(rng.randrange(256) for _ in range(rng.choice([0, 1, 2, 9, 64])))
    return [usb_token('IN', address, 1), usb_data('DATA0', payload), usb_handshake('ACK')]


def traffic(rate, gaps, seed, switch=0):
    """Transactions with the given gaps in bit times between packets, and a
    token with a bad CRC followed by a packet 16 bit times later. The lane
    decodes CAN until the word switch."""
    rng = random.Random(seed)
    bit = samples_per_bit(rate)
    line = UsbLine(CanTiming())
    line.config[NCO_NOMINAL] = nco_step(rate)
    line.changes = [(switch, MODE, 1)]
    wave = line.wave
    # The lane takes no packet for 128 bit times after the MODE write
    # (Boucle-SDT design review, finding 45)
    wave.idle(16 * switch + 300 * bit)
    for gap in gaps:
        for payload, frame in transfer(rng, rng.randrange(128)):
            wave.usb_packet(payload, frame, sync_bits=rng.choice([12, 32]), bit_samples=bit)
            wave.idle(gap * bit)
    payload, frame = usb_token('OUT', 5, 2, crc_error=True)
    wave.usb_packet(payload, frame, bit_samples=bit)
    wave.idle(16 * bit)
    payload, frame = usb_token('SETUP', 6, 0)
    wave.usb_packet(payload, frame, bit_samples=bit)
    wave.idle(40 * bit)
    return line


cases = [
    ('480 Mb/s, gaps of 4 to 8 bit times', 480e6, [4, 5, 6, 8, 4.5, 7], 1, 0),
    ('480 Mb/s, gaps of 8 to 40 bit times', 480e6, [8, 12, 20, 40], 2, 0),
    ('265 Mb/s, gaps of 4 to 12 bit times', 265e6, [4, 6, 8, 12], 3, 0),
    ('480 Mb/s after 200 words of CAN on an idle line', 480e6, [4, 8, 6], 4, 200),
]
for name, rate, gaps, seed, switch in cases:
    line = traffic(rate, gaps, seed, switch)
    total = int(line.wave.time) // 16 * 16
    rtl, _ = line.rtl('usb', total)
    model = line.model(total)
    probe.RTL, kept = REFERENCE_RTL, probe.RTL
    reference, _ = line.rtl('usb-reference', total)
    probe.RTL = kept
    sent, last = [], 0
    for f in line.wave.frames:
        if f.usb_kind == 'token' and f.outcome == 0:
            last = f.identifier
        sent.append((OUTCOMES[f.outcome], f.identifier if f.usb_kind == 'token' else last))
    # The bench allows the model a quarter bit and 2 samples on the last bit
    tolerance = int(samples_per_bit(rate) / 4) + 2
    same = (len(rtl) == len(model) and all(a[1:] == b[1:] and abs(a[0] - b[0]) <= tolerance
                                           for a, b in zip(rtl, model)))
    if not same:
        MISSES.append(f'{name}: model')
        print(f'MISS {name}: rtl {rtl} model {model}')
    agree(f'{name}: reference RTL', rtl, reference)
    got = [(f[1], f[2]) for f in rtl]
    if got != sent:
        MISSES.append(f'{name}: sent')
        print(f'MISS {name}: decoded {got}, sent {sent}')
    print(f'{name}: {len(rtl)} of {len(sent)} packets decoded, RTL of the reference '
          f'{"the same" if rtl == reference else "different"}, model {"within" if same else "outside"} {tolerance} samples')
