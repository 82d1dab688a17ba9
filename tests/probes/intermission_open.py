"""Open findings of the ECO 2 review (Boucle-SDT design review, findings 43 to 45), each failing until fixed."""
import sys
from probe import Line, CanTiming, agree, MISSES
from protocols import usb_token, nco_step, samples_per_bit
from lane import MODE, NCO_NOMINAL
from intermission import Scenario, TIMING, N, RATE, LATE, TOLERANCE, SHORTEST_START, show

df = TOLERANCE
only = sys.argv[3:]
wanted = lambda name: not only or any(o in name for o in only)
step = Line(TIMING).config[NCO_NOMINAL]

# Finding 43: a sample point after 9 (1 - df) - 8 = 0.851 bit takes a fast
# node's overload flag in the first bit of intermission as a dominant EOF bit
for point in (205, 217, 218, 224):
    name = f'SAMPLE_POINT {point}'
    if not wanted(name):
        continue
    timing = CanTiming(TIMING.nominal_rate, TIMING.nominal_rate, point, point)
    s = Scenario(timing=timing)
    s.frame(0x123)
    s.delimiter(LATE + df)
    flag = s.ack_slot + 9 * (1 - df) * N
    s.flag(flag, 6)
    s.frame(0x245, at=flag + 16 * N)
    s.run(f'{RATE} {name}, overload flag {9 * (1 - df):.3f} bits after the ACK slot edge')
    print(f'{RATE} {name}: checked')

# Finding 44: the lane adds each word at the step it was taken with, the
# model counts every word at the step in force at the edge
for name, factor, run in (('NCO_NOMINAL 1 % lower', 0.99, SHORTEST_START),
                          ('NCO_NOMINAL 1 % higher', 1.01, 9.33)):
    if not wanted(name):
        continue
    s = Scenario()
    s.frame(0x123)
    recessive = s.delimiter(LATE + df)
    s.frame(0x245, at=recessive + run * N)
    title = f'{RATE} {name} from 9 bits after the ACK delimiter, next frame after {run:.3f} bits'
    s.wave.idle(3 * N)
    s.line.changes = [(int(recessive + 9 * N) // 16, NCO_NOMINAL, round(step * factor))]
    total = int(s.wave.time + 3 * N) // 16 * 16
    rtl, _ = s.line.rtl('open', total)
    model = s.line.model(total)
    agree(title, rtl, model)
    print(f'{title}: rtl {show([f[1:3] for f in rtl])}, model {show([f[1:3] for f in model])}')

# Finding 45: after a MODE write to USB the lane measures 8 bit periods, one
# cycle a sample, before it takes a packet
for rate, idle in ((480e6, 40), (480e6, 100), (265e6, 100)):
    name = f'USB at {rate / 1e6:g} Mb/s, first packet {idle} bit times after MODE'
    if not wanted(name):
        continue
    bit = samples_per_bit(rate)
    line = Line(CanTiming())
    line.config[NCO_NOMINAL] = nco_step(rate)
    line.changes = [(0, MODE, 1)]
    line.wave.idle(idle * bit)
    payload, frame = usb_token('IN', 5, 1)
    line.wave.usb_packet(payload, frame, bit_samples=bit)
    line.wave.idle(40 * bit)
    total = int(line.wave.time) // 16 * 16
    rtl, _ = line.rtl('open-usb', total)
    model = line.model(total)
    agree(name, rtl, model)
    if len(rtl) != 1:
        MISSES.append(f'{name}: rtl')
        print(f'MISS {name}: rtl decoded {len(rtl)} packets, sent 1')
    print(f'{name}: rtl {len(rtl)}, model {len(model)} of 1')
