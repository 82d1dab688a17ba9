"""Top model: merge, sequencer, trigger requests and the record stream."""

import bisect
from dataclasses import dataclass, field

LANE_LATENCY = 18
FIFO_DEPTH = 4
QUEUE_DEPTH = 1024

# Trigger timing, in cycles after T
RELEASE = LANE_LATENCY + 1
DECISION = 26
TRIGGER_DELAY = 28
LATE_AFTER = 5

# A record enters the queue this many cycles after the sequencer takes its event
RECORD_DELAY = 8

# top register addresses
ID = 0x0000
CONTROL = 0x0004
FABRIC_STATUS = 0x0008
TIME = 0x000C
RECORD_FILTER = 0x0010
RECORD_STATUS = 0x0014
TRIGGER_STATUS = 0x0018
SEQ_CONTROL = 0x0020
TRIGGER_TIME = 0x0024
TRIGGER_EVENT_LO = 0x0028
TRIGGER_EVENT_HI = 0x002C
ID_VALUE = 0x53445401


def stage_match(stage):
    return 0x0040 + 16 * stage


def stage_window(stage):
    return 0x0044 + 16 * stage


RW_REGISTERS = ([CONTROL, RECORD_FILTER, SEQ_CONTROL]
                + [stage_match(s) for s in range(4)]
                + [stage_window(s) for s in range(4)])

# record_ready patterns of the bench
READY_HIGH, READY_RANDOM, READY_TOGGLE, READY_LOW = 0, 1, 2, 3

# control actions of the bench that the top model reads
ARM = 0x04
HOLDOFF = 0x05


@dataclass
class Event:
    lane: int
    cycle: int            # T, the cycle of the word holding the last bit
    position: int
    data: int             # lane event with the position field set
    optional: bool = False
    released: int = None
    request: bool = False
    fired: bool = False   # None where the outcome depends on the pipeline

    @property
    def protocol(self):
        return self.data >> 62 & 3

    @property
    def outcome(self):
        return self.data >> 60 & 3

    @property
    def identifier(self):
        return self.data >> 49 & 0x7FF

    @property
    def class_(self):
        return self.data >> 45 & 0xF

    @property
    def hits(self):
        return self.data >> 37 & 0xFF

    @property
    def offset(self):
        return self.data >> 34 & 7

    @property
    def contention(self):
        return self.released - (self.cycle + RELEASE)


@dataclass
class Record:
    word: int
    event: Event
    optional: bool = False


def record_word(event, fired, dropped):
    return (fired << 62 | dropped << 61 | event.lane << 59
            | event.protocol << 57 | event.outcome << 55
            | event.identifier << 44 | event.class_ << 40 | event.hits << 32
            | event.offset << 29)


def passes(mask_word, event):
    lane_mask = mask_word & 0xF
    outcome_mask = mask_word >> 4 & 0xF
    class_mask = mask_word >> 16 & 0xFFFF
    return bool(lane_mask >> event.lane & 1 and outcome_mask >> event.outcome & 1
                and class_mask >> event.class_ & 1)


def stage_passes(mask_word, event):
    hit_mask = mask_word >> 8 & 0xFF
    return passes(mask_word, event) and (hit_mask == 0 or event.hits & hit_mask)


@dataclass
class TopModel:
    registers: dict = field(default_factory=lambda: {a: 0 for a in RW_REGISTERS})

    def reset(self):
        self.registers = {a: 0 for a in RW_REGISTERS}

    def write(self, address, value):
        if address in self.registers:
            self.registers[address] = value

    def merge(self, events):
        """Set the release cycle of every event; return those not lost."""
        pending = sorted(events, key=lambda e: (e.cycle, e.position, e.lane))
        fifos = [[] for _ in range(4)]
        kept = []
        index = 0
        cycle = None
        while index < len(pending) or any(fifos):
            if not any(fifos) and (cycle is None or
                                   pending[index].cycle + LANE_LATENCY >= cycle):
                cycle = pending[index].cycle + LANE_LATENCY
            while index < len(pending) and pending[index].cycle + LANE_LATENCY <= cycle:
                event = pending[index]
                index += 1
                if len(fifos[event.lane]) < FIFO_DEPTH:
                    fifos[event.lane].append(event)
                    event.arrival = event.cycle + LANE_LATENCY
            cycle += 1
            heads = [f[0] for f in fifos if f and f[0].arrival < cycle]
            if heads:
                event = min(heads, key=lambda e: (e.cycle, e.position, e.lane))
                fifos[event.lane].pop(0)
                event.released = cycle
                kept.append(event)
        return kept

    def sequence(self, events, writes=(), resets=()):
        """Run the sequencer and the record filter over released events.
        writes: (cycle, address, value) applied from that cycle on;
        resets: cycles at which a sample reset clears the top."""
        writes = sorted(writes, key=lambda write: write[0])
        resets = sorted(resets)
        stage = 0
        matched_at = 0
        records = []
        for event in sorted(events, key=lambda e: e.released):
            while resets and resets[0] <= event.released:
                resets.pop(0)
                stage = 0
            while writes and writes[0][0] <= event.released:
                self.write(writes[0][1], writes[0][2])
                writes.pop(0)
            registers = self.registers
            stages = registers[SEQ_CONTROL] & 7
            request = False
            if stages:
                # The window is measured between the events' T, so waiting
                # in the merge never changes a decision.
                if stage and event.cycle - matched_at > (
                        registers[stage_window(stage - 1)] & 0xFFFFFF):
                    stage = 0
                if stage_passes(registers[stage_match(stage)], event):
                    if stage == stages - 1:
                        request = True
                        stage = 0
                    else:
                        stage += 1
                        matched_at = event.cycle
            event.request = request
            recorded = request or (registers[CONTROL] & 1 and
                                   passes(registers[RECORD_FILTER], event))
            # A record still in the sequencer's line when a reset comes is lost.
            lost = resets and resets[0] <= event.released + RECORD_DELAY
            if recorded and not lost:
                records.append(Record(0, event, event.optional))
        return records


