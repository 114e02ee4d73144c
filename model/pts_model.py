#!/usr/bin/env python3
# ==============================================================================
# pts_model.py  transaction-level reference model of the PTS block
# ==============================================================================

import argparse
import sys
from collections import namedtuple

# ------------------------------------------------------------------------------
# Stream formats
# ------------------------------------------------------------------------------

BINS = 1024
BEATS = 256

SEGMENT_UP = 0
SEGMENT_DOWN = 1
SEGMENT_CONST = 2

PACKET_SPECTRUM = 0
PACKET_CONFIG = 1
PACKET_STATUS = 2
PACKET_RESERVED = 3

WORD_POINT = 0
WORD_TRAILER = 1
WORD_STATUS = 2

DEFAULT_DEPTH = 32

# A word is owed before a reset once its pixel's last beat (or its request or abort) lies this many cycles
# back: the 720-cycle latency limit plus room for the output registers.
SETTLE_CYCLES = 752

Beat = namedtuple("Beat", "data user last")
Word = namedtuple("Word", "data user last")
Reset = namedtuple("Reset", "required", defaults=(0,))
Gap = namedtuple("Gap", "cycles")
# The bench holds m_axis_tready low for a Hold while input goes on. It moves
# words in time only, so the model passes it by.
Hold = namedtuple("Hold", "cycles")

Peak = namedtuple("Peak", "position amplitude snr")
# One word written into a peak-list macro: half, word address and the 64-bit word.
ListWrite = namedtuple("ListWrite", "half address data")
Triplet = namedtuple("Triplet", "up down const score")
Point = namedtuple("Point", "range doppler amplitude score")


def user_bits(packet, segment=0):
    return (packet << 2) | segment


def pack_bins(bins):
    data = 0
    for lane, value in enumerate(bins):
        data |= (value & 0xFFFF) << (16 * lane)
    return data


def unpack_bins(data):
    return [(data >> (16 * lane)) & 0xFFFF for lane in range(4)]


# ------------------------------------------------------------------------------
# Configuration registers
# ------------------------------------------------------------------------------

Config = namedtuple("Config", "scale window_low window_high gate weight_range weight_amplitude")

RESET_CONFIG = Config(scale=0x30, window_low=0x0000, window_high=0x1000, gate=0x0040,
                      weight_range=0x10, weight_amplitude=0x01)

REGISTER_FIELDS = {
    0x00: ("scale", 0xFF),
    0x01: ("window_low", 0xFFFF),
    0x02: ("window_high", 0xFFFF),
    0x03: ("gate", 0xFFFF),
    0x04: ("weight_range", 0xFF),
    0x05: ("weight_amplitude", 0xFF),
}


def write_register(config, address, value):
    if address not in REGISTER_FIELDS:
        return config
    name, mask = REGISTER_FIELDS[address]
    return config._replace(**{name: value & mask})


