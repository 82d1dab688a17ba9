"""USB HS packets whose every edge sits at the jitter limit, with the signs searched for the worst case."""
import bisect
import random

from probe import Line, CanTiming, MISSES
from protocols import usb_token, usb_data, samples_per_bit
from lane import MODE, NCO_NOMINAL, LOOP, PROTOCOL_LOOP

# Every edge moved by 0.58 sample, the limit of the Boucle-SDT interface,
# Edge jitter, at 500 ppm slow or fast
LIMIT = 0.58
POPULATION = 300
GENERATIONS = 30
STEP = 0x4234F7 / float(1 << 24)

# The framer passes over misread bits at the start of the SYNC, so the
# margin counts from the fifth bit on.
FIRST_BIT = 4


class UsbLine(Line):
    """A lane in USB mode at 480 Mb/s. The probe bench drives the loop's
    shifts, so it gets the gains that LOOP at its reset value selects in the
    release under test, and the model gets LOOP at its reset value."""

    def __init__(self):
        super().__init__(CanTiming())
        self.changes = [(0, MODE, 1)]
        self.config[NCO_NOMINAL] = 0x4234F7
        self.config[LOOP] = PROTOCOL_LOOP[1]
        self.wave.level = 0


def packet(seed):
    rng = random.Random(seed)
    if rng.random() < 0.5:
        return usb_token('OUT', rng.randrange(128), rng.randrange(16))
    return usb_data('DATA0', bytes(rng.randrange(256) for _ in range(rng.randrange(1, 12))))


def draw(rng):
    return {'seed': rng.randrange(1 << 30), 'sync': rng.randint(12, 32), 'phase': rng.uniform(0, 16),
            'signs': [rng.choice((-1, 1)) for _ in range(120)]}


def mutate(parent, rng):
    """Runs of edges set to one sign, or turned, and now and then a new word phase."""
    signs = list(parent['signs'])
    for _ in range(rng.randint(1, 4)):
        first = rng.randrange(len(signs))
        sign = rng.choice((-1, 1))
        for index in range(first, min(len(signs), first + rng.randint(1, 6))):
            signs[index] = sign if rng.random() < 0.8 else -signs[index]
    child = dict(parent, signs=signs)
    if rng.random() < 0.2:
        child['phase'] = (parent['phase'] + rng.uniform(-0.5, 0.5)) % 16
    return child


def send(population, bit):
    line = UsbLine()
    line.wave.idle(16 * 60)
    spans = []
    for member in population:
        payload, frame = packet(member['seed'])
        wave = line.wave
        start = (int(wave.time + 20 * bit) // 16 + 2) * 16 + member['phase']
        first = len(wave.edges)
        wave.usb_packet(payload, frame, sync_bits=member['sync'], bit_samples=bit, start=start)
        edges = wave.edges[first:]
        if len(edges) > len(member['signs']):
            raise RuntimeError('usb_jitter_search: a packet has more edges than signs')
        wave.edges[first:] = [(time + sign * LIMIT, level) for (time, level), sign in zip(edges, member['signs'])]
        spans.append((frame, first, len(wave.edges)))
    line.wave.idle(300)
    return line, spans


def judge(population, bit, name):
    """Each packet's outcome, and the least distance in samples from the
    loop's bit centre to the nearer edge of the level picked there, less the
    half sample that the pick may lie from the centre."""
    line, spans = send(population, bit)
    total = (int(line.wave.time) // 16 + 8) * 16
    rtl, trace = line.rtl(name, total, picks=True)
    phase = {}
    picks = []
    for text in trace:
        fields = text.split()
        if fields[0] == 'phase':
            phase[int(fields[1])] = (int(fields[2], 16) & 0xFFFFFF) / float(1 << 24)
        elif fields[0] == 'pick':
            cycle, count, positions = int(fields[1]), int(fields[2]), int(fields[3], 16)
            for index in range(count):
                picks.append((16 * (cycle - 3) + (positions >> 4 * index & 15), cycle))
    places = [sample for sample, _ in picks]
    times = [time for time, _ in line.wave.edges]
    frames = line.wave.frames
    for number, (member, (frame, first, end)) in enumerate(zip(population, spans)):
        after = frames[number + 1].start_sample if number + 1 < len(frames) else float('inf')
        member['outcome'] = [outcome for index, outcome, _, _ in rtl if frame.start_sample <= index < after]
        edges = times[first:end]
        margin = float('inf')
        for sample, cycle in picks[bisect.bisect_left(places, edges[0]):bisect.bisect_left(places, edges[-1])]:
            if (sample - frame.start_sample) / frame.bit_samples < FIRST_BIT:
                continue
            # The phase at the pick is within a step of the sample point,
            # unless a correction came in its word; those picks are skipped.
            fraction = (phase.get(cycle - 2, 0.0) + (sample % 16 + 1) * STEP) % 1.0
            if fraction > STEP + 0.02:
                continue
            centre = sample - fraction / STEP + 0.5
            last = bisect.bisect_right(edges, sample) - 1
            lead = edges[last]
            trail = edges[last + 1] if last + 1 < len(edges) else float('inf')
            margin = min(margin, min(centre - lead, trail - centre) - 0.5)
        member['margin'] = margin
    return line


def search(title, ppm, seed):
    rng = random.Random(seed)
    bit = samples_per_bit(480e6) / (1 + ppm * 1e-6)
    population = [draw(rng) for _ in range(POPULATION)]
    lost = 0
    for generation in range(GENERATIONS):
        line = judge(population, bit, f'search_{seed}_{generation}')
        lost += sum(member['outcome'] != ['good'] for member in population)
        population.sort(key=lambda member: member['margin'])
        kept = population[:POPULATION // 5]
        if generation + 1 < GENERATIONS:
            population = kept + [mutate(rng.choice(kept), rng) for _ in range(POPULATION - len(kept))]
    total = (int(line.wave.time) // 16 + 8) * 16
    config = dict(line.config)
    line.config[LOOP] = 0
    model = line.model(total)
    line.config.update(config)
    model_lost = POPULATION - sum(frame[1] == 'good' for frame in model)
    worst = population[0]['margin']
    if lost or model_lost:
        MISSES.append(title)
        print(f'MISS {title}: {lost} of {POPULATION * GENERATIONS} packets lost in the RTL, '
              f'{model_lost} of the last {POPULATION} in the model')
    else:
        print(f'{title}: {POPULATION * GENERATIONS} packets decoded in the RTL and the last {POPULATION} '
              f'in the model, least margin {worst:+.3f} sample')


search('searched signs at 0.58 sample, -500 ppm', -500, 1)
search('searched signs at 0.58 sample, +500 ppm', 500, 2)
