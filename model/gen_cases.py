#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py  testbench cases and expected outputs for PTS
# ==============================================================================

import argparse
import functools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pts_model as model
from pts_model import Beat, Config, Gap, Hold, Reset, BINS, BEATS

# ------------------------------------------------------------------------------
# Stream builders
# ------------------------------------------------------------------------------

SPECTRUM_USER = [model.user_bits(model.PACKET_SPECTRUM, segment) for segment in range(4)]
CONFIG_USER = model.user_bits(model.PACKET_CONFIG)
STATUS_USER = model.user_bits(model.PACKET_STATUS)
RESERVED_USER = model.user_bits(model.PACKET_RESERVED)

REGISTER_ADDRESS = {
    "scale": 0x00,
    "window_low": 0x01,
    "window_high": 0x02,
    "gate": 0x03,
    "weight_range": 0x04,
    "weight_amplitude": 0x05,
}


def segment_packet(bins, segment, beats=BEATS, last_at=BEATS, later_user=None):
    packet = []
    for index in range(beats):
        data = model.pack_bins(bins[4 * index:4 * index + 4]) if 4 * index < len(bins) else 0
        user = SPECTRUM_USER[segment]
        if index > 0 and later_user is not None:
            user = later_user(index)
        packet.append(Beat(data, user, int(index + 1 == last_at)))
    return packet


def pixel_packets(spectra):
    beats = []
    for segment, bins in enumerate(spectra):
        beats += segment_packet(bins, segment)
    return beats


def config_packet(writes, rng=None):
    beats = []
    for index, (address, value) in enumerate(writes):
        data = model.config_data(address, value)
        if rng is not None:
            data |= rng.getrandbits(40) << 16
        beats.append(Beat(data, CONFIG_USER, int(index == len(writes) - 1)))
    return beats


def config_writes(config, base=model.RESET_CONFIG):
    return [(REGISTER_ADDRESS[name], getattr(config, name))
            for name in Config._fields if getattr(config, name) != getattr(base, name)]


def full_config_writes(config):
    return [(REGISTER_ADDRESS[name], getattr(config, name)) for name in Config._fields]


def status_packet(beats=1):
    return [Beat(0, STATUS_USER, int(index == beats - 1)) for index in range(beats)]


def reserved_packet(beats, rng):
    return [Beat(rng.getrandbits(64), RESERVED_USER | rng.getrandbits(2), int(index == beats - 1))
            for index in range(beats)]


# ------------------------------------------------------------------------------
# Scene synthesis
# ------------------------------------------------------------------------------

def noise_floor(rng, level, spread=0.06):
    floor = []
    for index in range(BINS):
        profile = level * (1.0 + 0.4 * math.exp(-index / 60.0))
        value = profile * (1.0 + rng.gauss(0.0, spread))
        floor.append(max(1, int(value)))
    return floor


def add_lobe(bins, centre, amplitude, width):
    for index in range(int(centre) - 5, int(centre) + 7):
        if 0 <= index < BINS:
            distance = (index - centre) / width
            bins[index] += int(amplitude * math.exp(-0.5 * distance * distance))


def clip(bins):
    return [min(0xFFFF, max(0, value)) for value in bins]


def target_scene(rng, targets, level=300, clutter=()):
    spectra = [noise_floor(rng, level) for _ in range(3)]
    for target_range, doppler, amplitude, width in targets:
        centres = (target_range - doppler, target_range + doppler, doppler)
        for segment, centre in enumerate(centres):
            add_lobe(spectra[segment], centre, amplitude * (1.0 + rng.gauss(0.0, 0.05)), width)
    for segment, centre, amplitude in clutter:
        add_lobe(spectra[segment], centre, amplitude, 0.9)
    return [clip(bins) for bins in spectra]


def random_target(rng, doppler_range=(3.0, 50.0), amplitude_range=(2500, 30000)):
    doppler = rng.uniform(*doppler_range)
    target_range = rng.uniform(doppler + 12.0, 1010.0 - doppler)
    amplitude = rng.uniform(*amplitude_range)
    width = rng.uniform(0.7, 1.2)
    return (target_range, doppler, amplitude, width)


def ghost_targets(rng):
    # second target's range offset equals the Doppler difference, so the cross pair fits the first Doppler
    first_doppler = rng.uniform(18.0, 40.0)
    second_doppler = rng.uniform(5.0, first_doppler - 8.0)
    first_range = rng.uniform(100.0, 800.0)
    second_range = first_range + first_doppler - second_doppler
    return [(first_range, first_doppler, rng.uniform(6000, 20000), 0.9),
            (second_range, second_doppler, rng.uniform(3000, 9000), 0.9)]


def typical_scene(rng, count=None, level=None):
    if count is None:
        count = rng.randint(1, 4)
    if level is None:
        level = rng.randint(200, 450)
    targets = [random_target(rng) for _ in range(count)]
    if count >= 2 and rng.random() < 0.4:
        targets = ghost_targets(rng) + targets[2:]
    return target_scene(rng, targets, level)


# ------------------------------------------------------------------------------
# Exact peak placement
# ------------------------------------------------------------------------------

def interpolation_step(previous, centre, following):
    return (8 * abs(following - previous)) // (2 * centre - previous - following)


def upper_half(previous, centre, following):
    return (16 * abs(following - previous)) // (2 * centre - previous - following) % 2 == 1


@functools.lru_cache(maxsize=None)
def neighbours(amplitude, offset, left=None):
    centre = amplitude
    if left is None:
        base = centre // 4
        if offset >= 0:
            pairs = ((base, following) for following in range(base, centre + 1))
        else:
            pairs = ((previous, base) for previous in range(base + 1, centre))
    elif offset >= 0:
        pairs = ((left, following) for following in range(left, centre + 1))
    else:
        pairs = ((left, following) for following in range(left - 1, -1, -1))

    # prefer a fraction of at least one half, where rounding instead of truncating would move the peak
    first = None
    for pair in pairs:
        if interpolation_step(pair[0], centre, pair[1]) != abs(offset):
            continue
        if upper_half(pair[0], centre, pair[1]):
            return pair
        if first is None:
            first = pair
    if first is None:
        raise ValueError("no neighbours for amplitude %d offset %d left %s" % (amplitude, offset, left))
    return first


def split_position(position):
    index = (position + 7) // 16
    return index, position - 16 * index


def place_peaks(bins, peaks):
    fixed = set()
    previous_index = None
    for position, amplitude in sorted(peaks):
        index, offset = split_position(position)
        left = bins[index - 1] if previous_index == index - 2 else None
        low, high = neighbours(amplitude, offset, left)
        bins[index - 1] = low
        bins[index] = amplitude
        if index + 1 < BINS:
            bins[index + 1] = high
        fixed.update((index - 1, index, index + 1))
        previous_index = index
    for index in sorted(fixed):
        for shoulder, neighbour in ((index - 1, index), (index + 1, index)):
            if 0 <= shoulder < BINS and shoulder not in fixed:
                bins[shoulder] = min(bins[shoulder], max(0, bins[neighbour] - 1))
    return bins


def flat_noise(rng, level=300, spread=20):
    return [rng.randint(level - spread, level + spread) for _ in range(BINS)]


def exact_segment(rng, peaks, overrides=None, level=300):
    bins = flat_noise(rng, level)
    if overrides:
        for index, value in overrides.items():
            bins[index] = value
    return place_peaks(bins, peaks)


def dense_burst(bins, first, count, rng, low=8500, high=10000, valley=(250, 500)):
    for k in range(count):
        index = first + 2 * k
        bins[index] = rng.randint(low, high)
        for side in (index - 1, index + 1):
            if 0 <= side < BINS:
                bins[side] = rng.randint(*valley)
    return bins


# ------------------------------------------------------------------------------
# Checks on built scenes
# ------------------------------------------------------------------------------

def detected(bins, scale):
    return model.cfar_segment(bins, scale)


def require_positions(bins, scale, expected):
    found = [(peak.position, peak.amplitude) for peak in detected(bins, scale)]
    if found != sorted(expected):
        raise AssertionError("segment peaks %s, intended %s" % (found, sorted(expected)))


def require_counts(spectra, scale, counts):
    found = [len(detected(bins, scale)) for bins in spectra]
    if found != list(counts):
        raise AssertionError("peak counts %s, intended %s" % (found, list(counts)))


def retry(builder, attempts=50):
    for _ in range(attempts - 1):
        try:
            return builder()
        except AssertionError:
            pass
    return builder()