def config_data(address, value):
    return ((address & 0xFF) << 56) | (value & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ------------------------------------------------------------------------------
# CFAR detection
# ------------------------------------------------------------------------------

def reference_sum(bins, index):
    count = len(bins)
    left_valid = index - 18 >= 0
    right_valid = index + 18 <= count - 1
    left = sum(bins[index - 18:index - 2]) if left_valid else 0
    right = sum(bins[index + 3:index + 19]) if right_valid else 0
    if left_valid and right_valid:
        return left + right
    if right_valid:
        return 2 * right
    return 2 * left


def interpolate(previous, centre, following):
    spread = abs(following - previous)
    curvature = 2 * centre - previous - following
    step = (8 * spread) // curvature
    return step if following >= previous else -step


def cfar_segment(bins, scale):
    peaks = []
    for index in range(1, len(bins) - 1):
        centre = bins[index]
        if not (centre > bins[index - 1] and centre >= bins[index + 1]):
            continue
        total = reference_sum(bins, index)
        if 512 * centre <= scale * total:
            continue
        position = 16 * index + interpolate(bins[index - 1], centre, bins[index + 1])
        snr = max(0, centre - total // 32)
        peaks.append(Peak(position, centre, snr))
    return peaks


def peak_list(peaks, depth):
    return peaks[:depth], len(peaks) > depth


LIST_BASE = (0, 64, 128)


def entry_data(peak):
    return (peak.position & 0x3FFF) | ((peak.amplitude & 0xFFFF) << 14) | ((peak.snr & 0xFFFF) << 30)


def list_writes(peaks, segment, half):
    return [ListWrite(half, LIST_BASE[segment] + index, entry_data(peak)) for index, peak in enumerate(peaks)]


# ------------------------------------------------------------------------------
# Association
# ------------------------------------------------------------------------------

def down_candidates(up_position, down, config):
    low = signed16(config.window_low)
    high = signed16(config.window_high)
    first = None
    for index, peak in enumerate(down):
        if peak.position - up_position >= low:
            first = index
            break
    if first is None:
        return []
    candidates = []
    for index in range(first, min(first + 8, len(down))):
        if down[index].position - up_position > high:
            break
        candidates.append(index)
    return candidates


def const_candidates(difference, const, gate):
    candidates = []
    for index, peak in enumerate(const):
        if abs(difference - 2 * peak.position) <= 2 * gate:
            candidates.append(index)
            if len(candidates) == 4:
                break
    return candidates


def lane_score(up_peak, down_peak, const_peak, config):
    residual = abs(down_peak.position - up_peak.position - 2 * const_peak.position)
    amplitudes = (up_peak.amplitude, down_peak.amplitude, const_peak.amplitude)
    mismatch = max(amplitudes) - min(amplitudes)
    raw = (config.weight_range * residual + config.weight_amplitude * mismatch) >> 4
    return min(0xFFFF, raw)


def score_pairs(up, down, const, config):
    triplets = []
    for u, up_peak in enumerate(up):
        for d in down_candidates(up_peak.position, down, config):
            difference = down[d].position - up_peak.position
            best = None
            for c in const_candidates(difference, const, config.gate):
                score = lane_score(up_peak, down[d], const[c], config)
                if best is None or score < best.score:
                    best = Triplet(u, d, c, score)
            if best is not None:
                triplets.append(best)
    return triplets


def claim(triplets, up_count, down_count, const_count):
    claim_up = [None] * up_count
    claim_down = [None] * down_count
    claim_const = [None] * const_count
    for triplet in triplets:
        for table, index in ((claim_up, triplet.up), (claim_down, triplet.down), (claim_const, triplet.const)):
            if table[index] is None or table[index].score > triplet.score:
                table[index] = triplet
    return claim_up, claim_down, claim_const


def accept(claim_up, claim_down, claim_const):
    accepted = []
    for entry in claim_up:
        if entry is None:
            continue
        down_entry = claim_down[entry.down]
        const_entry = claim_const[entry.const]
        if down_entry is None or const_entry is None:
            continue
        if (down_entry.up, down_entry.const) != (entry.up, entry.const):
            continue
        if (const_entry.up, const_entry.down) != (entry.up, entry.down):
            continue
        accepted.append(entry)
    return accepted


def associate(up, down, const, config):
    triplets = score_pairs(up, down, const, config)
    tables = claim(triplets, len(up), len(down), len(const))
    return accept(*tables)


# ------------------------------------------------------------------------------
# Output words
# ------------------------------------------------------------------------------

def make_point(triplet, up, down, const):
    up_peak = up[triplet.up]
    down_peak = down[triplet.down]
    return Point(range=up_peak.position + down_peak.position, doppler=const[triplet.const].position,
                 amplitude=(up_peak.amplitude + down_peak.amplitude) // 2, score=triplet.score)


def points(up, down, const, config):
    return [make_point(triplet, up, down, const) for triplet in associate(up, down, const, config)]


def point_word(triplet, up, down, const):
    point = make_point(triplet, up, down, const)
    data = point.score & 0xFFFF
    data |= (point.amplitude & 0xFFFF) << 16
    data |= (point.doppler & 0x3FFF) << 32
    data |= (point.range & 0x7FFF) << 46
    return Word(data, WORD_POINT, 0)


def trailer_word(pixel, points=0, counts=(0, 0, 0), error=False, overflow=(False, False, False)):
    data = pixel & 0xFFFF
    data |= (points & 0xFF) << 16
    data |= (counts[0] & 0xFF) << 24
    data |= (counts[1] & 0xFF) << 32
    data |= (counts[2] & 0xFF) << 40
    data |= int(error) << 48
    for segment, flag in enumerate(overflow):
        data |= int(flag) << (49 + segment)
    return Word(data, WORD_TRAILER, 1)


def status_word(trailers, error_trailers, dropped, overflow_trailers, depth):
    data = trailers & 0xFFFF
    data |= (error_trailers & 0xFFFF) << 16
    data |= (dropped & 0xFFFF) << 32
    data |= (overflow_trailers & 0xFF) << 48
    data |= (depth & 0xFF) << 56
    return Word(data, WORD_STATUS, 1)


# ------------------------------------------------------------------------------
# Pixel processing
# ------------------------------------------------------------------------------

PixelResult = namedtuple("PixelResult", "lists overflow triplets accepted words")


def process_pixel(spectra, config, depth, pixel=0):
    lists = []
    overflow = []
    for bins in spectra:
        kept, flag = peak_list(cfar_segment(bins, config.scale), depth)
        lists.append(kept)
        overflow.append(flag)
    up, down, const = lists
    triplets = score_pairs(up, down, const, config)
    accepted = accept(*claim(triplets, len(up), len(down), len(const)))
    words = [point_word(triplet, up, down, const) for triplet in accepted]
    counts = tuple(len(peaks) for peaks in lists)
    words.append(trailer_word(pixel, len(accepted), counts, False, tuple(overflow)))
    return PixelResult(lists, tuple(overflow), triplets, accepted, words)


# ------------------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------------------

class PtsModel:

    def __init__(self, depth=DEFAULT_DEPTH):
        self.depth = depth
        self.output = []
        self.writes = []
        self.time = 0
        self.section = []
        self.reset()

    def reset(self):
        self.config = RESET_CONFIG
        self.pixel_number = 0
        self.trailers = 0
        self.error_trailers = 0
        self.overflow_trailers = 0
        self.dropped_packets = 0
        self.state = "idle"
        self.idle_packet = None
        self.segment = 0
        self.beat_count = 0
        self.spectra = None
        self.pixel_config = None
        self.current_pixel = None

    def emit(self, word):
        self.output.append(word)
        self.section.append(self.time)
        if word.user == WORD_TRAILER:
            self.trailers += 1
            if (word.data >> 48) & 1:
                self.error_trailers += 1
            if (word.data >> 49) & 7:
                self.overflow_trailers += 1

    def feed(self, entry):
        if isinstance(entry, Reset):
            required = 0
            while required < len(self.section) and self.section[required] + SETTLE_CYCLES <= self.time:
                required += 1
            self.output.append(Reset(required))
            if self.state == "pixel":
                self.write_completed()
            self.writes.append(Reset())
            self.section = []
            self.reset()
        elif isinstance(entry, Gap):
            self.time += entry.cycles
        elif isinstance(entry, Beat):
            self.beat(entry.data, entry.user & 0xF, entry.last & 1)
            self.time += 1

    def run(self, entries):
        for entry in entries:
            self.feed(entry)
        return self.output

    # ingest framing
    def beat(self, data, user, last):
        if self.state == "drop":
            if last:
                self.state = "idle"
            return
        if self.state == "pixel":
            self.pixel_beat(data, user, last)
            return

        if self.idle_packet is None:
            packet = user >> 2
            segment = user & 3
            if packet == PACKET_SPECTRUM and segment == SEGMENT_UP:
                self.start_pixel()
                self.pixel_beat(data, user, last)
                return
            if packet == PACKET_CONFIG:
                self.idle_packet = "config"
            elif packet == PACKET_STATUS:
                self.idle_packet = "status"
                self.emit(status_word(self.trailers, self.error_trailers, self.dropped_packets,
                                      self.overflow_trailers, self.depth))
            else:
                self.idle_packet = "dropped"
                self.dropped_packets += 1

        if self.idle_packet == "config":
            self.config = write_register(self.config, (data >> 56) & 0xFF, data & 0xFFFF)
        if last:
            self.idle_packet = None

    def start_pixel(self):
        self.state = "pixel"
        self.segment = SEGMENT_UP
        self.beat_count = 0
        self.spectra = [[], [], []]
        self.pixel_config = self.config
        self.current_pixel = self.pixel_number
        self.pixel_number += 1

    def pixel_beat(self, data, user, last):
        if self.beat_count == 0 and user != user_bits(PACKET_SPECTRUM, self.segment):
            self.abort(last)
            return
        self.spectra[self.segment].extend(unpack_bins(data))
        self.beat_count += 1
        if self.beat_count < BEATS and last:
            self.abort(True)
            return
        if self.beat_count == BEATS and not last:
            self.abort(False)
            return
        if self.beat_count == BEATS:
            self.segment += 1
            self.beat_count = 0
            if self.segment == 3:
                self.finish_pixel()

    # The CFAR still runs every segment that an aborted pixel completed, and
    # a reset may come while it does, so those lists are written in part.
    def write_completed(self):
        for segment in range(self.segment):
            kept, _ = peak_list(cfar_segment(self.spectra[segment], self.pixel_config.scale), self.depth)
            self.writes += list_writes(kept, segment, self.current_pixel & 1)

    def abort(self, last):
        self.write_completed()
        self.emit(trailer_word(self.current_pixel, error=True))
        self.state = "idle" if last else "drop"
        self.idle_packet = None

    def finish_pixel(self):
        result = process_pixel(self.spectra, self.pixel_config, self.depth, self.current_pixel)
        for segment, kept in enumerate(result.lists):
            self.writes += list_writes(kept, segment, self.current_pixel & 1)
        for word in result.words:
            self.emit(word)
        self.state = "idle"
        self.idle_packet = None


def run_model(entries, depth=DEFAULT_DEPTH):
    return PtsModel(depth).run(entries)


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

HEADER = "// generated by model/gen_cases.py, do not edit"


def encode_input(entry):
    if isinstance(entry, Reset):
        return 1 << 69
    if isinstance(entry, Gap):
        return (1 << 70) | (entry.cycles & 0xFFFF)
    if isinstance(entry, Hold):
        return (1 << 70) | (1 << 16) | (entry.cycles & 0xFFFF)
    return entry.data | ((entry.user & 0xF) << 64) | ((entry.last & 1) << 68)


def decode_input(value):
    if (value >> 69) & 1:
        return Reset()
    if (value >> 70) & 1:
        if (value >> 16) & 1:
            return Hold(value & 0xFFFF)
        return Gap(value & 0xFFFF)
    return Beat(value & ((1 << 64) - 1), (value >> 64) & 0xF, (value >> 68) & 1)


def encode_output(entry):
    if isinstance(entry, Reset):
        return (1 << 69) | (entry.required & 0xFFFF)
    return entry.data | ((entry.user & 0xF) << 64) | ((entry.last & 1) << 68)


def encode_write(entry):
    if isinstance(entry, Reset):
        return 1 << 76
    return entry.data | ((entry.address & 0xFF) << 64) | ((entry.half & 1) << 72)


def write_list_hex(path, values):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write("%020x\n" % len(values))
        for value in values:
            handle.write("%020x\n" % value)


def decode_output(value):
    if (value >> 69) & 1:
        return Reset(value & 0xFFFF)
    return Word(value & ((1 << 64) - 1), (value >> 64) & 0xF, (value >> 68) & 1)


def write_hex(path, values):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write("%018x\n" % len(values))
        for value in values:
            handle.write("%018x\n" % value)


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            values.append(int(line, 16))
    count = values[0]
    if count != len(values) - 1:
        raise ValueError("%s: count %d, entries %d" % (path, count, len(values) - 1))
    return values[1:]


def describe(entry):
    if isinstance(entry, Reset):
        return "reset    %d words owed before it" % entry.required
    data = entry.data
    if entry.user == WORD_POINT:
        return "point    range %5d doppler %5d amplitude %5d score %5d" % (
            (data >> 46) & 0x7FFF, (data >> 32) & 0x3FFF, (data >> 16) & 0xFFFF, data & 0xFFFF)
    if entry.user == WORD_TRAILER:
        flags = "".join(name for bit, name in ((48, " error"), (49, " up-overflow"), (50, " down-overflow"),
                                               (51, " const-overflow")) if (data >> bit) & 1)
        return "trailer  pixel %5d points %3d lists %3d %3d %3d%s" % (
            data & 0xFFFF, (data >> 16) & 0xFF, (data >> 24) & 0xFF, (data >> 32) & 0xFF, (data >> 40) & 0xFF,
            flags)
    if entry.user == WORD_STATUS:
        return "status   trailers %5d errors %5d dropped %5d overflow %3d depth %3d" % (
            data & 0xFFFF, (data >> 16) & 0xFFFF, (data >> 32) & 0xFFFF, (data >> 48) & 0xFF, (data >> 56) & 0xFF)
    return "unknown  %016x user %x" % (data, entry.user)


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="PTS reference model")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("--depth", type=int, default=DEFAULT_DEPTH)
    parser.add_argument("--check", metavar="OUT_HEX", help="compare with an expected NAME.out.hex")
    parser.add_argument("--decode", action="store_true", help="print words in readable form")
    arguments = parser.parse_args()

    entries = [decode_input(value) for value in read_hex(arguments.input)]
    output = run_model(entries, arguments.depth)

    if arguments.check:
        expected = read_hex(arguments.check)
        produced = [encode_output(word) for word in output]
        for index, (want, got) in enumerate(zip(expected, produced)):
            if want != got:
                print("mismatch at entry %d" % index)
                print("  file   %018x  %s" % (want, describe(decode_output(want))))
                print("  model  %018x  %s" % (got, describe(decode_output(got))))
                return 1
        if len(expected) != len(produced):
            print("length mismatch: file %d model %d" % (len(expected), len(produced)))
            return 1
        print("match: %d words" % len(produced))
        return 0

    for word in output:
        if arguments.decode:
            print(describe(word))
        else:
            print("%018x" % encode_output(word))
    return 0


if __name__ == "__main__":
    sys.exit(main())
