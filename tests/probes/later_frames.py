"""Frames after one that the interface leaves undefined: registers written in
the middle of a frame (design review finding 37) and a BRS bit beyond the
limits, which the loop does not follow for 13 words (finding 36). The frame
under way may be decoded wrongly; every later frame must be decoded as sent,
by the RTL and by the model."""
import sys
from probe import Line, CanTiming, fd_frame, jitter_edges, agree, MISSES
from lane import NCO_NOMINAL, NCO_DATA, SAMPLE_POINT

nominal, data = float(sys.argv[1]), float(sys.argv[2])
timing = CanTiming(nominal, data, 205, 179)
N, D = timing.nominal_samples, timing.data_samples


def build(stretch=0.0):
    """Three FD frames of 64 bytes; with stretch, the first frame's edges
    from its data phase on come that many samples late (a longer BRS bit)."""
    line = Line(timing)
    wave = line.wave
    wave.idle(12 * N)
    for n in range(3):
        bits, last, frame = fd_frame(line, 0x300 + n, length=64)
        start = wave.time
        wave.can_frame(bits, last, frame, timing)
        if n == 0 and stretch:
            # every edge from the first data-phase bit on comes later
            first_data = next(i for i, b in enumerate(bits) if b.timing in 'DE')
            data_from = start + sum(timing.duration(b.timing) for b in bits[:first_data])
            end = wave.time
            wave.edges = [(time + stretch if data_from - 1e-9 <= time <= end else time, level)
                          for time, level in wave.edges]
            wave.time += stretch
            frame.last_sample += stretch
            frame.end_sample += stretch
        wave.idle(3 * N)
    jitter_edges(wave, D, late=0.4, after=11 * N)
    return line


step_nominal = Line(timing).config[NCO_NOMINAL]
step_data = Line(timing).config[NCO_DATA]
points = Line(timing).config[SAMPLE_POINT]


def at(first, bits, data_bits=0):
    return int(first.start_sample + bits * N + data_bits * D) // 16


cases = {
    'NCO_NOMINAL doubled in arbitration, restored on the idle line':
        (0, lambda f: [(at(f, 8), NCO_NOMINAL, 2 * step_nominal), (int(f.end_sample + N) // 16, NCO_NOMINAL, step_nominal)]),
    'NCO_DATA halved in the data phase, restored on the idle line':
        (0, lambda f: [(at(f, 17, 100), NCO_DATA, step_data // 2), (int(f.end_sample + N) // 16, NCO_DATA, step_data)]),
    'SAMPLE_POINT moved in the data phase, restored on the idle line':
        (0, lambda f: [(at(f, 17, 100), SAMPLE_POINT, 128 | 128 << 8), (int(f.end_sample + N) // 16, SAMPLE_POINT, points)]),
    'BRS bit 50 samples long': (50, lambda f: []),
}
only = sys.argv[3:]
for name, (stretch, make) in cases.items():
    if only and not any(o in name for o in only):
        continue
    line = build(stretch)
    first = line.wave.frames[0]
    line.changes = make(first)
    total = int(line.wave.time + 3 * N) // 16 * 16
    rtl, _ = line.rtl('later', total)
    model = line.model(total)
    sent = [(f[1], f[2], f[3]) for f in line.truth()[1:]]
    later = int(first.end_sample)
    title = f'{nominal/1e3:g}k:{data/1e6:g}M {name}'
    print(f'== {title}')
    print('   sent :', line.truth())
    print('   rtl  :', rtl)
    print('   model:', model)
    for who, frames in (('rtl', rtl), ('model', model)):
        after = [(f[1], f[2], f[3]) for f in frames if f[0] > later]
        if after != sent:
            MISSES.append(f'{title}: {who}')
            print(f'MISS {title}: {who} decoded {after} after the first frame, sent {sent}')
