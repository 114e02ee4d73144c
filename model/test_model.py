#!/usr/bin/env python3
# ==============================================================================
# test_model.py  hand-worked checks of the PTS reference model
# ==============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pts_model as model
from pts_model import Beat, Config, ListWrite, Peak, Reset, Triplet, Word

BACKGROUND = 100


def flat(changes):
    bins = [BACKGROUND] * model.BINS
    for index, value in changes.items():
        bins[index] = value
    return bins


def peaks_of(changes, scale):
    return model.cfar_segment(flat(changes), scale)


# ------------------------------------------------------------------------------
# CFAR edge rule
# ------------------------------------------------------------------------------

def test_edge_rule():
    # cell 5 has no left window, so S = 2 R = 3200 and 512 * 400 = 204800 sits on the threshold at scale 4.0
    assert peaks_of({5: 400}, 0x3F) == [Peak(80, 400, 300)]
    assert peaks_of({5: 400}, 0x40) == []

    # cell 17 still uses 2 R, cell 18 already counts bin 0 in L: S = 2500 + 1600 = 4100
    assert peaks_of({0: 1000, 17: 450}, 0x40) == [Peak(272, 450, 350)]
    assert peaks_of({0: 1000, 18: 450}, 0x40) == []

    # cell 1006 has no right window, cell 1005 still counts bin 1023 in R
    assert peaks_of({1023: 1000, 1006: 450}, 0x40) == [Peak(16096, 450, 350)]
    assert peaks_of({1023: 1000, 1005: 450}, 0x40) == []

    # first and last cells are never peaks
    assert peaks_of({0: 5000, 1023: 5000}, 0x00) == []

    # both windows in the middle
    assert peaks_of({500: 400}, 0x3F) == [Peak(8000, 400, 300)]


# ------------------------------------------------------------------------------
# Interpolation
# ------------------------------------------------------------------------------

def test_interpolation():
    # q = 8: a = 400, b = 400
    assert model.interpolate(100, 500, 500) == 8
    assert peaks_of({300: 500, 301: 500}, 0x30) == [Peak(4808, 500, 400)]

    # q = 0 although the neighbours differ: 8 * 30 / 570 rounds down to 0
    assert model.interpolate(200, 500, 230) == 0
    assert peaks_of({299: 200, 300: 500, 301: 230}, 0x30)[0].position == 4800

    # negative offsets: 1600 / 600 gives 2, 3192 / 401 gives 7
    assert model.interpolate(300, 500, 100) == -2
    assert model.interpolate(499, 500, 100) == -7
    assert peaks_of({299: 499, 300: 500}, 0x30)[0].position == 4793

    # a plateau peaks on its left cell, which shows in the SNR: bin 319 is only in the window of cell 301
    assert peaks_of({300: 500, 301: 500, 319: 1000}, 0x30) == [Peak(4808, 500, 400), Peak(5104, 1000, 888)]


# ------------------------------------------------------------------------------
# Window, gate and score
# ------------------------------------------------------------------------------

def test_window_and_gate():
    config = model.RESET_CONFIG._replace(window_low=0xFFB0, window_high=0x0040, gate=0x0010)
    down = [Peak(position, 1000, 0) for position in (1919, 1920, 2064, 2065)]
    assert model.down_candidates(2000, down, config) == [1, 2]

    many = [Peak(3000 + 30 * k, 1000, 0) for k in range(10)]
    assert model.down_candidates(2000, many, model.RESET_CONFIG) == [0, 1, 2, 3, 4, 5, 6, 7]

    const = [Peak(position, 1000, 0) for position in (304, 336, 624, 657)]
    assert model.const_candidates(640, const, 16) == [0, 1]
    assert model.const_candidates(1281, const, 16) == []

    six = [Peak(100 * k + 100, 1000, 0) for k in range(6)]
    assert model.const_candidates(1000, six, 0x1000) == [0, 1, 2, 3]

    heavy = model.RESET_CONFIG._replace(weight_range=0xFF, weight_amplitude=0xFF)
    assert model.lane_score(Peak(0, 0, 0), Peak(4112, 0, 0), Peak(0, 0, 0), heavy) == 65535
    assert model.lane_score(Peak(0, 0, 0), Peak(4111, 0, 0), Peak(0, 0, 0), heavy) == 65519
    assert model.lane_score(Peak(0, 0, 0), Peak(9000, 0, 0), Peak(0, 0, 0), heavy) == 65535


# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------

def test_ties():
    # lanes equal only after the shift: raw 47 and 32 both give 2, lane 0 wins
    config = Config(0x30, 0x0000, 0x0400, 0x0100, 0x01, 0x01)
    up = [Peak(1600, 10000, 0)]
    down = [Peak(2400, 10000, 0)]
    const = [Peak(384, 10015, 0), Peak(416, 10000, 0)]
    assert model.associate(up, down, const, config) == [Triplet(0, 0, 0, 2)]

    # two up peaks with equal scores on one down and constant peak, the earlier keeps both claims
    config = Config(0x30, 0x0000, 0x0400, 0x0100, 0x10, 0x00)
    up = [Peak(1560, 9000, 0), Peak(1640, 9000, 0)]
    down = [Peak(2400, 9000, 0)]
    const = [Peak(400, 9000, 0)]
    assert model.score_pairs(up, down, const, config) == [Triplet(0, 0, 0, 40), Triplet(1, 0, 0, 40)]
    assert model.associate(up, down, const, config) == [Triplet(0, 0, 0, 40)]

    # one up peak with equal scores on two down peaks keeps the lower down index
    up = [Peak(1600, 9000, 0)]
    down = [Peak(2360, 9000, 0), Peak(2440, 9000, 0)]
    assert model.associate(up, down, const, config) == [Triplet(0, 0, 0, 40)]

    # a later triplet with a strictly lower score takes the claims
    up = [Peak(1560, 9000, 0), Peak(1620, 9000, 0)]
    down = [Peak(2400, 9000, 0)]
    assert model.associate(up, down, const, config) == [Triplet(1, 0, 0, 20)]


# ------------------------------------------------------------------------------
# Word formats and framing
# ------------------------------------------------------------------------------

def test_words():
    up = [Peak(100, 1000, 0)]
    down = [Peak(300, 2001, 0)]
    const = [Peak(100, 1500, 0)]
    word = model.point_word(Triplet(0, 0, 0, 7), up, down, const)
    assert word == Word(0x0000_0064_05DC_0007 | (400 << 46), 0, 0)
    assert model.make_point(Triplet(0, 0, 0, 7), up, down, const) == model.Point(400, 100, 1500, 7)

    word = model.trailer_word(5, 2, (3, 4, 6), False, (True, False, True))
    assert word == Word(0x000A_0604_0302_0005, 1, 1)

    word = model.status_word(7, 2, 3, 1, 32)
    assert word == Word(0x2001_0003_0002_0007, 2, 1)


def segment(segment_code, beats=model.BEATS, last_at=model.BEATS, user=None):
    code = model.user_bits(model.PACKET_SPECTRUM, segment_code) if user is None else user
    return [Beat(0x0064_0064_0064_0064, code, int(index + 1 == last_at)) for index in range(beats)]


