"""CAN FD decoding at the edge-jitter limits: a sweep of the lane model.

Each draw sends FD frames of 64 bytes with BRS on one lane, with random
identifiers and data, 30 % extended and 30 % with ESI, 3 to 11 bits of
intermission and sample points 205 and 179, and moves each edge into
recessive on its own, uniformly from 10 % of a data bit early to 40 % late
(Boucle-SDT interface, Edge jitter). LOOP stays at its reset value. The lane
model decodes the sampled line, and each decoded frame is compared with the
one that was sent.

Prints one row a rate pair: draws, frames sent, decoded, lost, the draws
that lost a frame, and the draws in which decoding did not resume after a
lost frame (no frame decoded after the first lost one although frames were
sent after it). Exit status 1 if any frame was lost or decoded wrongly,
2 on a malformed run.

    python3 model/sweep_canfd.py [--draws 20] [--frames 24] [--jitter 1.0]
        [--pairs 500e3:8e6,...] [--seed 1] [--out FILE]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from protocols import (  # noqa: E402
    GOOD, CanTiming, Waveform, can_frame, nco_step,
)
from lane import (  # noqa: E402
    LaneConfig, LaneModel, MODE, NCO_DATA, NCO_NOMINAL, SAMPLE_POINT,
)

# The interface's limits for edges into recessive, in data bits
RECESSIVE_EARLY = 0.1
RECESSIVE_LATE = 0.4

PAIRS = [(500e3, 2e6), (500e3, 5e6), (500e3, 8e6),
         (1e6, 2e6), (1e6, 5e6), (1e6, 8e6)]


def draw_rng(seed, nominal, data, number):
    return random.Random(f'{seed}:{nominal:g}:{data:g}:{number}')


def send(timing, frames, jitter, rng):
    """The waveform of one draw and the frames sent (Frame truths, in order).
    The testbench cases take their draws from here as well."""
    wave = Waveform(level=1)
    wave.idle(12 * timing.nominal_samples)
    sent = []
    for _ in range(frames):
        identifier = rng.randrange(1 << 11)
        data = bytes(rng.randrange(256) for _ in range(64))
        bits, last, frame = can_frame(
            identifier, data=data, dlc=15, fd=True,
            extended=rng.random() < 0.3, extended_id=rng.randrange(1 << 18),
            esi=rng.random() < 0.3)
        wave.can_frame(bits, last, frame, timing)
        sent.append(frame)
        wave.idle(rng.randrange(3, 12) * timing.nominal_samples)
    bit = timing.data_samples
    first = 12 * timing.nominal_samples
    wave.edges = [
        (edge + jitter * rng.uniform(-RECESSIVE_EARLY, RECESSIVE_LATE) * bit
         if level and edge > first else edge, level) for edge, level in wave.edges]
    return wave, sent


def draw(timing, frames, jitter, rng):
    """Send one draw; return the frames sent (Frame truths, in order) and
    the lane model's decoded frames."""
    wave, sent = send(timing, frames, jitter, rng)
    total = int(wave.time + 2 * timing.nominal_samples)
    runs = wave.runs(total)

    config = LaneConfig()
    config.write(MODE, 2)
    config.write(NCO_NOMINAL, nco_step(timing.nominal_rate))
    config.write(NCO_DATA, nco_step(timing.data_rate))
    config.write(SAMPLE_POINT, timing.nominal_point | timing.data_point << 8)
    return sent, LaneModel(config).run(runs)


def judge(sent, decoded):
    """Match decoded frames to sent ones by the position of the last bit.
    Returns (decoded right, lost, wrong, resumed)."""
    right = wrong = 0
    found = [False] * len(sent)
    for frame in decoded:
        index = frame.extras['index']
        for n, truth in enumerate(sent):
            if truth.start_sample <= index <= truth.end_sample + 1:
                break
        else:
            wrong += 1
            continue
        if (frame.outcome == GOOD and frame.identifier == truth.identifier
                and frame.data == truth.data and not found[n]):
            found[n] = True
            right += 1
        else:
            wrong += 1
    lost = found.count(False)
    resumed = True
    if lost:
        first_lost = found.index(False)
        later = found[first_lost + 1:]
        resumed = not later or any(later)
    return right, lost, wrong, resumed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--draws', type=int, default=20)
    parser.add_argument('--frames', type=int, default=24)
    parser.add_argument('--jitter', type=float, default=1.0,
                        help='fraction of the interface limits')
    parser.add_argument('--pairs', default=None,
                        help='nominal:data rates, comma separated')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out')
    args = parser.parse_args()
    pairs = PAIRS
    if args.pairs:
        pairs = [tuple(float(x) for x in p.split(':')) for p in args.pairs.split(',')]

    lines = [f'# CAN FD sweep: {args.draws} draws of {args.frames} FD frames of 64 bytes '
             f'a rate pair, jitter {args.jitter:g} of the limits, seed {args.seed}',
             f'{"nominal":>9} {"data":>6} {"draws":>5} {"sent":>5} {"decoded":>7} '
             f'{"lost":>5} {"wrong":>5} {"draws_lost":>10} {"not_resumed":>11}  decoded per draw']
    failed = False
    for nominal, data in pairs:
        timing = CanTiming(nominal, data, 205, 179)
        totals = [0, 0, 0, 0]
        lossy = stuck = 0
        per_draw = []
        for n in range(args.draws):
            rng = draw_rng(args.seed, nominal, data, n)
            sent, decoded = draw(timing, args.frames, args.jitter, rng)
            right, lost, wrong, resumed = judge(sent, decoded)
            if right + lost != len(sent):
                print(f'malformed draw {n}: {right} + {lost} != {len(sent)}')
                sys.exit(2)
            totals[0] += len(sent)
            totals[1] += right
            totals[2] += lost
            totals[3] += wrong
            lossy += lost > 0
            stuck += not resumed
            per_draw.append(right)
        failed |= totals[2] > 0 or totals[3] > 0
        lines.append(f'{nominal / 1e3:>6.0f}k {data / 1e6:>5.0f}M {args.draws:>5} {totals[0]:>5} '
                     f'{totals[1]:>7} {totals[2]:>5} {totals[3]:>5} {lossy:>10} {stuck:>11}  '
                     + ' '.join(str(d) for d in per_draw))
        print(lines[-1], flush=True)
    lines.append('RESULT ' + ('FAIL: frames lost or decoded wrongly' if failed
                              else 'PASS: every frame decoded'))
    print(lines[-1])
    if args.out:
        with open(args.out, 'w') as f:
            f.write('\n'.join(lines) + '\n')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
