"""Quiet count restart at an error found on a recessive bit: where the next start of frame is first taken."""
import sys
from probe import Line, CanTiming, agree
from protocols import can_frame, Frame, CAN, STUFF_ERROR

nominal = float(sys.argv[1]) if len(sys.argv) > 1 else 1e6
timing = CanTiming(nominal, nominal, 205, 205)
N = timing.nominal_samples
# Each start-of-frame threshold of the releases, 10 bits before release 1.3
# and 9 21/64 from it, so that the sweep meets the restart in either source
sweeps = [(quiet, delta_words) for quiet in (10, 9 + 21 / 64) for delta_words in range(-4, 14)]
for quiet, delta_words in sweeps:
    line = Line(timing)
    wave = line.wave
    wave.idle(12 * N)
    bits, last, frame = can_frame(0x0F0, data=bytes([0x12, 0x34]), fd=False)
    # cut the frame after its 14th line bit, at a dominant bit; the line then stays recessive
    cut = max(i for i in range(20) if bits[i].level == 0)
    start = wave.time
    for b in bits[:cut + 1]:
        wave.drive(b.level, N)
    wave.drive(1, 0)
    recessive_from = wave.time
    error_pick = recessive_from + 5 * N + 205 / 256 * N     # sixth recessive bit
    sof = error_pick + quiet * N + 16 * delta_words
    wave.idle_until(sof)
    bits2, last2, frame2 = can_frame(0x155, data=bytes([0xAA]), fd=False)
    wave.can_frame(bits2, last2, frame2, timing)
    wave.idle(3 * N)
    total = int(wave.time + 3 * N) // 16 * 16
    rtl, trace = line.rtl('s5', total, trace=True)
    model = line.model(total)
    got_rtl = any(f[2] == 0x155 and f[1] == 'good' for f in rtl)
    got_model = any(f[2] == 0x155 and f[1] == 'good' for f in model)
    agree(f'start of frame {delta_words:+d} words after the error pick and {quiet:.3f} bits', rtl, model)
    err_rtl = [f for f in rtl if f[1] != 'good']
    err_model = [f for f in model if f[1] != 'good']
    restart = [t.split()[1] for t in trace if 'idle_restart 1' in t]
    print(f'SOF at error pick + {quiet:.3f} bits {delta_words:+d} words: rtl {"decoded" if got_rtl else "missed"}, '
          f'model {"decoded" if got_model else "missed"}; error rtl {err_rtl[:1]} model {err_model[:1]}; '
          f'error word {int(error_pick)//16}, idle_restart cycle {restart[:1]}')