def pixel_words(spectra, config, depth):
    return model.process_pixel(spectra, config, depth).words


# ------------------------------------------------------------------------------
# Case: workload
# ------------------------------------------------------------------------------

WORKLOAD_CONFIG = Config(scale=0x18, window_low=0x0000, window_high=0x1000, gate=0x4400,
                         weight_range=0x10, weight_amplitude=0x01)


def worst_pixel(rng, depth, up_first, down_first, const_first):
    spectra = [noise_floor(rng, rng.randint(250, 350)) for _ in range(3)]
    for segment, first in enumerate((up_first, down_first, const_first)):
        dense_burst(spectra[segment], first, depth, rng)
    require_counts(spectra, WORKLOAD_CONFIG.scale, (depth, depth, depth))
    up, down, const = (detected(bins, WORKLOAD_CONFIG.scale) for bins in spectra)
    for peak in up:
        if len(model.down_candidates(peak.position, down, WORKLOAD_CONFIG)) != 8:
            raise AssertionError("worst-case pixel: an up peak without eight down candidates")
    return spectra


def worst_pixel_low_up(rng, depth):
    # every down peak lies above every up peak, so each up peak scores downs 0 to 7
    return worst_pixel(rng, depth, 100, 250, BINS - 2 * depth)


def worst_pixel_interleaved(rng, depth):
    # down k - 7 is the first candidate of up k, and the up burst fills the first D/2 beats
    return worst_pixel(rng, depth, 1, 16, BINS - 2 * depth)


def burst_boundary_pixel(rng, depth):
    # down burst in the last D/2 beats, constant burst in the first D/2 beats of the next segment
    return worst_pixel(rng, depth, BINS - 2 * depth - 160, BINS - 2 * depth, 1)


def full_up_pixel(rng, depth):
    # the last up peak pairs with down entry 0 and is accepted late in the pixel
    targets = []
    for t in range(4):
        doppler = 10.0 + 8.0 * t
        up_centre = 700.0 - 5.0 * t
        targets.append((up_centre + doppler, doppler, rng.uniform(8000, 16000), 0.85))
    clutter = [(model.SEGMENT_UP, 100.0 + 8.0 * k, rng.uniform(6000, 9000)) for k in range(depth - 4)]
    clutter += [(model.SEGMENT_DOWN, 800.0 + 20.0 * k, rng.uniform(3000, 9000)) for k in range(4)]
    spectra = target_scene(rng, targets, 300, clutter)
    require_counts(spectra, WORKLOAD_CONFIG.scale, (depth, 8, 4))
    result = model.process_pixel(spectra, WORKLOAD_CONFIG, depth)
    if not any(t.up == depth - 1 and t.down == 0 for t in result.accepted):
        raise AssertionError("full-up pixel: last up peak not accepted with down entry 0")
    return spectra


def near_down_pixel(rng):
    # down peaks near bins 20 and 45 arrive early in the next pixel's down pass
    targets = [(14.0, 6.0, rng.uniform(9000, 15000), 0.8), (36.0, 9.0, rng.uniform(6000, 12000), 0.8)]
    targets += [random_target(rng, doppler_range=(15.0, 40.0)) for _ in range(2)]
    return target_scene(rng, targets, 320)


def case_workload(depth):
    """Sustained full-rate run for the throughput and latency goals and for power activity. One
    configuration packet (CFAR scale 1.5 so that peaks on alternate bins pass, window 0 to 256 bins and
    a constant gate wide enough that the constant bursts reach all four lanes) is followed by 24 pixels
    back to back, with no gap, configuration or status between them, and one status request at the end.
    Typical pixels hold one to four targets on a noise floor of a few hundred counts, some with ghost
    pairs. Worst-case pixels fill every list with exactly D peaks, give every up peak eight down
    candidates and put D constant peaks on alternate bins in the last 2D bins (R2). A pixel with a full up
    list whose last up peak is accepted with down entry 0 is followed by a pixel with down peaks near bins
    20 and 45 (R1). Pixels whose down segment ends and whose constant segment starts with D peaks in D/2
    beats (R3), and a constant burst followed by an up burst in the next pixel, stress the peak FIFO."""
    rng = random.Random(1001)
    entries = config_packet(config_writes(WORKLOAD_CONFIG))

    plan = ["typical", "typical", "worst_low", "full_up", "near_down", "typical", "worst_interleaved",
            "boundary", "typical", "full_up", "near_down", "worst_low", "worst_interleaved", "boundary",
            "boundary", "typical", "typical", "worst_low", "full_up", "near_down", "typical",
            "worst_interleaved", "typical", "typical"]
    builders = {
        "typical": lambda: typical_scene(rng),
        "worst_low": lambda: worst_pixel_low_up(rng, depth),
        "worst_interleaved": lambda: worst_pixel_interleaved(rng, depth),
        "boundary": lambda: burst_boundary_pixel(rng, depth),
        "full_up": lambda: full_up_pixel(rng, depth),
        "near_down": lambda: near_down_pixel(rng),
    }
    for kind in plan:
        entries += pixel_packets(retry(builders[kind]))

    entries += status_packet()
    return entries


# ------------------------------------------------------------------------------
# Case: backpressure
# ------------------------------------------------------------------------------

def random_pool_config(rng):
    return Config(scale=rng.choice([0x20, 0x28, 0x30, 0x38, 0x40, 0x50]),
                  window_low=rng.choice([0x0000, 0x0020, 0x0080, 0xFFE0]),
                  window_high=rng.choice([0x0300, 0x0500, 0x0800, 0x0C00, 0x1000]),
                  gate=rng.choice([0x0010, 0x0020, 0x0040, 0x0080]),
                  weight_range=rng.choice([0x04, 0x10, 0x30]),
                  weight_amplitude=rng.choice([0x00, 0x01, 0x08]))


def sensitive_scene(rng):
    targets = [random_target(rng, doppler_range=(4.0, 60.0), amplitude_range=(1500, 25000))
               for _ in range(rng.randint(3, 6))]
    if rng.random() < 0.5:
        targets += ghost_targets(rng)
    return target_scene(rng, targets, rng.randint(200, 400))


STATUS_BURSTS = 8


def case_backpressure(depth):
    """Configuration and status traffic between pixels, for the bench to run under random tvalid and
    tready patterns and long output stalls (R7). Every one of the 12 pixels is preceded by a
    configuration packet that changes the CFAR scale, window, gate or weights. The packets vary in form:
    all six registers in one packet, single-register packets, writes to undefined addresses, garbage in
    the unused data bits and in the upper bits of 8-bit registers. Each pixel's scene is chosen so that
    its output differs under the configuration of every pixel within three places of it, so a pixel
    processed with a neighbour's snapshot fails. Status requests sit between pixels: single ones, a
    three-beat request, and six in a row to fill the four-entry status queue. Before the first pixel,
    on the idle block, eight bursts of three to six status requests each end in a one-beat write of
    W_R, which the first pixel's packet writes again."""
    rng = random.Random(2002)
    entries = []
    pixels = 12
    configs = [random_pool_config(rng) for _ in range(pixels)]
    for p in range(1, pixels):
        while configs[p] == configs[p - 1]:
            configs[p] = random_pool_config(rng)

    scenes = []
    for p in range(pixels):
        for attempt in range(200):
            spectra = sensitive_scene(rng)
            own = pixel_words(spectra, configs[p], depth)
            others = [configs[q] for q in range(max(0, p - 3), min(pixels, p + 4)) if configs[q] != configs[p]]
            if own[-1].data >> 16 & 0xFF and all(pixel_words(spectra, other, depth) != own for other in others):
                scenes.append(spectra)
                break
        else:
            raise AssertionError("no configuration-sensitive scene for pixel %d" % p)

    # status bursts on the idle block
    # Every status word is due at once here, so the queue frees one place at
    # a time while requests keep arriving. A request then waits only a cycle
    # at the head of the input buffer, and a new beat arrives as it leaves.
    for burst in range(STATUS_BURSTS):
        entries += status_packet() * (3 + burst % 4)
        entries += config_packet([(REGISTER_ADDRESS["weight_range"], 0x20 + burst)])

    live = model.RESET_CONFIG
    for p in range(pixels):
        style = p % 4
        if style == 0:
            writes = full_config_writes(configs[p]) + [(0x06, 0x1234), (0x80, 0xFFFF)]
            entries += config_packet(writes, rng)
        elif style == 1:
            for write in config_writes(configs[p], live):
                entries += config_packet([write])
        elif style == 2:
            writes = [(address, value | (rng.getrandbits(8) << 8) if address in (0x00, 0x04, 0x05) else value)
                      for address, value in full_config_writes(configs[p])]
            entries += config_packet(writes)
        else:
            writes = config_writes(configs[p], live) + [(0xFF, 0x0000)]
            rng.shuffle(writes)
            entries += config_packet(writes, rng)
        live = configs[p]

        entries += pixel_packets(scenes[p])
        if p == 2:
            entries += status_packet()
        elif p == 5:
            entries += status_packet(3)
        elif p == 8:
            for _ in range(6):
                entries += status_packet()
    entries += status_packet()
    return entries