def test_framing():
    status = [Beat(0, model.user_bits(model.PACKET_STATUS), 1)]
    config = [Beat(model.config_data(0x04, 0x0120), model.user_bits(model.PACKET_CONFIG), 1)]
    entries = segment(0, 100, 100) + segment(1) + segment(2)
    entries += status
    entries += segment(0) + segment(1) + config + segment(2)
    entries += segment(0) + segment(1) + segment(2)
    entries += status
    output = model.run_model(entries, 32)
    assert output == [
        Word(0x0001_0000_0000_0000, 1, 1),
        Word(0x2000_0002_0001_0001, 2, 1),
        Word(0x0001_0000_0000_0001, 1, 1),
        Word(0x0000_0000_0000_0002, 1, 1),
        Word(0x2000_0003_0002_0003, 2, 1),
    ]

    # the configuration inside the aborted pixel was not applied
    pts = model.PtsModel(32)
    pts.run(segment(0) + segment(1) + config + segment(2))
    assert pts.config == model.RESET_CONFIG

    # a configuration packet between the up and down segments aborts the pixel, and the down and
    # constant segments behind it are dropped and counted as packets between pixels
    config_scale = [Beat(model.config_data(0x00, 0x00FF), model.user_bits(model.PACKET_CONFIG), 1)]
    pts = model.PtsModel(24)
    output = pts.run(segment(0) + config_scale + segment(1) + segment(2) + status)
    assert output == [Word(0x0001_0000_0000_0000, 1, 1), Word(0x1800_0002_0001_0001, 2, 1)]
    assert pts.config == model.RESET_CONFIG

    # the type on a later beat of a segment is ignored, so this three-beat up segment ends on an early TLAST
    reserved = model.user_bits(model.PACKET_RESERVED)
    output = model.run_model(segment(0, 1, 0) + segment(0, 2, 2, reserved) + status, 24)
    assert output == [Word(0x0001_0000_0000_0000, 1, 1), Word(0x1800_0000_0001_0001, 2, 1)]

    # missing TLAST drops up to the next TLAST, which here ends the down segment
    output = model.run_model(segment(0, last_at=0) + segment(1) + segment(2) + status, 32)
    assert output == [Word(0x0001_0000_0000_0000, 1, 1), Word(0x2000_0001_0001_0001, 2, 1)]


def test_reset():
    status = [Beat(0, model.user_bits(model.PACKET_STATUS), 1)]
    entries = segment(0) + segment(1) + [Reset()] + segment(1)[100:] + segment(2)
    entries += segment(0) + segment(1) + segment(2) + status
    output = model.run_model(entries, 40)
    assert output == [Reset(), Word(0x0000_0000_0000_0000, 1, 1), Word(0x2800_0002_0000_0001, 2, 1)]


# ------------------------------------------------------------------------------
# Peak-list writes
# ------------------------------------------------------------------------------

def test_list_writes():
    # one peak at cell 500 in each segment: S = 32 * 100, so SNR = 400 - 100, packed at bits 45:30
    def peaked(segment_code, beats=256, last_at=256):
        beat = [Beat(0x0064_0064_0064_0064, model.user_bits(model.PACKET_SPECTRUM, segment_code),
                     int(index + 1 == last_at)) for index in range(beats)]
        beat[125] = beat[125]._replace(data=0x0064_0064_0064_0190)
        return beat

    word = (300 << 30) | (400 << 14) | 8000
    pts = model.PtsModel(24)
    pts.run(peaked(0) + peaked(1) + peaked(2) + peaked(0) + peaked(2))
    assert pts.writes == [ListWrite(0, 0, word), ListWrite(0, 64, word), ListWrite(0, 128, word),
                          ListWrite(1, 0, word)]

    # the completed up and down segments of a pixel cut by reset, then a fresh pixel 0 in half 0
    pts = model.PtsModel(24)
    pts.run(peaked(0) + peaked(1) + peaked(2)[:100] + [Reset()] + peaked(0) + peaked(1) + peaked(2))
    assert pts.writes == [ListWrite(0, 0, word), ListWrite(0, 64, word), Reset(),
                          ListWrite(0, 0, word), ListWrite(0, 64, word), ListWrite(0, 128, word)]


# ------------------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------------------

TESTS = [test_edge_rule, test_interpolation, test_window_and_gate, test_ties, test_words, test_framing,
         test_reset, test_list_writes]


def main():
    for test in TESTS:
        test()
        print("pass  %s" % test.__name__)
    print("all %d checks passed" % len(TESTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
