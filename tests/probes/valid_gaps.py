"""Valid gaps inside the quiet time before a start of frame."""
from probe import Line, CanTiming, fd_frame, agree
for gap_words in (150, 180, 240):
    timing = CanTiming(1e6, 8e6, 205, 179)
    N = timing.nominal_samples
    line = Line(timing)
    wave = line.wave
    wave.idle(12 * N)
    bits, last, frame = fd_frame(line, 0x201, length=8)
    wave.can_frame(bits, last, frame, timing)
    end_a = wave.time
    wave.idle(3.2 * N)          # 11.2 bits after the ACK slot
    bits, last, frame = fd_frame(line, 0x202, length=8)
    wave.can_frame(bits, last, frame, timing)
    wave.idle(3 * N)
    if gap_words:
        first = int(end_a - 4 * N) // 16
        line.gaps = [(first, first + gap_words)]
    total = int(wave.time + 3 * N) // 16 * 16
    rtl, _ = line.rtl('s7', total)
    model = line.model(total)
    agree(f'gap of {gap_words} words', rtl, model)
    print(f'gap of {gap_words} words ({gap_words*16/N:.2f} bit) in the quiet time: '
          f'rtl {[hex(f[2]) + " " + f[1] for f in rtl]}  model {[hex(f[2]) + " " + f[1] for f in model]}')