# ------------------------------------------------------------------------------
# Case: errors
# ------------------------------------------------------------------------------

def half_reuse_aborts(rng, depth):
    # Pixel p has a full up segment, and a constant beat with TLAST where the
    # down segment is due aborts it while the CFAR still reads p's up buffer.
    # Pixel p + 1 aborts on the early TLAST of a three-beat up segment whose
    # second beat carries the reserved type, which is ignored after a
    # packet's first beat. Pixel p + 2 reuses p's half at once and must show
    # none of p's peaks. A second round ends the constant packet one beat
    # later and aborts p + 1 on a reserved packet after its up segment.
    entries = []
    for second in (False, True):
        first = typical_scene(rng, 4)
        check = typical_scene(rng, 3)
        leaked = [first[0], check[1], check[2]]
        if pixel_words(check, model.RESET_CONFIG, depth) == pixel_words(leaked, model.RESET_CONFIG, depth):
            raise AssertionError("errors case: pixel after the aborts is not sensitive to the earlier up list")
        entries += segment_packet(first[0], 0)
        if not second:
            entries += segment_packet(first[2], 2, beats=1, last_at=1)
            entries += [Beat(rng.getrandbits(64), SPECTRUM_USER[0], 0),
                        Beat(rng.getrandbits(64), RESERVED_USER, 0),
                        Beat(rng.getrandbits(64), RESERVED_USER, 1)]
        else:
            entries += segment_packet(first[2], 2, beats=2, last_at=2)
            entries += segment_packet(typical_scene(rng, 2)[0], 0) + reserved_packet(3, rng)
        entries += pixel_packets(check)
    return entries


def case_errors(depth):
    """Malformed traffic, each fault followed by good pixels that must come out exactly (R6). It opens on
    an idle block with aborts that hand a half back while the CFAR may still read it, each followed at
    once by a good pixel in that half. Inside a
    pixel: early TLAST in each of the three segments, missing TLAST on beat 256 of the up and the
    constant segment (the second swallows the next pixel's up segment, a third swallows a configuration
    packet that must not take effect), a constant segment where the down
    segment is due, a second up segment, a reserved packet, a configuration packet whose write must not
    take effect, a status request that must not be answered, a segment with the invalid segment code, and
    a one-beat up segment. A configuration packet between the up and down segments aborts the pixel
    without its write, and the down and constant segments behind it are dropped and counted as packets
    between pixels. Between pixels: stray down and constant segments, reserved packets and a
    spectrum packet with segment code 3, all dropped and counted. One good pixel carries changing TUSER
    on its later beats, which must be ignored. Status requests report the error and drop counts. An
    output hold of 9,000 cycles on an empty output then covers eight aborted pixels of four kinds, a
    good pixel among them and the opening aborts again, so trailers queue and s_axis_tready must hold
    the source back. The case
    ends with 240 one-beat pixels, which carry the pixel number past 255, and status requests among and
    after them."""
    rng = random.Random(3003)
    entries = []

    def good():
        return pixel_packets(typical_scene(rng, rng.randint(2, 4)))

    def fresh():
        return typical_scene(rng, rng.randint(1, 3))

    entries += half_reuse_aborts(rng, depth)
    entries += good()

    # early TLAST in each segment
    spectra = fresh()
    entries += segment_packet(spectra[0], 0, beats=100, last_at=100)
    entries += segment_packet(spectra[1], 1) + segment_packet(spectra[2], 2)
    entries += good()
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + segment_packet(spectra[1], 1, beats=200, last_at=200)
    entries += segment_packet(spectra[2], 2)
    entries += good()
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + segment_packet(spectra[1], 1)
    entries += segment_packet(spectra[2], 2, beats=255, last_at=255)
    entries += good()
    entries += status_packet()

    # missing TLAST
    spectra = fresh()
    entries += segment_packet(spectra[0], 0, beats=300, last_at=300)
    entries += segment_packet(spectra[1], 1) + segment_packet(spectra[2], 2)
    entries += good()
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + segment_packet(spectra[1], 1)
    entries += segment_packet(spectra[2], 2, beats=BEATS, last_at=0)
    entries += good()
    entries += good()

    # configuration swallowed while dropping after a missing TLAST
    spectra = fresh()
    entries += segment_packet(spectra[0], 0, last_at=0) + config_packet([(0x00, 0xFF)])
    entries += segment_packet(spectra[1], 1) + segment_packet(spectra[2], 2)
    check = typical_scene(rng, 3)
    dropped = model.RESET_CONFIG._replace(scale=0xFF)
    if pixel_words(check, model.RESET_CONFIG, depth) == pixel_words(check, dropped, depth):
        raise AssertionError("errors case: pixel after the dropped configuration is not sensitive to it")
    entries += pixel_packets(check)

    # out-of-order segments
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + segment_packet(spectra[2], 2)
    entries += good()
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + segment_packet(spectra[0], 0)
    entries += segment_packet(spectra[1], 1) + segment_packet(spectra[2], 2)
    entries += good()

    # reserved type inside and outside a pixel
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + reserved_packet(1, rng)
    entries += segment_packet(spectra[1], 1) + segment_packet(spectra[2], 2)
    entries += good()
    entries += reserved_packet(5, rng)
    entries += good()

    # configuration between the up and down segments, not applied, and the
    # down and constant segments behind it dropped and counted
    entries += status_packet()
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + config_packet([(0x00, 0xFF)])
    entries += segment_packet(spectra[1], 1) + segment_packet(spectra[2], 2)
    check = typical_scene(rng, 3)
    if pixel_words(check, model.RESET_CONFIG, depth) == pixel_words(check, dropped, depth):
        raise AssertionError("errors case: pixel after the configuration between segments is not sensitive to it")
    entries += pixel_packets(check)
    entries += status_packet()

    # configuration inside a pixel, not applied
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + segment_packet(spectra[1], 1)
    entries += config_packet([(0x00, 0xFF), (0x03, 0x0000)])
    entries += segment_packet(spectra[2], 2)
    check = typical_scene(rng, 3)
    ignored = model.RESET_CONFIG._replace(scale=0xFF, gate=0)
    if pixel_words(check, model.RESET_CONFIG, depth) == pixel_words(check, ignored, depth):
        raise AssertionError("errors case: pixel after the in-pixel configuration is not sensitive to it")
    entries += pixel_packets(check)

    # status inside a pixel, not answered
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + status_packet()
    entries += segment_packet(spectra[1], 1) + segment_packet(spectra[2], 2)
    entries += good()
    entries += status_packet()

    # invalid segment code inside and outside a pixel
    spectra = fresh()
    entries += segment_packet(spectra[0], 0) + segment_packet(spectra[1], 3)
    entries += good()
    entries += segment_packet(fresh()[1], 3)
    entries += good()

    # stray segments between pixels
    spectra = fresh()
    entries += segment_packet(spectra[1], 1) + segment_packet(spectra[2], 2)
    entries += good()

    # one-beat up segment
    entries += segment_packet(fresh()[0], 0, beats=1, last_at=1)
    entries += good()

    # later beats carry other TUSER codes
    spectra = typical_scene(rng, 3)
    for segment in range(3):
        entries += segment_packet(spectra[segment], segment,
                                  later_user=lambda index: rng.getrandbits(4))
    entries += good()
    entries += status_packet()

    # aborted pixels queued behind an output stall, which starts on an empty output
    entries += [Gap(1500), Hold(9000)]
    for kind in range(8):
        spectra = fresh()
        if kind % 4 == 0:
            entries += segment_packet(spectra[0], 0) + segment_packet(spectra[2], 2, beats=2, last_at=2)
        elif kind % 4 == 1:
            entries += segment_packet(spectra[0], 0, beats=1, last_at=1)
        elif kind % 4 == 2:
            entries += segment_packet(spectra[0], 0) + reserved_packet(2, rng)
        else:
            entries += segment_packet(spectra[0], 0) + segment_packet(spectra[1], 1, beats=40, last_at=40)
        if kind == 5:
            entries += good()
    entries += half_reuse_aborts(rng, depth)
    entries += status_packet()
    entries += good()

    # pixel numbers past 255 from one-beat pixels, with status requests on the way
    for number in range(240):
        entries += [Beat(rng.getrandbits(64), SPECTRUM_USER[0], 1)]
        if number in (100, 239):
            entries += status_packet()
    entries += good()
    entries += status_packet()
    return entries


