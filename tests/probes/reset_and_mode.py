"""Reset and MODE writes in the middle of a frame; the next frame after the shortest interframe space."""
import sys
from probe import Line, CanTiming, fd_frame, jitter_edges, show, agree
from lane import MODE, NCO_NOMINAL, NCO_DATA, SAMPLE_POINT

nominal, data = float(sys.argv[1]), float(sys.argv[2])
timing = CanTiming(nominal, data, 205, 179)
N, D = timing.nominal_samples, timing.data_samples


def build():
    line = Line(timing)
    wave = line.wave
    wave.idle(12 * N)
    starts = []
    for n in range(3):
        bits, last, frame = fd_frame(line, 0x300 + n, length=64)
        starts.append(wave.time)
        wave.can_frame(bits, last, frame, timing)
        wave.idle(3 * N)
    jitter_edges(wave, D, late=0.4, after=11 * N)
    return line, starts


cases = {
    'reset in arbitration': lambda s, end: {'resets': [(int(s + 8 * N) // 16, int(s + 8 * N) // 16 + 5)]},
    'reset in data phase': lambda s, end: {'resets': [(int(s + 17 * N + 100 * D) // 16, int(s + 17 * N + 100 * D) // 16 + 5)]},
    'reset ends 1 bit after ACK slot': lambda s, end: {'resets': [(int(end - 7 * N) // 16 - 5, int(end - 7 * N) // 16)]},
    'reset ends at EOF bit 6': lambda s, end: {'resets': [(int(end - 1.5 * N) // 16 - 5, int(end - 1.5 * N) // 16)]},
    'MODE 2-0-2 in data phase': lambda s, end: {'changes': [(int(s + 17 * N + 100 * D) // 16, MODE, 0),
                                                            (int(s + 17 * N + 100 * D) // 16 + 20, MODE, 2)]},
    'MODE 2-1-2 in data phase': lambda s, end: {'changes': [(int(s + 17 * N + 100 * D) // 16, MODE, 1),
                                                            (int(s + 17 * N + 100 * D) // 16 + 20, MODE, 2)]},
    'MODE 2-0-2 in arbitration': lambda s, end: {'changes': [(int(s + 8 * N) // 16, MODE, 0),
                                                             (int(s + 8 * N) // 16 + 20, MODE, 2)]},
    'MODE 2-0-2, back on 1 bit after ACK slot': lambda s, end: {'changes': [(int(end - 9 * N) // 16, MODE, 0),
                                                                            (int(end - 7 * N) // 16, MODE, 2)]},
}
only = sys.argv[3:] 
for name, make in cases.items():
    if only and not any(o in name for o in only):
        continue
    line, starts = build()
    first = line.wave.frames[0]
    controls = make(first.start_sample, first.end_sample)
    line.resets = controls.get('resets', [])
    line.changes = controls.get('changes', [])
    total = int(line.wave.time + 3 * N) // 16 * 16
    rtl, _ = line.rtl('s4', total)
    model = line.model(total)
    print(f'== {nominal/1e3:g}k:{data/1e6:g}M {name}: controls {controls}')
    print('   sent :', line.truth())
    print('   rtl  :', rtl)
    print('   model:', model)
    agree(f'{nominal/1e3:g}k:{data/1e6:g}M {name}', rtl, model)