def pin_levels(control, action):
    """Level of an arm or holdoff pin in any cycle from C0, as a function.
    Both pins are low before the first action."""
    changes = sorted((cycle, argument & 1) for cycle, kind, argument in control
                     if kind == action)
    cycles = [cycle for cycle, _ in changes]

    def level(cycle):
        index = bisect.bisect_right(cycles, cycle)
        return changes[index - 1][1] if index else 0
    return level, changes


def decide_triggers(events, control, resets=()):
    """Set fired on every event that made a trigger request: True or False,
    or None where the outcome is left open by the merge contention or by an
    arm edge next to the previous pulse.

    control: (cycle, action, argument) as in control.hex; resets:
    (cycle, length) of the sample resets."""
    arm, arm_changes = pin_levels(control, ARM)
    holdoff, _ = pin_levels(control, HOLDOFF)
    low_cycles = []
    level = 0
    for cycle, value in arm_changes:
        if value == 0 and level == 1:
            low_cycles.append(cycle)
        level = value

    def arm_low_in(first, last):
        if first > last:
            return False
        if arm(first) == 0:
            return True
        index = bisect.bisect_right(low_cycles, first)
        return index < len(low_cycles) and low_cycles[index] <= last

    resets = sorted(resets)
    epoch = None
    # Each state is (T of the request the output stage holds, pulse cycle)
    states = {(None, None)}
    for event in sorted((e for e in events if e.request), key=lambda e: e.released):
        t = event.cycle
        while resets and resets[0][0] <= t:
            cycle, length = resets.pop(0)
            epoch = cycle + length
            states = {(None, None)}
        if resets and resets[0][0] <= t + TRIGGER_DELAY:
            event.fired = False
            continue
        assert event.contention <= LATE_AFTER, f'late request at T = {t}'
        arrival = t + event.contention
        decision = t + DECISION
        gate = arm(decision) == 1 and holdoff(decision) == 0
        outcomes = set()
        following = set()
        # The output stage holds a request from about T + 23 to its due
        # cycle, so a request arriving 4 cycles after the T of the one it
        # holds is dropped and one 5 cycles after is taken. The exact cycle
        # belongs to the pipeline, so 4 to 8 cycles are left open.
        for kept, pulse in states:
            if kept is None or arrival - kept >= 9:
                accepted = (True,)
            elif arrival - kept <= 3:
                accepted = (False,)
            else:
                accepted = (True, False)
            for accept in accepted:
                if not accept:
                    outcomes.add(False)
                    following.add((kept, pulse))
                    continue
                # Arm low in the pulse cycle or the one before may or may
                # not count as seen after the trigger.
                if pulse is None:
                    first = -10 ** 9 if epoch is None else epoch
                    armed = (True,) if arm_low_in(first, decision - 1) else (True, False)
                elif arm_low_in(pulse + 1, decision - 1):
                    armed = (True,)
                elif arm_low_in(pulse - 1, pulse):
                    armed = (True, False)
                else:
                    armed = (False,)
                for ready in armed:
                    fire = gate and ready
                    outcomes.add(fire)
                    following.add((t, t + TRIGGER_DELAY if fire else pulse))
        event.fired = outcomes.pop() if len(outcomes) == 1 else None
        states = following


def queue_records(records, ready_changes, margin=6):
    """Set the words and the optional flags of the records, given the
    record_ready pattern as (cycle, pattern) changes. Records that find the
    queue full are dropped; records near the full mark are optional."""
    changes = sorted(ready_changes)
    pattern = READY_HIGH
    occupancy = 0.0
    cycle = 0
    dropped = False
    kept = []
    for record in records:
        when = record.event.released + RECORD_DELAY
        while True:
            upto = when
            if changes and changes[0][0] <= when:
                upto = changes[0][0]
            rate = {READY_HIGH: 1.0, READY_RANDOM: 0.5, READY_TOGGLE: 0.5,
                    READY_LOW: 0.0}[pattern]
            occupancy = max(0.0, occupancy - rate * (upto - cycle))
            cycle = upto
            if changes and changes[0][0] <= when:
                pattern = changes.pop(0)[1]
                continue
            break
        if pattern in (READY_RANDOM, READY_TOGGLE):
            assert occupancy < QUEUE_DEPTH - 64, 'queue near full with ready moving'
        if occupancy >= QUEUE_DEPTH + margin:
            dropped = True
            continue
        optional = occupancy >= QUEUE_DEPTH - margin
        record.word = record_word(record.event, bool(record.event.fired),
                                  dropped and not optional)
        record.optional = record.optional or optional
        if not optional:
            dropped = False
        occupancy += 1
        kept.append(record)
    return kept