# ------------------------------------------------------------------------------
# Case: reset
# ------------------------------------------------------------------------------

DRAIN = 1500


def case_reset(depth):
    """Reset of the whole block in mid-traffic (R5, R6). A non-default configuration is written and two
    pixels are sent, then reset is asserted 100 beats into an up segment: the 156-beat tail starts a new
    pixel 0 that aborts on its early TLAST, and the rest of the interrupted pixel is dropped. Further
    resets fall 100 beats into a down segment and 200 beats into a constant segment (tails dropped and
    counted), directly after the last beat of a pixel while its points are still being produced,
    after a long idle gap with a status request as the first beat, inside a configuration packet (its tail
    is then a configuration packet of its own), and twice in a row. Every reset other than the first of
    that pair is followed at once by a beat. The pixels after the first reset use the reset configuration, and the first of them differs
    under the configuration written before it, so a configuration that survives reset fails. The resets
    inside segments and after a pixel's last beat hit while peaks and pairs of earlier pixels are still
    in flight. The last three resets follow idle gaps longer than the latency limit, so every word before
    them is owed."""
    rng = random.Random(4004)
    entries = []
    custom = Config(scale=0x48, window_low=0x0000, window_high=0x0400, gate=0x0010,
                    weight_range=0x30, weight_amplitude=0x08)

    def good():
        return pixel_packets(typical_scene(rng, rng.randint(2, 4)))

    entries += config_packet(full_config_writes(custom))
    entries += good() + good()

    # reset in the up segment
    spectra = typical_scene(rng, 3)
    packet = pixel_packets(spectra)
    entries += packet[:100] + [Reset()] + packet[100:]
    check = typical_scene(rng, 4)
    if pixel_words(check, model.RESET_CONFIG, depth) == pixel_words(check, custom, depth):
        raise AssertionError("reset case: pixel after reset is not sensitive to the configuration")
    entries += pixel_packets(check)
    entries += status_packet()

    # reset in the down segment
    packet = pixel_packets(typical_scene(rng, 3))
    entries += packet[:BEATS + 100] + [Reset()] + packet[BEATS + 100:]
    entries += good()

    # reset in the constant segment
    packet = pixel_packets(typical_scene(rng, 3))
    entries += packet[:2 * BEATS + 200] + [Reset()] + packet[2 * BEATS + 200:]
    entries += good()
    entries += status_packet()

    # reset right after a pixel's last beat
    entries += good() + good()
    entries += [Reset()]
    entries += good() + good()

    # reset after an idle gap, status request first
    entries += [Gap(3000), Reset()]
    entries += status_packet()
    entries += good()

    # reset inside a configuration packet
    entries += config_packet(full_config_writes(custom))[:3] + [Gap(DRAIN), Reset()]
    entries += config_packet(full_config_writes(custom))[3:]
    entries += good()

    # two resets in a row
    entries += [Gap(DRAIN), Reset(), Reset()]
    entries += good()
    entries += status_packet()
    return entries


# ------------------------------------------------------------------------------
# Case: gate_ties
# ------------------------------------------------------------------------------

def exact_pixel(rng, up, down, const, config):
    spectra = [exact_segment(rng, peaks) for peaks in (up, down, const)]
    for bins, peaks in zip(spectra, (up, down, const)):
        require_positions(bins, config.scale, peaks)
    return spectra


def require_accepted(spectra, config, depth, expected):
    result = model.process_pixel(spectra, config, depth)
    found = [(t.up, t.down, t.const, t.score) for t in result.accepted]
    if found != expected:
        raise AssertionError("accepted %s, intended %s" % (found, expected))


# Up peaks step by 25 bins and constant peaks by 6, so down k = up k + 2 const k steps by 37 bins. Up peak
# k then has down k among its eight candidates for k up to 23, and a crossed pair (k, k + m, j) misses
# its constant by at least one bin less the jitter.
INDEX_UP_STEP = 25
INDEX_CONST_STEP = 6
INDEX_TRIPLETS = 24


def index_pixel(rng, depth, gate, wide):
    count = min(depth, INDEX_TRIPLETS)
    up = [16 * (16 + INDEX_UP_STEP * k) + rng.randint(-2, 2) for k in range(count)]
    const = [16 * (20 + INDEX_CONST_STEP * k) + rng.randint(-2, 2) for k in range(count)]
    down = [a + 2 * c for a, c in zip(up, const)]

    # constant peaks sit in each other's reference cells, so their amplitudes stay close
    const_amplitude = [rng.randint(26000, 34000) for _ in range(count)]
    if wide:
        up_amplitude = [rng.randint(1500, 65535) for _ in range(count)]
        down_amplitude = [rng.randint(1500, 65535) for _ in range(count)]
        config = Config(0x18, (2 * const[0] - 8) & 0xFFFF, 0x4000, gate, 0x10, 0x0B)
    else:
        up_amplitude = [amplitude + rng.randint(-200, 200) for amplitude in const_amplitude]
        down_amplitude = [amplitude + rng.randint(-200, 200) for amplitude in const_amplitude]
        config = Config(0x18, (2 * const[0] - 8) & 0xFFFF, 0x4000, gate, 0xFF, 0x01)

    spectra = exact_pixel(rng, list(zip(up, up_amplitude)), list(zip(down, down_amplitude)),
                          list(zip(const, const_amplitude)), config)
    result = model.process_pixel(spectra, config, depth)
    if [(t.up, t.down, t.const) for t in result.accepted] != [(k, k, k) for k in range(count)]:
        raise AssertionError("index pixel: triplet k is not (k, k, k) for every k")
    return config, spectra


def weighted_pixel(rng, depth, weight_range, weight_amplitude):
    # Index-pixel positions with down peaks up to six sixteenths off, and a gate that admits only
    # the own constant, so every triplet is scored in lane 0 with a residual. Amplitudes stay within
    # 2,500 of each other, which keeps the scores of odd weights below saturation.
    count = min(depth, INDEX_TRIPLETS)
    up = [16 * (16 + INDEX_UP_STEP * k) + rng.randint(-2, 2) for k in range(count)]
    const = [16 * (20 + INDEX_CONST_STEP * k) + rng.randint(-2, 2) for k in range(count)]
    down = [a + 2 * c + rng.randint(-6, 6) for a, c in zip(up, const)]
    const_amplitude = [rng.randint(28000, 32000) for _ in range(count)]
    up_amplitude = [amplitude + rng.randint(-2500, 2500) for amplitude in const_amplitude]
    down_amplitude = [amplitude + rng.randint(-2500, 2500) for amplitude in const_amplitude]
    config = Config(0x18, (2 * const[0] - 16) & 0xFFFF, 0x4000, 0x0004, weight_range, weight_amplitude)
    spectra = exact_pixel(rng, list(zip(up, up_amplitude)), list(zip(down, down_amplitude)),
                          list(zip(const, const_amplitude)), config)
    result = model.process_pixel(spectra, config, depth)
    if [(t.up, t.down, t.const) for t in result.accepted] != [(k, k, k) for k in range(count)]:
        raise AssertionError("weighted pixel: triplet k is not (k, k, k) for every k")
    if any(t.score == 0xFFFF for t in result.accepted):
        raise AssertionError("weighted pixel: a score saturates")
    return config, spectra


def contest_pixel(rng, depth, gate, weight_range, weight_amplitude):
    # Index-pixel positions with a gate of a bin or two, so crossed pairs reach constant peaks near
    # their own and entries are claimed again. Scores come mostly from the amplitudes and span the u16
    # range.
    count = min(depth, INDEX_TRIPLETS)
    up = [16 * (16 + INDEX_UP_STEP * k) + rng.randint(-2, 2) for k in range(count)]
    const = [16 * (20 + INDEX_CONST_STEP * k) + rng.randint(-2, 2) for k in range(count)]
    down = [a + 2 * c for a, c in zip(up, const)]
    up_amplitude = [rng.randint(1500, 65535) for _ in range(count)]
    down_amplitude = [rng.randint(1500, 65535) for _ in range(count)]
    const_amplitude = [rng.randint(26000, 34000) for _ in range(count)]
    config = Config(0x18, (2 * const[0] - 8) & 0xFFFF, 0x4000, gate, weight_range, weight_amplitude)
    spectra = exact_pixel(rng, list(zip(up, up_amplitude)), list(zip(down, down_amplitude)),
                          list(zip(const, const_amplitude)), config)
    return config, spectra


