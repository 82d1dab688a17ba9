"""Longer USB HS packets at the edge-jitter limit, one in ten after a SYNC of 4 to 11 bits, through the lane decoder's RTL and the model."""
import random

from probe import MISSES
from usb_short_sync import UsbLine, LIMIT, USB_BIT, DATA, moves, report, sync_counts
from protocols import usb_token, usb_data, usb_handshake

RUNS = 100
PACKETS = 150
SHORT = PACKETS // 10


def long_line(ppm, seed):
    """Transactions of a token (OUT, IN or SETUP), a data packet of 0 to
    1,024 bytes and a handshake (ACK, NAK, NYET or STALL), 40 bit times
    apart at random word phases, every edge moved at random inside the
    limit. Fifteen packets at random places have a SYNC of 4 to 11 bits and
    the others 12 to 32."""
    rng = random.Random(seed)
    bit = USB_BIT / (1 + ppm * 1e-6)
    line = UsbLine()
    move = moves(rng, LIMIT)
    short = set(rng.sample(range(PACKETS), SHORT))
    for number in range(PACKETS):
        sync = rng.randint(4, 11) if number in short else rng.randint(12, 32)
        if number % 3 == 0:
            name = rng.choice(('OUT', 'IN', 'SETUP'))
            payload, frame = usb_token(name, rng.randrange(128), rng.randrange(16))
        elif number % 3 == 1:
            name = rng.choice(DATA)
            payload, frame = usb_data(name, bytes(rng.randrange(256) for _ in range(rng.randint(0, 1024))))
        else:
            name = rng.choice(('ACK', 'NAK', 'NYET', 'STALL'))
            payload, frame = usb_handshake(name)
        start = line.wave.time + 40 * bit + rng.uniform(0, 16)
        line.send(name, payload, frame, sync, bit, start, move)
    return line


failed, lost_rtl, lost_model = 0, [], []
for run in range(RUNS):
    ppm = -500 if run % 2 == 0 else 500
    seed = 1000 + run
    line = long_line(ppm, seed)
    # Every run takes the same files of a few MB, since a seed gives its run again
    rtl, model = line.run('long')
    before = len(MISSES)
    rtl_syncs, model_syncs = report(f'run {run}, {ppm:+d} ppm (seed {seed})', line, rtl, model, quiet=True)
    failed += len(MISSES) > before
    lost_rtl += rtl_syncs
    lost_model += model_syncs
print(f'{RUNS - failed} of {RUNS} runs of {PACKETS} packets at {LIMIT:.2f} sample decoded, RTL and model; '
      f'{len(lost_rtl)} packets wrong in the RTL ({sync_counts(lost_rtl)}), '
      f'{len(lost_model)} in the model ({sync_counts(lost_model)})')
