#!/usr/bin/env python3
"""Unit bench of sdt_lane_decode: builds USB and CAN sample streams, simulates them and checks every output."""

import argparse
import math
import os
import random
import shlex
import subprocess
import sys

SAMPLE_RATE = 1.856e9
LATENCY = 5


# CRCs, bit-serial, most significant bit of the register first

def crc_bits(bits, width, polynomial, initial):
    register = initial
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    for bit in bits:
        feedback = bit ^ (1 if register & top else 0)
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial
    return register


def byte_bits_lsb_first(value):
    return [(value >> i) & 1 for i in range(8)]


def value_bits_msb_first(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def reflect(value, width):
    return int(format(value, "0{}b".format(width))[::-1], 2)


def check_crc_catalog():
    message = b"123456789"
    usb_bits = [bit for byte in message for bit in byte_bits_lsb_first(byte)]
    crc5 = crc_bits(usb_bits, 5, 0x05, 0x1F) ^ 0x1F
    crc16 = crc_bits(usb_bits, 16, 0x8005, 0xFFFF) ^ 0xFFFF
    can_bits = [bit for byte in message for bit in value_bits_msb_first(byte, 8)]
    results = {
        "CRC-5/USB": (reflect(crc5, 5), 0x19),
        "CRC-16/USB": (reflect(crc16, 16), 0xB4C8),
        "CRC-15/CAN": (crc_bits(can_bits, 15, 0x4599, 0), 0x059E),
        "CRC-17/CAN-FD": (crc_bits(can_bits, 17, 0x1685B, 0), 0x04F03),
        "CRC-21/CAN-FD": (crc_bits(can_bits, 21, 0x102899, 0), 0x0ED841),
    }
    failures = 0
    for name, (value, expected) in results.items():
        if value != expected:
            print("FAIL catalog {}: {:#x} against {:#x}".format(name, value, expected))
            failures += 1
    return failures


# Waveform: a list of (start time in samples, level) edges

class Waveform:
    def __init__(self, level):
        self.time = 0.0
        self.level = level
        self.edges = [(0.0, level)]

    def hold(self, duration):
        self.time += duration

    def drive(self, level, duration, jitter=0.0, rng=None):
        if level != self.level:
            moment = self.time
            if jitter and rng is not None:
                moment += rng.uniform(-jitter, jitter)
            self.edges.append((max(moment, self.edges[-1][0]), level))
            self.level = level
        self.time += duration

    def samples(self):
        count = int(math.ceil(self.time)) + 16
        values = []
        index = 0
        for k in range(count):
            while index + 1 < len(self.edges) and self.edges[index + 1][0] <= k:
                index += 1
            values.append(self.edges[index][1])
        return values


# USB high speed

USB_TOKENS = {"OUT": 0b0001, "IN": 0b1001, "SOF": 0b0101, "SETUP": 0b1101, "PING": 0b0100}
USB_DATA = {"DATA0": 0b0011, "DATA1": 0b1011, "DATA2": 0b0111, "MDATA": 0b1111}
USB_HANDSHAKES = {"ACK": 0b0010, "NAK": 0b1010, "STALL": 0b1110, "NYET": 0b0110}


def usb_pid_byte(nibble, good_check=True):
    check = (~nibble) & 0xF
    if not good_check:
        check ^= 0x1
    return nibble | (check << 4)


def usb_token_bits(field, corrupt_crc=False):
    bits = [(field >> i) & 1 for i in range(11)]
    crc = crc_bits(bits, 5, 0x05, 0x1F) ^ 0x1F
    if corrupt_crc:
        crc ^= 0x04
    return bits + value_bits_msb_first(crc, 5)


def usb_data_bits(payload, corrupt_crc=False):
    bits = [bit for byte in payload for bit in byte_bits_lsb_first(byte)]
    crc = crc_bits(bits, 16, 0x8005, 0xFFFF) ^ 0xFFFF
    if corrupt_crc:
        crc ^= 0x0100
    return bits + value_bits_msb_first(crc, 16)


def bits_to_bytes(bits):
    return [sum(bits[8 * n + i] << i for i in range(8)) for n in range(len(bits) // 8)]


def usb_line_bits(sync_length, packet_bits):
    """SYNC, stuffed packet bits and EOP, as logical bits; returns the bits and the last bit's index."""
    logical = [0] * (sync_length - 1) + [1]
    ones = 1
    for bit in packet_bits:
        logical.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 6:
            logical.append(0)
            ones = 0
    logical += [0] + [1] * 7
    return logical, len(logical) - 1


class UsbStream:
    def __init__(self, rng, offset_ppm, jitter):
        self.rng = rng
        self.bit_time = SAMPLE_RATE / (480e6 * (1.0 + offset_ppm * 1e-6))
        self.jitter = jitter
        self.wave = Waveform(rng.randint(0, 1))
        self.expected = []
        self.off_windows = []

    def idle(self, bits, flip=False):
        if flip:
            self.wave.drive(1 - self.wave.level, bits * self.bit_time, self.jitter, self.rng)
        else:
            self.wave.hold(bits * self.bit_time)

    def packet(self, packet_bits, expectation, sync_length=32):
        logical, last = usb_line_bits(sync_length, packet_bits)
        start = self.wave.time
        for bit in logical:
            level = self.wave.level if bit else 1 - self.wave.level
            self.wave.drive(level, self.bit_time, self.jitter, self.rng)
        if expectation is not None:
            expectation["sample"] = start + (last + 0.5) * self.bit_time
            self.expected.append(expectation)

    def glitch(self):
        self.wave.drive(1 - self.wave.level, self.bit_time, self.jitter, self.rng)


def usb_expectation(outcome, identifier, known, pid, length, has_data, token, data_bytes=None, field=None):
    return {
        "protocol": 0, "outcome": outcome, "id": identifier, "known": known, "pid": pid,
        "length": length, "has_data": has_data, "token": token, "bytes": data_bytes, "field": field,
    }


def build_usb(rng, offset_ppm, jitter):
    stream = UsbStream(rng, offset_ppm, jitter)
    stream.idle(200)
    last_field = 0

    def token(name, field, sync_length=32, corrupt=False):
        nonlocal last_field
        pid = USB_TOKENS[name]
        bits = byte_bits_lsb_first(usb_pid_byte(pid)) + usb_token_bits(field, corrupt)
        after_pid = bits_to_bytes(bits[8:])
        outcome = 1 if corrupt else 0
        stream.packet(bits, usb_expectation(outcome, field, 1, pid, 0, 0, 1 if outcome == 0 else 0,
                                            after_pid if outcome == 0 else None, field), sync_length)
        if outcome == 0:
            last_field = field

    def data(name, payload, sync_length=32, corrupt=False):
        pid = USB_DATA[name]
        bits = byte_bits_lsb_first(usb_pid_byte(pid)) + usb_data_bits(payload, corrupt)
        after_pid = bits_to_bytes(bits[8:])
        if corrupt:
            stream.packet(bits, usb_expectation(1, last_field, 1, pid, None, 0, 0, after_pid), sync_length)
        else:
            stream.packet(bits, usb_expectation(0, last_field, 1, pid, len(payload), 1, 0, after_pid),
                          sync_length)

    def handshake(name, sync_length=32):
        pid = USB_HANDSHAKES[name]
        bits = byte_bits_lsb_first(usb_pid_byte(pid))
        stream.packet(bits, usb_expectation(0, last_field, 1, pid, 0, 0, 0, []), sync_length)

    def gap(minimum=8):
        flip = rng.random() < 0.5
        stream.idle(rng.randint(minimum + (6 if flip else 0), minimum + 30), flip)

    # Tokens of every kind
    for name in USB_TOKENS:
        token(name, rng.randrange(2048))
        gap()

    # Data packets of 0, 1, 2 and 64 bytes after an IN, with minimum turnaround
    for size in (0, 1, 2, 64, 3, 17):
        token("IN", rng.randrange(2048))
        stream.idle(8)
        data(rng.choice(list(USB_DATA)), [rng.randrange(256) for _ in range(size)])
        stream.idle(8)
        handshake("ACK")
        gap()

    # SYNC of 12 and 32 bits
    for sync_length in (12, 32, 12, 13, 31):
        token("OUT", rng.randrange(2048), sync_length)
        gap()
        data("DATA1", [rng.randrange(256) for _ in range(rng.randint(0, 8))], sync_length)
        gap()

    # An edge with fewer than three zeros is ignored
    stream.glitch()
    gap(14)
    handshake("NAK")
    gap()

    # Errors
    token("SETUP", rng.randrange(2048), corrupt=True)
    gap()
    data("DATA0", [rng.randrange(256) for _ in range(5)], corrupt=True)
    gap()
    bits = byte_bits_lsb_first(usb_pid_byte(USB_DATA["DATA0"])) + usb_data_bits([1, 2]) + [1, 0, 1]
    stream.packet(bits, usb_expectation(2, last_field, 1, USB_DATA["DATA0"], None, 0, 0))
    gap()
    bits = byte_bits_lsb_first(usb_pid_byte(USB_DATA["DATA1"], good_check=False)) + usb_data_bits([7])
    stream.packet(bits, usb_expectation(3, 0, 0, USB_DATA["DATA1"], None, 0, 0))
    gap()
    field = rng.randrange(2048)
    bits = byte_bits_lsb_first(usb_pid_byte(USB_TOKENS["IN"])) + usb_token_bits(field) + [0] * 8
    stream.packet(bits, usb_expectation(3, field, 1, USB_TOKENS["IN"], None, 0, 0, None, field))
    gap()
    bits = byte_bits_lsb_first(usb_pid_byte(USB_TOKENS["IN"])) + usb_token_bits(rng.randrange(2048))[:8]
    stream.packet(bits, usb_expectation(3, 0, 0, USB_TOKENS["IN"], None, 0, 0))
    gap()
    bits = byte_bits_lsb_first(usb_pid_byte(USB_DATA["DATA0"])) + [0, 1, 1, 0, 1, 0, 0, 1]
    stream.packet(bits, usb_expectation(3, last_field, 1, USB_DATA["DATA0"], None, 0, 0))
    gap()
    bits = byte_bits_lsb_first(usb_pid_byte(USB_HANDSHAKES["ACK"])) + [1] * 8
    stream.packet(bits, usb_expectation(3, last_field, 1, USB_HANDSHAKES["ACK"], None, 0, 0))
    gap()

    # A mode change inside a packet drops it, and the next packet after idle is decoded
    start = stream.wave.time
    bits = byte_bits_lsb_first(usb_pid_byte(USB_DATA["DATA1"])) + usb_data_bits([9] * 20)
    stream.packet(bits, None)
    stream.off_windows.append((start + 60 * stream.bit_time, start + 60 * stream.bit_time + 48))
    stream.idle(200)

    # Traffic after the errors
    token("OUT", rng.randrange(2048))
    stream.idle(10)
    data("DATA0", [rng.randrange(256) for _ in range(rng.randint(0, 64))])
    gap()
    return stream.wave, stream.expected, stream.off_windows


# CAN and CAN FD

CAN_FD_LENGTHS = [0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 32, 48, 64]


def can_length(dlc, flexible):
    if flexible:
        return CAN_FD_LENGTHS[dlc]
    return min(dlc, 8)


def can_stuff(bits):
    out = []
    run_value = None
    run = 0
    stuffed = 0
    for bit in bits:
        out.append((bit, False))
        if bit == run_value:
            run += 1
        else:
            run_value = bit
            run = 1
        if run == 5:
            out.append((1 - bit, True))
            stuffed += 1
            run_value = 1 - bit
            run = 1
    return out, stuffed, run_value, run


class CanStream:
    def __init__(self, rng, nominal_bit, data_bit, nominal_point, data_point, jitter):
        self.rng = rng
        self.nominal_bit = nominal_bit
        self.data_bit = data_bit
        self.nominal_point = nominal_point
        self.data_point = data_point
        self.jitter = jitter
        self.wave = Waveform(1)
        self.expected = []
        self.off_windows = []

    def idle(self, bits):
        self.wave.drive(1, bits * self.nominal_bit, self.jitter, self.rng)

    def frame(self, ident, dlc, payload, extended=False, flexible=False, brs=False, remote=False,
              error=None, expect=True):
        """Sends one frame; error is None, 'stuff', 'crc', 'form_delimiter', 'form_res' or 'stuff_count'."""
        header = [0] + value_bits_msb_first(ident, 11)
        if extended:
            header += [1, 1] + value_bits_msb_first(rng_extension(self.rng), 18)
            header += [0 if flexible else (1 if remote else 0)]
        else:
            header += [0 if flexible else (1 if remote else 0), 0]
        if flexible:
            header += [1, 1 if error == "form_res" else 0, 1 if brs else 0, 1]
        else:
            header += [0] if not extended else [0, 0]
        header += value_bits_msb_first(dlc, 4)
        length = 0 if remote else can_length(dlc, flexible)
        data_bits = [bit for byte in payload[:length] for bit in value_bits_msb_first(byte, 8)]
        unstuffed = header + data_bits

        # Line bits as [level, rate, kind], rate 'n' nominal or 'd' data
        line = []
        if not flexible:
            crc = crc_bits(unstuffed, 15, 0x4599, 0)
            if error == "crc":
                crc ^= 0x0010
            stuffed, _, _, _ = can_stuff(unstuffed + value_bits_msb_first(crc, 15))
            for bit, stuff in stuffed:
                line.append([bit, "n", "stuff" if stuff else "field"])
            crc_last = max(i for i, entry in enumerate(line) if entry[2] == "field")
        else:
            stuffed, stuff_count, _, _ = can_stuff(unstuffed)
            if error == "stuff_count":
                stuff_count += 1
            gray = (stuff_count % 8) ^ ((stuff_count % 8) >> 1)
            count_bits = value_bits_msb_first(gray, 3)
            count_bits.append(count_bits[0] ^ count_bits[1] ^ count_bits[2])
            width = 17 if length <= 16 else 21
            polynomial = 0x1685B if width == 17 else 0x102899
            covered = [bit for bit, _ in stuffed] + count_bits
            crc = crc_bits(covered, width, polynomial, 1 << (width - 1))
            if error == "crc":
                crc ^= 0x0004
            tail = count_bits + value_bits_msb_first(crc, width)
            for bit, stuff in stuffed:
                line.append([bit, "n", "stuff" if stuff else "field"])

            # BRS is field bit 16 (base) or 35 (extended), counting SOF as 0
            field_positions = [i for i, entry in enumerate(line) if entry[2] == "field"]
            brs_field = 35 if extended else 16
            brs_index = field_positions[brs_field]
            if brs:
                for entry in line[brs_index + 1:]:
                    entry[1] = "d"
            rate = "d" if brs else "n"
            for k, bit in enumerate(tail):
                if k % 4 == 0:
                    line.append([1 - line[-1][0], rate, "fixed"])
                line.append([bit, rate, "tail"])
            crc_last = len(line) - 1
        crc_delimiter = len(line)
        line.append([0 if error == "form_delimiter" else 1, "d" if (flexible and brs) else "n", "delimiter"])
        line.append([0, "n", "ack"])
        line += [[1, "n", "eof"] for _ in range(8)]
        eof_last = len(line) - 1
        field_positions = [i for i, entry in enumerate(line) if entry[2] == "field"]
        ident_last = field_positions[11]
        fdf_index = field_positions[14 if not extended else 33]
        dlc_last = field_positions[{(False, False): 18, (False, True): 21, (True, False): 38, (True, True): 40}[
            (extended, flexible)]]

        if error == "stuff":
            data_stuff = [i for i, entry in enumerate(line) if entry[2] == "stuff"]
            target = data_stuff[-1]
            line[target][0] = 1 - line[target][0]
            last = target
            outcome = 2
        elif error == "crc":
            last = crc_last
            outcome = 1
        elif error == "stuff_count":
            last = [i for i, entry in enumerate(line) if entry[2] == "tail"][3]
            outcome = 1
        elif error == "form_delimiter":
            last = crc_delimiter
            outcome = 3
        elif error == "form_res":
            last = field_positions[15 if not extended else 34]
            outcome = 3
        else:
            last = eof_last
            outcome = 0

        # Durations: BRS ends at the data rate, the CRC delimiter at the nominal rate
        times = []
        for index, (bit, rate, tag) in enumerate(line):
            if rate == "d" and index > 0 and line[index - 1][1] == "n":
                previous = times[-1]
                times[-1] = (previous[0], self.nominal_point * self.nominal_bit
                             + (1 - self.data_point) * self.data_bit, previous[2])
            if rate == "n" and index > 0 and line[index - 1][1] == "d":
                previous = times[-1]
                times[-1] = (previous[0], self.data_point * self.data_bit
                             + (1 - self.nominal_point) * self.nominal_bit, previous[2])
            duration = self.data_bit if rate == "d" else self.nominal_bit
            point = self.data_point * self.data_bit if rate == "d" else self.nominal_point * self.nominal_bit
            times.append((bit, duration, point))
        if error is not None:
            # The error flag follows at the nominal rate
            line = line[:last + 1]
            times = times[:last + 1]
            bit, duration, point = times[-1]
            if line[-1][1] == "d":
                times[-1] = (bit, self.data_point * self.data_bit + (1 - self.nominal_point) * self.nominal_bit, point)
        sample_time = None
        for index, (bit, duration, point) in enumerate(times):
            if index == last:
                sample_time = self.wave.time + point
            self.wave.drive(bit, duration, self.jitter, self.rng)
        if error is not None:
            for _ in range(6):
                self.wave.drive(0, self.nominal_bit, self.jitter, self.rng)
        complete_id = last > ident_last
        dlc_known = last > dlc_last
        expectation = {
            "protocol": 2 if flexible and last > fdf_index else 1,
            "outcome": outcome,
            "id": ident if complete_id else 0,
            "known": 1 if complete_id else 0,
            "pid": dlc if dlc_known else 0,
            "length": length if outcome == 0 else None,
            "has_data": 1 if outcome == 0 and not remote else 0,
            "token": 0,
            "bytes": list(payload[:length]) if outcome == 0 else None,
            "field": ident if complete_id else None,
            "sample": sample_time,
        }
        if expect:
            self.expected.append(expectation)


def rng_extension(rng):
    return rng.randrange(1 << 18)


def build_can(rng, nominal_point, data_point, jitter):
    nominal_bit = SAMPLE_RATE / 1e6
    data_bit = SAMPLE_RATE / 8e6
    stream = CanStream(rng, nominal_bit, data_bit, nominal_point, data_point, jitter)
    stream.idle(20)

    def payload(size):
        return [rng.randrange(256) for _ in range(size)]

    # Classic base and extended, DLC 0 to 15, remote frames
    for dlc in range(16):
        stream.frame(rng.randrange(2048), dlc, payload(8))
        stream.idle(3 + rng.randint(0, 3))
    for dlc in (0, 3, 8, 12):
        stream.frame(rng.randrange(2048), dlc, payload(8), extended=True)
        stream.idle(11)
    stream.frame(rng.randrange(2048), 4, payload(8), remote=True)
    stream.idle(11)
    stream.frame(rng.randrange(2048), 2, payload(8), extended=True, remote=True)
    stream.idle(11)

    # CAN FD with and without bit rate switch, DLC 0 to 15
    for dlc in range(16):
        stream.frame(rng.randrange(2048), dlc, payload(64), flexible=True, brs=True)
        stream.idle(11)
    for dlc in (1, 9, 15):
        stream.frame(rng.randrange(2048), dlc, payload(64), flexible=True, brs=False)
        stream.idle(11)
    for dlc in (0, 10, 15):
        stream.frame(rng.randrange(2048), dlc, payload(64), extended=True, flexible=True, brs=True)
        stream.idle(11)

    # Errors, each followed by an error flag and idle
    stream.frame(rng.randrange(2048), 8, [0] * 8, error="stuff")
    stream.idle(11)
    stream.frame(rng.randrange(2048), 6, payload(8), error="crc")
    stream.idle(11)
    stream.frame(rng.randrange(2048), 2, payload(8), error="form_delimiter")
    stream.idle(11)
    stream.frame(rng.randrange(2048), 15, [0xFF] * 64, flexible=True, brs=True, error="stuff")
    stream.idle(11)
    stream.frame(rng.randrange(2048), 12, payload(64), flexible=True, brs=True, error="crc")
    stream.idle(11)
    stream.frame(rng.randrange(2048), 5, payload(64), flexible=True, brs=True, error="stuff_count")
    stream.idle(11)
    stream.frame(rng.randrange(2048), 3, payload(64), flexible=True, brs=True, error="form_delimiter")
    stream.idle(11)
    stream.frame(rng.randrange(2048), 3, payload(64), flexible=True, brs=True, error="form_res")
    stream.idle(11)

    # A mode change inside a frame drops it, and the decoder then waits for 11 recessive bits
    start = stream.wave.time
    stream.frame(rng.randrange(2048), 8, payload(8), expect=False)
    stream.off_windows.append((start + 5 * nominal_bit, start + 5 * nominal_bit + 64))
    stream.idle(11)

    # Traffic after the errors
    stream.frame(rng.randrange(2048), 15, payload(64), flexible=True, brs=True)
    stream.idle(11)
    stream.frame(rng.randrange(2048), 8, payload(8))
    stream.idle(14)
    return stream.wave, stream.expected, stream.off_windows


# Stimulus, simulation and checks

def write_stimulus(path, samples, mode, rng, gap_rate, off_windows=()):
    words = []
    word_cycles = []
    for start in range(0, len(samples) - 15, 16):
        while gap_rate and rng.random() < gap_rate:
            words.append((mode, 0, rng.randrange(1 << 16)))
        value = sum(samples[start + i] << i for i in range(16))
        word_mode = mode
        for first, last in off_windows:
            if start + 16 > first and start < last:
                word_mode = 0
        word_cycles.append(len(words))
        words.append((word_mode, 1, value))
    with open(path, "w") as handle:
        for word_mode, valid, value in words:
            handle.write("{:05x}\n".format((word_mode << 17) | (valid << 16) | value))
    return len(words), word_cycles


def write_configuration(path, nco_nominal, nco_data, point_nominal, point_data, p_shift, i_shift):
    value = (nco_nominal << 48) | (nco_data << 24) | (point_nominal << 16) | (point_data << 8)
    value |= (p_shift << 4) | i_shift
    with open(path, "w") as handle:
        handle.write("{:024x}\n".format(value))


def parse_log(path):
    events = []
    done = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "done":
                done = int(fields[1])
            else:
                events.append((fields[0], [int(x) for x in fields[1:]]))
    return events, done


def check_run(name, events, expected, word_cycles, tolerance):
    """Compares the log with the prediction. With tolerance None the last-bit
    position is measured only. Returns the failures and the largest distance
    from the ideal sample."""
    failures = []
    worst = 0.0
    ends = [(values, index) for index, (kind, values) in enumerate(events) if kind == "end"]
    cycle_word = {cycle: word for word, cycle in enumerate(word_cycles)}
    if len(ends) != len(expected):
        failures.append("{}: {} frames ended, {} expected".format(name, len(ends), len(expected)))
    previous_index = -1
    for number, ((values, index), expectation) in enumerate(zip(ends, expected)):
        cycle, protocol, outcome, ident, known, pid, length, has_data, position, token = values
        label = "{} frame {}".format(name, number)
        word = cycle_word.get(cycle - LATENCY)
        if word is None:
            failures.append("{}: frame_end in cycle {} is not {} cycles after a valid word".format(
                label, cycle, LATENCY))
        else:
            sample = 16 * word + position
            worst = max(worst, abs(sample - expectation["sample"]))
            if tolerance is not None and abs(sample - expectation["sample"]) > tolerance:
                failures.append("{}: last bit at sample {}, expected near {:.1f}".format(
                    label, sample, expectation["sample"]))
        checks = [("protocol", protocol), ("outcome", outcome), ("pid", pid), ("token", token),
                  ("has_data", has_data)]
        if expectation["known"]:
            checks.append(("id", ident))
        if expectation["length"] is not None:
            checks.append(("length", length))
        for key, value in checks:
            if value != expectation[key]:
                failures.append("{}: {} is {}, expected {}".format(label, key, value, expectation[key]))
        if known != expectation["known"]:
            failures.append("{}: id known is {}, expected {}".format(label, known, expectation["known"]))
        frame_events = events[previous_index + 1:index]
        if expectation["bytes"] is not None:
            received = [values[2] for kind, values in frame_events if kind == "byte"]
            indices = [values[1] for kind, values in frame_events if kind == "byte"]
            if received != expectation["bytes"] or indices != list(range(len(received))):
                failures.append("{}: bytes {} at {}, expected {}".format(
                    label, received, indices, expectation["bytes"]))
        ids = [values[1] for kind, values in frame_events if kind == "id"]
        if expectation["field"] is not None and ids != [expectation["field"]]:
            failures.append("{}: id_valid gave {}, expected [{}]".format(label, ids, expectation["field"]))
        previous_index = index
    return failures, worst


def run_case(simulator, build, name, generated, mode, configuration, rng, gap_rate, tolerance):
    wave, expected, off_windows = generated
    stimulus = os.path.join(build, name + ".hex")
    config_path = os.path.join(build, name + ".config")
    log_path = os.path.join(build, name + ".log")
    samples = wave.samples()
    samples += [samples[-1]] * 512
    count, word_cycles = write_stimulus(stimulus, samples, mode, rng, gap_rate, off_windows)
    write_configuration(config_path, *configuration)
    if os.path.exists(log_path):
        os.remove(log_path)
    result = subprocess.run(simulator + ["+stimulus=" + stimulus, "+configuration=" + config_path,
                                         "+log=" + log_path, "+words={}".format(count)],
                            capture_output=True, text=True)
    with open(os.path.join(build, name + ".sim.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(log_path):
        return ["{}: simulation failed: {}".format(name, result.stderr[-2000:])]
    events, done = parse_log(log_path)
    if done != count:
        return ["{}: log incomplete".format(name)]
    failures, worst = check_run(name, events, expected, word_cycles, tolerance)
    frames = sum(1 for kind, _ in events if kind == "end")
    print("{}: {} words, {} frames, {} failures, last bit at most {:.1f} samples from ideal".format(
        name, count, frames, len(failures), worst))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the testbench, given the plusargs after it")
    parser.add_argument("--build", required=True, help="folder for the stimulus and log files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-crc", action="store_true",
                        help="expect a CRC error on every good USB data packet, to see the bench fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    failures = []
    catalog = check_crc_catalog()
    if catalog:
        failures.append("CRC catalog check failed")

    simulator = shlex.split(arguments.simulator)
    rng = random.Random(arguments.seed)
    # Loop shifts (proportional, integral) that LOOP at its reset value selects
    usb_configuration = (0x4234F7, 0x011A7C, 0x80, 0x80, 2, 10)
    can_reset_shifts = (1, 15)

    for name, ppm, jitter, gaps in (("usb_nominal", 0, 0.0, 0.0), ("usb_fast", 500, 0.0, 0.02),
                                     ("usb_slow", -500, 0.0, 0.02), ("usb_jitter_limit", 500, 0.58, 0.0)):
        generated = build_usb(rng, ppm, jitter)
        if arguments.break_crc:
            for expectation in generated[1]:
                if expectation["has_data"]:
                    expectation["outcome"] = 1
        failures += run_case(simulator, arguments.build, name, generated, 1, usb_configuration,
                             rng, gaps, 2.0)

    # Jitter past the limit is measured, not checked
    misses = run_case(simulator, arguments.build, "usb_jitter_one", build_usb(rng, 500, 1.0), 1,
                      usb_configuration, rng, 0.0, 2.0)
    print("MEASURED usb_jitter_one: {} mismatches".format(len(misses)))

    nominal_step = round((1 << 24) / 1856)
    data_step = 0x011A7C
    for name, nominal_point, data_point, jitter, gaps in (("can_60", 0.6, 0.6, 1.0, 0.0),
                                                          ("can_875", 0.875, 0.875, 1.0, 0.01),
                                                          ("can_mixed", 0.8, 0.7, 0.0, 0.0)):
        nominal_code = int(round(nominal_point * 256))
        data_code = int(round(data_point * 256))
        generated = build_can(rng, nominal_code / 256, data_code / 256, jitter)
        configuration = (nominal_step, data_step, nominal_code, data_code, 2, 15)
        failures += run_case(simulator, arguments.build, name, generated, 2, configuration,
                             rng, gaps, 24.0)

        # The same stream at the reset gains, where the stronger proportional
        # term lets the integral carried over from the data phase move the
        # sample further. Everything but the position is checked.
        configuration = (nominal_step, data_step, nominal_code, data_code) + can_reset_shifts
        failures += run_case(simulator, arguments.build, name + "_reset_loop", generated, 2, configuration,
                             rng, gaps, None)

    for failure in failures:
        print("FAIL", failure)
    if failures:
        print("FAIL: {} checks failed".format(len(failures)))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