def twin_peak_segment(rng, cells):
    # The valley between the two peaks of a beat is 0 and both fractions sit exactly on a step of the
    # quotient, so a change to any bit of the cells beside either peak moves its position.
    bins = flat_noise(rng)
    for first in cells:
        bins[first - 1:first + 4] = [4000, 18000, 0, 18000, 4000]
        bins[first - 2] = min(bins[first - 2], 3999)
        bins[first + 4] = min(bins[first + 4], 3999)
    return bins


def twin_peak_pixel(rng, depth):
    config = Config(0x30, 0x0000, 0x4000, 0x0000, 0x10, 0x01)
    cells = [100, 201, 300]
    up = []
    for first in cells:
        up += [(16 * first - 1, 18000), (16 * first + 33, 18000)]
    const = [(16 * (30 + 10 * k) + k, 9000 + 1000 * k) for k in range(len(up))]
    down = [(a + 2 * c, 12000) for (a, _), (c, _) in zip(up, const)]
    spectra = [twin_peak_segment(rng, cells), exact_segment(rng, down), exact_segment(rng, const)]
    for bins, peaks in zip(spectra, (up, down, const)):
        require_positions(bins, config.scale, peaks)
    result = model.process_pixel(spectra, config, depth)
    if [(t.up, t.down, t.const) for t in result.accepted] != [(k, k, k) for k in range(len(up))]:
        raise AssertionError("twin-peak pixel: triplet k is not (k, k, k) for every k")
    return config, spectra


# ------------------------------------------------------------------------------
# Dense peaks across a segment boundary
# ------------------------------------------------------------------------------

# A list that ends with D peaks on the even bins 976 to 1022 is followed at once
# by one that starts with D peaks on the odd bins 1 to 47. Points can expose at
# most four peaks of each burst in one pixel, so six pixels repeat the same
# burst timing and each shows a different quarter of the list indices.
BURST_END = 976
BURST_START = 1
BURST_GROUPS = 6


def burst(bins, first, amplitudes, rng):
    for k, amplitude in enumerate(amplitudes):
        index = first + 2 * k
        bins[index] = amplitude
        for side in (index - 1, index + 1):
            if 0 <= side < BINS:
                bins[side] = rng.randint(250, 500)
    return bins


def burst_amplitudes(rng, count, targets, matched):
    # target k gets amplitude matched[k] on both of its peaks, any other pair two different ones
    up = [rng.randint(8500, 10000) for _ in range(count)]
    down = [rng.randint(8500, 10000) for _ in range(count)]
    for k in range(count):
        while up[k] in matched or down[k] in matched or down[k] == up[k]:
            up[k] = rng.randint(8500, 10000)
            down[k] = rng.randint(8500, 10000)
    for target, amplitude in zip(targets, matched):
        up[target] = amplitude
        down[target] = amplitude
    return up, down


def require_single_pairs(spectra, config, depth):
    up, down, _ = (peak_list(bins, config.scale, depth) for bins in spectra)
    for u, peak in enumerate(up):
        if model.down_candidates(peak.position, down, config) != [u]:
            raise AssertionError("burst pixel: up peak %d does not pair with down peak %d alone" % (u, u))


def peak_list(bins, scale, depth):
    return model.peak_list(detected(bins, scale), depth)[0]


def up_down_burst_pixel(rng, depth, group):
    # The up list ends in the burst and the down list starts with one. Down
    # minus up is about -15600 for every pair, so the gate can only pass a
    # prefix of the constant list, and constant peaks 0 to 3 decide. With W_R
    # at 0 a triplet scores its amplitude spread, and four chosen pairs whose
    # amplitudes equal one constant peak's score 0 and win.
    targets = [group + BURST_GROUPS * k for k in range(4)]
    matched = rng.sample(range(8600, 9900), 4)
    up_amplitude, down_amplitude = burst_amplitudes(rng, depth, targets, matched)
    spectra = [flat_noise(rng), flat_noise(rng), flat_noise(rng)]
    burst(spectra[0], BURST_END, up_amplitude, rng)
    burst(spectra[1], BURST_START, down_amplitude, rng)
    for k, amplitude in enumerate(matched):
        index = 200 + 100 * k
        spectra[2][index - 1:index + 2] = [amplitude // 3, amplitude, amplitude // 3]
    config = Config(0x18, (-15616) & 0xFFFF, (-15584) & 0xFFFF, 0x4000, 0x00, 0x10)
    require_counts(spectra, config.scale, (depth, depth, 4))
    require_single_pairs(spectra, config, depth)
    require_accepted(spectra, config, depth, [(u, u, k, 0) for k, u in enumerate(targets)])
    return config, spectra


def down_const_burst_pixel(rng, depth, group):
    # The down list ends in the burst and the constant list starts with one.
    # Up peaks sit a fixed distance below the down peaks, and with a gate of
    # 16 bins the first four constant candidates of every pair are 4 group to
    # 4 group + 3, matched by amplitude to four chosen pairs as above.
    targets = [group + BURST_GROUPS * k for k in range(4)]
    const_amplitude = [rng.randint(8500, 10000) for _ in range(depth)]
    matched = const_amplitude[4 * group:4 * group + 4]
    if len(set(matched)) != 4:
        raise AssertionError("burst pixel: matched constant amplitudes repeat")
    up_amplitude, down_amplitude = burst_amplitudes(rng, depth, targets, matched)
    distance = 32 + 16 * group
    spectra = [flat_noise(rng), flat_noise(rng), flat_noise(rng)]
    burst(spectra[0], BURST_END - distance, up_amplitude, rng)
    burst(spectra[1], BURST_END, down_amplitude, rng)
    burst(spectra[2], BURST_START, const_amplitude, rng)
    config = Config(0x18, 16 * distance - 16, 16 * distance + 16, 0x0100, 0x00, 0x10)
    require_counts(spectra, config.scale, (depth, depth, depth))
    require_single_pairs(spectra, config, depth)
    require_accepted(spectra, config, depth, [(u, u, 4 * group + k, 0) for k, u in enumerate(targets)])
    return config, spectra


# ------------------------------------------------------------------------------
# Claim contests
# ------------------------------------------------------------------------------

# Two triplets share exactly one peak, and each holds its other two claims
# alone, so the compare of the shared entry alone decides which of the two is
# accepted. With W_R = 0 and W_A = 16 a score is the amplitude spread, carried
# above the common amplitude by one peak of each triplet. Those peaks stand at
# least 20 bins apart, outside each other's reference cells.
CONTEST_AMPLITUDE = 4000
CONTEST_SCORE_MAX = 0xFFFF - CONTEST_AMPLITUDE
CONTEST_PAIRS = 8
CONTEST_VECTORS = 33
CONTEST_SCALE = 0x18


def contest_scores(rng, vector):
    # Vector 2b gives the later score 0 in bit b and the first 1, all else
    # equal, so the later one takes the entry. Vector 2b + 1 gives the later
    # score 1 in bit b, and for b above 0 also 0 in bit 0, so it must not take
    # the entry even though its lowest bit is lower. An equal term stuck at 1
    # anywhere above bit 0 then shows. Vector 32 is a tie.
    while True:
        background = rng.randint(0, CONTEST_SCORE_MAX)
        if vector == CONTEST_VECTORS - 1:
            return background, background
        bit = 1 << (vector // 2)
        if background | bit | 1 > CONTEST_SCORE_MAX:
            continue
        if vector % 2 == 0:
            return background | bit, background & ~bit
        if bit == 1:
            return background & ~bit, background | bit
        return (background & ~bit) | 1, (background | bit) & ~1


def jitter(rng, bins):
    return 16 * bins + rng.randint(-4, 4)


def contest_geometry(rng, table, fillers, scores):
    # Positions are in bins for pair 0 and step by 40 up bins a pair. The
    # fillers below the contested peaks set the index of the shared entry.
    up, down, const, expected = [], [], [], []
    amplitude = CONTEST_AMPLITUDE
    if table == "down":
        # (u1, d, c_high) against (u2, d, c_low), u2 = u1 + 180 bins
        config = Config(CONTEST_SCALE, 16 * 44, 16 * 316, 0x0000, 0x00, 0x10)
        down += [(16 * (6 + 6 * k), amplitude) for k in range(fillers)]
        for j, (first, later) in enumerate(scores):
            u1 = jitter(rng, 100 + 40 * j)
            c_low = jitter(rng, 24 + 6 * j)
            c_high = jitter(rng, 114 + 6 * j)
            d = u1 + 2 * c_high
            u2 = d - 2 * c_low
            up += [(u1, amplitude + first), (u2, amplitude + later)]
            down.append((d, amplitude))
            const += [(c_low, amplitude), (c_high, amplitude)]
            expected.append(((u1, d, c_high), (u2, d, c_low), first, later))
    elif table == "const":
        # (u1, d1, c) against (u2, d2, c), u2 = u1 + 20 bins
        config = Config(CONTEST_SCALE, 16 * 176, 16 * 268, 0x0000, 0x00, 0x10)
        const += [(16 * (6 + 5 * k), amplitude) for k in range(fillers)]
        for j, (first, later) in enumerate(scores):
            u1 = jitter(rng, 100 + 40 * j)
            c = jitter(rng, 90 + 6 * j)
            u2 = u1 + 16 * 20 + rng.randint(-2, 2)
            d1 = u1 + 2 * c
            d2 = u2 + 2 * c
            up += [(u1, amplitude + first), (u2, amplitude + later)]
            down += [(d1, amplitude), (d2, amplitude)]
            const.append((c, amplitude))
            expected.append(((u1, d1, c), (u2, d2, c), first, later))
    else:
        # (u, d1, c1) against (u, d2, c2), d2 = d1 + 130 bins
        config = Config(CONTEST_SCALE, 16 * 56, 16 * 278, 0x0000, 0x00, 0x10)
        up += [(16 * (8 + 6 * k), amplitude) for k in range(fillers)]
        for j, (first, later) in enumerate(scores):
            u = jitter(rng, 110 + 40 * j)
            c1 = jitter(rng, 30 + 6 * j)
            c2 = jitter(rng, 95 + 6 * j)
            d1 = u + 2 * c1
            d2 = u + 2 * c2
            up.append((u, amplitude))
            down += [(d1, amplitude + first), (d2, amplitude + later)]
            const += [(c1, amplitude), (c2, amplitude)]
            expected.append(((u, d1, c1), (u, d2, c2), first, later))
    return config, up, down, const, expected


def claim_contest_pixel(rng, depth, table, group, round_number):
    # Pair j contests entry CONTEST_PAIRS * group + j of its table, which the
    # fillers below it in the list put in place.
    scores = [contest_scores(rng, (round_number + j) % CONTEST_VECTORS) for j in range(CONTEST_PAIRS)]
    config, up, down, const, expected = contest_geometry(rng, table, CONTEST_PAIRS * group, scores)
    spectra = exact_pixel(rng, up, down, const, config)

    index = [dict((position, k) for k, (position, _) in enumerate(sorted(peaks))) for peaks in (up, down, const)]
    triplets = []
    winners = []
    for first, later, first_score, later_score in expected:
        first_index = tuple(index[s][first[s]] for s in range(3))
        later_index = tuple(index[s][later[s]] for s in range(3))
        triplets += [first_index + (first_score,), later_index + (later_score,)]
        winners.append(later_index + (later_score,) if later_score < first_score else first_index + (first_score,))
        entry = CONTEST_PAIRS * group + len(winners) - 1
        shared = ("up", "down", "const").index(table)
        if not first_index[shared] == later_index[shared] == entry:
            raise AssertionError("contest pixel: pair %d does not share entry %d" % (len(winners) - 1, entry))

    result = model.process_pixel(spectra, config, depth)
    if sorted((t.up, t.down, t.const, t.score) for t in result.triplets) != sorted(triplets):
        raise AssertionError("contest pixel: scored triplets are not the contest pairs alone")
    require_accepted(spectra, config, depth, sorted(winners))
    return config, spectra


def case_gate_ties(depth):
    """Directed pixels with peaks placed at exact sixteenth-of-a-bin positions, each after its own
    configuration packet. Gate (R4): with CG = 16 a pair has constant candidates at residual +32 and -32
    (both admitted, equal scores, lane 0 wins), another pair has them at +33 and -33 (both rejected,
    including the one a truncated half-difference would admit), and a third is admitted at -32 alone;
    CG = 0 admits only residual 0. Ties: two lanes equal only after the shift by four, two up peaks
    with equal scores on one down and constant peak (the earlier keeps both claims), one up peak with
    equal scores on two down peaks (the lower down index keeps the up claim), a later triplet with a
    strictly lower score taking the claims of an earlier one, down entry 17 taken from a score of 20001
    by one of 9992 while entry 16 holds 1593, and saturated scores of 65535 in two
    lanes and two triplets. Window edges: down minus up exactly VW_LO and VW_HI (admitted) and one
    sixteenth outside (rejected), arranged so that a wrongly admitted pair would take the claim, with a
    negative VW_LO, a low edge below position 0 for an up peak at position 40, and an empty window
    (VW_LO above VW_HI). More than four constant candidates and more
    than eight down candidates, where the better fifth constant and ninth down peak must be ignored.
    List overflow with D + 6 up peaks, exactly D down peaks and D + 1 constant peaks. CFAR edge cells
    17, 18, 1005 and 1006 next to a large first or last bin, cells exactly on the threshold and one count
    above it, and interpolation extremes at positions 9 and 16360. Where a peak's offset allows it, its
    neighbours put the interpolation fraction at one half or more, so rounding instead of truncating moves
    the peak. Four pixels accept triplet (k, k, k) for every list index k below 24: with CG = 0 and
    amplitudes from 1500 to 65535 the best constant is in lane 0, and with wider gates and matched
    amplitudes it is in lane 1, 2 or 3. Two pixels on the same positions admit crossed pairs through a
    gate of one or two bins, so that entries are claimed again with scores spread over the u16 range.
    Two more score every triplet in lane 0 with a residual of up to six sixteenths and odd weights
    (0xB7 and 0x5D, 0x6B and 0xE3), below saturation. A pixel holds three pairs of up peaks two cells apart in one beat, with a valley of 0 between them
    and fractions exactly on a quotient step, each peak accepted. Twelve pixels end with D peaks in the
    last D/2 beats of one segment and start the next segment with D more (R3), six across the up-down
    boundary and six across the down-constant boundary, so the peak FIFO fills at full input rate. Each
    of the six shows a different four of the D list indices in its points. Last come 297 pixels of
    claim contests, eight in each: two triplets share one peak and nothing else, so the compare of that
    one claim-table entry alone decides which of them is accepted. Every entry below 24 of each table is
    contested with a later score lower in exactly one bit, for each of the 16 bits, with a later score
    higher in one bit and lower in bit 0, for each bit above 0, with a later score higher in bit 0
    alone, and with equal scores."""
    rng = random.Random(5005)
    entries = []
    live = model.RESET_CONFIG
    pixels = []

    def add(config, spectra, expected=None):
        nonlocal live
        if expected is not None:
            require_accepted(spectra, config, depth, expected)
        writes = config_writes(config, live)
        if writes:
            pixels.append(config_packet(writes))
        pixels.append(pixel_packets(spectra))
        live = config

    # gate at 2 CG and 2 CG + 1
    config = Config(0x30, 0x0000, 0x0600, 0x0010, 0x10, 0x01)
    up = [(3200, 8000), (8000, 9000), (11200, 7000)]
    down = [(3840, 8000), (9281, 9000), (12200, 7000)]
    const = [(304, 8000), (336, 8000), (516, 7000), (624, 9000), (657, 9000)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 0, 0, 32), (2, 2, 2, 32)])

    # exact gate
    config = Config(0x30, 0x0000, 0x0800, 0x0000, 0x10, 0x01)
    up = [(1600, 9000), (4800, 9000)]
    down = [(2240, 9000), (5441, 9000)]
    const = [(320, 9000)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 0, 0, 0)])

    # lane tie after the shift, triplet tie on one down and constant peak
    config = Config(0x30, 0x0000, 0x0400, 0x0100, 0x01, 0x01)
    up = [(1600, 10000), (4800, 10000), (4960, 10000)]
    down = [(2400, 10000), (5440, 10000)]
    const = [(280, 10000), (384, 10015), (416, 10000)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 0, 1, 2), (1, 1, 0, 5)])

    # later strictly lower triplet wins, equal pairs of one up peak
    config = Config(0x30, 0x0000, 0x0700, 0x0030, 0x10, 0x01)
    up = [(3160, 9000), (3220, 9000), (8000, 9000)]
    down = [(3840, 9000), (9536, 9000), (9664, 9000)]
    const = [(300, 9000), (800, 9000)]
    add(config, exact_pixel(rng, up, down, const, config), [(1, 0, 0, 20), (2, 1, 1, 64)])

    # window edges, positive
    config = Config(0x30, 0x0040, 0x0300, 0x0020, 0x10, 0x01)
    up = [(1600, 8000), (4000, 10000), (6400, 8000), (8800, 10000)]
    down = [(1664, 12000), (4063, 10000), (7168, 12000), (9569, 10000)]
    const = [(32, 10000), (384, 10000)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 0, 0, 250), (2, 2, 1, 250)])

    # window edges, negative VW_LO
    config = Config(0x30, 0xFFB0, 0x0040, 0x0040, 0x10, 0x01)
    up = [(3200, 8000), (8000, 10000)]
    down = [(3120, 12000), (7919, 10000)]
    const = [(16, 10000)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 0, 0, 362)])

    # window reaching below position 0, where the low bound is clamped
    up = [(40, 9000)]
    down = [(24, 9000)]
    const = [(16, 9000)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 0, 0, 48)])

    # empty window
    config = Config(0x30, 0x0100, 0x00FF, 0x0040, 0x10, 0x01)
    add(config, typical_scene(rng, 3), [])

    # more than four constant candidates
    config = Config(0x30, 0x0000, 0x2000, 0x2000, 0x10, 0x01)
    up = [(1600, 9000)]
    down = [(3200, 9000)]
    const = [(160, 9000), (320, 9000), (480, 9000), (640, 9000), (800, 9000), (960, 9000)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 0, 3, 320)])

    # more than eight down candidates
    up = [(1600, 9000), (2880, 9000)]
    down = [(2400 + 160 * k, 9000) for k in range(10)]
    const = [(1120, 9000)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 7, 0, 320)])

    # saturated scores
    config = Config(0x30, 0x0000, 0x3000, 0x4000, 0xFF, 0xFF)
    up = [(1600, 9000), (1760, 9000)]
    down = [(12800, 9000)]
    const = [(160, 9000), (320, 9000)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 0, 0, 0xFFFF)])

    # down entry 17 claimed again, where the held score differs from entry 16's in bit 14
    config = Config(0x30, 0x0000, 0x00C0, 0x0008, 0x10, 0xFF)
    up = [(16 * 408, 9000), (16 * 432, 8745), (16 * 438, 9373)]
    down = [(16 * (100 + 20 * k), 9000) for k in range(16)] + [(16 * 420, 9100), (16 * 440, 10000)]
    const = [(16, 10000), (64, 10000), (96, 9100)]
    add(config, exact_pixel(rng, up, down, const, config), [(0, 16, 2, 1593), (2, 17, 0, 9992)])

    # list overflow
    config = Config(0x18, 0x0000, 0x1000, 0x0040, 0x10, 0x01)
    spectra = target_scene(rng, [(300.0, 20.0, 15000, 0.9), (420.0, 35.0, 12000, 0.9)], 300)
    dense_burst(spectra[0], 600, depth + 6, rng)
    dense_burst(spectra[1], 600, depth - 2, rng)
    dense_burst(spectra[2], 600, depth - 1, rng)
    require_counts(spectra, config.scale, (depth + 8, depth, depth + 1))
    add(config, spectra)

    # CFAR edge cells and interpolation extremes
    config = Config(0x30, 0x0000, 0x4000, 0x0002, 0x10, 0x01)
    up = [(18 * 16, 3000), (8000, 20000), (16104, 3000)]
    down = [(272, 3000), (1005 * 16, 3000), (16360, 60000)]
    const = [(9, 20000), (4180, 30000), (16360, 20000)]
    up_cells = dict((index, 100) for index in range(600, 641))
    down_cells = dict(up_cells)
    up_cells.update({0: 60000, BINS - 1: 60000, 620: 300})
    down_cells[620] = 301
    spectra = [exact_segment(rng, up, up_cells), exact_segment(rng, down, down_cells), exact_segment(rng, const)]
    require_positions(spectra[0], config.scale, up[1:])
    require_positions(spectra[1], config.scale, [down[0], (9920, 301), down[2]])
    require_positions(spectra[2], config.scale, const)
    add(config, spectra, [(0, 2, 1, 2500)])

    # every list index in an accepted triplet, best constant in each lane
    for gate, wide in ((0x0000, True), (0x0080, False), (0x00E0, False), (0x0140, False)):
        add(*retry(lambda: index_pixel(rng, depth, gate, wide)))

    # entries claimed again, scores across the u16 range
    add(*contest_pixel(rng, depth, 0x0010, 0xFF, 0x10))
    add(*contest_pixel(rng, depth, 0x0020, 0x80, 0x10))

    # odd weights in lane 0, scores below saturation
    add(*retry(lambda: weighted_pixel(rng, depth, 0xB7, 0x5D)))
    add(*retry(lambda: weighted_pixel(rng, depth, 0x6B, 0xE3)))

    # two peaks in one beat
    add(*twin_peak_pixel(rng, depth))

    # dense peaks on both sides of the up-down and the down-constant boundary
    for group in range(BURST_GROUPS):
        add(*retry(lambda: up_down_burst_pixel(rng, depth, group)))
    for group in range(BURST_GROUPS):
        add(*retry(lambda: down_const_burst_pixel(rng, depth, group)))

    # one shared entry claimed twice, at every entry of every table, with
    # scores that differ in one bit, or in one bit against bit 0, or not
    for table in ("up", "down", "const"):
        for group in range(min(depth, INDEX_TRIPLETS) // CONTEST_PAIRS):
            for round_number in range(CONTEST_VECTORS):
                add(*retry(lambda: claim_contest_pixel(rng, depth, table, group, round_number)))

    for packet in pixels:
        entries += packet
    entries += status_packet()
    return entries


# ------------------------------------------------------------------------------
# Case: half_release
# ------------------------------------------------------------------------------

# The centre values were found at D = 24 by simulating a sweep of each against
# an ingest that keeps a released half's segment flags, which hangs at exactly
# one value.
RELEASE_UP_FILLER    = 91
RELEASE_DOWN_BURST   = 8
RELEASE_ABORT_BEATS  = 29
RELEASE_SWEEP        = 3
RELEASE_ABORT_SPACER = 256
RELEASE_SCALE        = 0x18
RELEASE_DRAIN        = 600
RELEASE_HOLD         = 700


def spaced_triplet_pixel(rng, depth, count, config):
    # triplet k is (k, k, k)
    up = [16 * (60 + 90 * k) + rng.randint(-3, 3) for k in range(count)]
    const = [16 * (30 + 12 * k) + rng.randint(-3, 3) for k in range(count)]
    down = [a + 2 * c for a, c in zip(up, const)]
    amplitude = [rng.randint(9000, 20000) for _ in range(count)]
    spectra = exact_pixel(rng, list(zip(up, amplitude)),
                          [(d, a + rng.randint(-300, 300)) for d, a in zip(down, amplitude)],
                          [(c, a + rng.randint(-300, 300)) for c, a in zip(const, amplitude)], config)
    accepted = [(t.up, t.down, t.const) for t in model.process_pixel(spectra, config, depth).accepted]
    if accepted != [(k, k, k) for k in range(count)]:
        raise AssertionError("spaced triplet pixel: accepted %s" % accepted)
    return spectra


def full_up_burst_pixel(rng, depth, burst_peaks):
    # four triplets, D - 4 up peaks above every down peak, constant burst at the end
    config = model.RESET_CONFIG._replace(scale=RELEASE_SCALE)
    spectra = spaced_triplet_pixel(rng, depth, 4, config)
    spare = [(16 * (480 + 14 * k), rng.randint(6000, 12000)) for k in range(depth - 4)]
    spectra[0] = place_peaks(spectra[0], spare)
    if burst_peaks:
        dense_burst(spectra[2], BINS - 2 * burst_peaks, burst_peaks, rng)
    require_counts(spectra, config.scale, (depth, 4, 4 + burst_peaks))
    return spectra


def rewrite_packet(beats):
    values = full_config_writes(model.RESET_CONFIG)
    return config_packet([values[k % len(values)] for k in range(beats)])


def withheld_reset():
    # words held on m_axis when reset comes
    return [Hold(RELEASE_HOLD), Gap(RELEASE_DRAIN), Reset()]


def release_up_section(rng, depth):
    entries = []
    for offset in range(-RELEASE_SWEEP, RELEASE_SWEEP + 1):
        entries += pixel_packets(retry(lambda: spaced_triplet_pixel(rng, depth, 6, model.RESET_CONFIG)))
        entries += rewrite_packet(RELEASE_UP_FILLER + offset)
    entries += pixel_packets(retry(lambda: spaced_triplet_pixel(rng, depth, 6, model.RESET_CONFIG)))
    return entries


def release_down_section(rng, depth):
    entries = config_packet([(REGISTER_ADDRESS["scale"], RELEASE_SCALE)])
    for offset in range(-RELEASE_SWEEP, RELEASE_SWEEP + 1):
        burst_peaks = RELEASE_DOWN_BURST + 2 * offset
        entries += pixel_packets(retry(lambda: full_up_burst_pixel(rng, depth, burst_peaks)))
    return entries


def release_abort_section(rng, depth):
    # A configuration packet goes before every pair but the first, because the
    # good pixel would otherwise wait for the half of the pixel before the
    # aborted one and lose the timing of the sweep.
    entries = []
    for offset in range(-RELEASE_SWEEP, RELEASE_SWEEP + 1):
        if offset > -RELEASE_SWEEP:
            entries += rewrite_packet(RELEASE_ABORT_SPACER)
        beats = RELEASE_ABORT_BEATS + offset
        spectra = typical_scene(rng, 3)
        entries += segment_packet(spectra[0], 0) + segment_packet(spectra[1], 1, beats=beats, last_at=beats)
        entries += pixel_packets(typical_scene(rng, rng.randint(2, 4)))
    return entries


def case_half_release(depth):
    """Ingest completes a segment of one half in the cycle in which the association releases the other
    half, at full input rate with m_axis_tready high, and the released half must stay free. Three
    sections each sweep seven timings, one cycle apart, around that cycle. In the first, pixels of six
    triplets are separated by configuration packets of 88 to 94 beats that rewrite the reset values, so
    the next pixel completes its up segment around the trailer. In the second, at CFAR scale 1.5, each
    pixel has a full up list and ends its constant segment with 2 to 14 peaks on the even bins up to
    1022, which delay its trailer a cycle for every two peaks, and the next pixel follows at once and
    completes its down segment around that trailer. In the third, a pixel aborts on the early TLAST of a
    down segment of 26 to 32 beats after a complete up segment, and the good pixel behind it completes
    its up segment around the error trailer. Three good pixels follow each sweep. An opening pixel and
    the first two sections end with the last pixel's words held on m_axis by an output hold when reset
    comes, so a word is on offer in the first cycle of the reset and m_axis_tvalid must be low from the
    second. Each section thus starts on an idle block. A status request ends the case."""
    rng = random.Random(7007)

    def good():
        return pixel_packets(typical_scene(rng, rng.randint(2, 4)))

    # Three good pixels follow each sweep, because a hung block still takes
    # two whole pixels, and the bench forgives words lost to the next reset
    # unless the third pixel holds the input back before it.
    entries = good() + withheld_reset()
    entries += release_up_section(rng, depth) + good() + good() + good() + withheld_reset()
    entries += release_down_section(rng, depth) + good() + good() + good() + withheld_reset()
    entries += release_abort_section(rng, depth) + good() + good() + good()
    entries += status_packet()
    return entries


# ------------------------------------------------------------------------------
# Case: random
# ------------------------------------------------------------------------------

def case_random(depth):
    """Eight pixels of random scenes, each after a random configuration: CFAR scale 1.25 to 5, window
    bounds from -32 to 512 bins, gate up to 32 bins, any 8-bit weights. Scenes hold zero to ten targets,
    some with ghost pairs, on noise floors from 100 to 800 counts with random lobe widths. A status
    request ends the case."""
    rng = random.Random(6006)
    entries = []
    for _ in range(8):
        window_low = rng.randint(-512, 256) & 0xFFFF
        window_high = rng.randint(0, 8192)
        config = Config(scale=rng.randint(0x14, 0x50), window_low=window_low, window_high=window_high,
                        gate=rng.randint(0, 0x200), weight_range=rng.randint(0, 255),
                        weight_amplitude=rng.randint(0, 255))
        entries += config_packet(full_config_writes(config), rng)
        count = rng.randint(0, 10)
        targets = [random_target(rng, doppler_range=(2.5, 120.0), amplitude_range=(800, 40000))
                   for _ in range(count)]
        if rng.random() < 0.5:
            targets += ghost_targets(rng)
        entries += pixel_packets(target_scene(rng, targets, rng.randint(100, 800)))
    entries += status_packet()
    return entries


# ------------------------------------------------------------------------------
# Writing and summary
# ------------------------------------------------------------------------------

CASES = [
    ("workload", case_workload),
    ("backpressure", case_backpressure),
    ("errors", case_errors),
    ("reset", case_reset),
    ("gate_ties", case_gate_ties),
    ("random", case_random),
    ("half_release", case_half_release),
]


# The list check must fail on this copy of one case's lists, in which the
# first entry with a non-zero SNR is one count higher.
BAD_LISTS_CASE = "random"


def write_bad_lists(path, writes):
    values = [model.encode_write(entry) for entry in writes]
    for index, entry in enumerate(writes):
        if isinstance(entry, model.ListWrite) and (entry.data >> 30) & 0xFFFF:
            snr = (((entry.data >> 30) & 0xFFFF) + 1) & 0xFFFF
            values[index] = model.encode_write(entry._replace(data=(entry.data & ~(0xFFFF << 30)) | (snr << 30)))
            break
    else:
        raise AssertionError("case %s has no list entry with an SNR" % BAD_LISTS_CASE)
    model.write_list_hex(path, values)


def summary(entries, output):
    beats = sum(1 for entry in entries if isinstance(entry, Beat))
    resets = sum(1 for entry in entries if isinstance(entry, Reset))
    gaps = sum(1 for entry in entries if isinstance(entry, Gap))
    words = [word for word in output if not isinstance(word, Reset)]
    points = sum(1 for word in words if word.user == model.WORD_POINT)
    trailers = [word for word in words if word.user == model.WORD_TRAILER]
    errors = sum(1 for word in trailers if (word.data >> 48) & 1)
    status = sum(1 for word in words if word.user == model.WORD_STATUS)
    return dict(beats=beats, resets=resets, gaps=gaps, points=points, trailers=len(trailers),
                error_trailers=errors, status=status, words=len(words))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="generate PTS testbench cases")
    parser.add_argument("--depth", type=int, default=model.DEFAULT_DEPTH)
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    arguments = parser.parse_args()
    if not 24 <= arguments.depth <= 40:
        parser.error("depth must be 24 to 40")

    os.makedirs(arguments.out, exist_ok=True)
    print("%-13s %6s %6s %6s %7s %8s %6s %6s" % ("case", "beats", "resets", "points", "trailers", "errors",
                                                "status", "words"))
    for name, builder in CASES:
        entries = builder(arguments.depth)
        machine = model.PtsModel(arguments.depth)
        output = machine.run(entries)
        input_path = os.path.join(arguments.out, name + ".in.hex")
        output_path = os.path.join(arguments.out, name + ".out.hex")
        lists_path = os.path.join(arguments.out, name + ".lists.hex")
        model.write_hex(input_path, [model.encode_input(entry) for entry in entries])
        model.write_hex(output_path, [model.encode_output(entry) for entry in output])
        model.write_list_hex(lists_path, [model.encode_write(entry) for entry in machine.writes])
        if name == BAD_LISTS_CASE:
            write_bad_lists(os.path.join(arguments.out, "bad_lists_snr.lists.hex"), machine.writes)

        reread = [model.decode_input(value) for value in model.read_hex(input_path)]
        again = [model.encode_output(word) for word in model.run_model(reread, arguments.depth)]
        if again != model.read_hex(output_path):
            raise AssertionError("%s: case file does not reproduce its expected output" % name)

        counts = summary(entries, output)
        print("%-13s %6d %6d %6d %7d %8d %6d %6d" % (name, counts["beats"], counts["resets"], counts["points"],
                                                    counts["trailers"], counts["error_trailers"],
                                                    counts["status"], counts["words"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
